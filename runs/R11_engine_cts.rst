..
   ---------------------------------------------------------------------------
   R11_engine_cts.rst  Engine clock tree with 12 um channels
   ---------------------------------------------------------------------------

R11 Engine clock tree with 12 um channels
=========================================

With 12 um channels the engine placed at -20.5 ps (detailed placement, 8
threads) and utilization outside the macros fell to 33.9%. The timing repair
after the tree met setup (+6.3 ps) but ran out of hold buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 3086 endpoints with hold violations.
        0 | ... | -106.464 | -33059.469 | u_flop_tables.u_protocol.word[6].entry[7].label[2]$_DFF_P_/SI
    final | ... |  -51.375 |  -4476.783 | u_flop_tables.u_protocol.word[6].entry[7].label[2]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4940 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most endpoints were scan inputs. The chains were stitched by location alone,
so within the flop tables they stepped between registers of different clock
gates on nearly every hop, and the tree leaves the gated branches up to about
100 ps apart. The chains are now ordered by clock branch first: the 90
branches follow a snake over the engine by their centroids, the flops of each
branch a snake of their own, and the whole order is cut into four chains of
1,297 or 1,298 flops. The scan wire between flops grew from about 4.9 to 6.8
mm a chain.

The next run placed at -47.4 ps (the final SRAM read into the parity row
select) and found 954 hold endpoints instead of 3,086, but hold repair stopped
on a tool fault:

.. code-block:: text

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_29431_/SN' is not connected to net '_06026_'.

The instance is a half adder (``HAxp5``) of a trie walker's level count, a cell
with two outputs. The nets that the engine's eleven adders drive are now
marked dont-touch before repair (``flow/scripts/cts_finish.tcl``). With both
changes the tree and its repair finished:

.. code-block:: text

   [INFO RSZ-0046] Found 954 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3120 hold buffers.
   worst slack max 5.20
   worst slack min 10.00
