..
   ---------------------------------------------------------------------------
   R12_engine_grt.rst  Engine global route on 12 um channels, stopped on hold
   ---------------------------------------------------------------------------

R12 Engine global route on 12 um channels
=========================================

On the tree of R11, global routing with the adjustment of 0.15 converged:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2   290831   99328  34.15%    M5   487644  200672  41.15%
   M3   379501  251877  66.37%    M6   459680  102250  22.24%
   M4   302495   78306  25.89%    Total  1920151  732433  38.14%   overflow 0
   [INFO GRT-0018] Total wirelength: 484988 um

Setup repair on the global-route parasitics ended at -32.9 ps (TNS -48.9 ps,
14 endpoints in the misc select). Hold repair then started at -200.3 ps on
794 endpoints, and its worst endpoint did not move:

.. code-block:: text

        0 | ... | -200.260 | -18051.357 | u_flop_tables.protocol_dscp_select[17]$_SDFF_PN0_/D
      170 | ... | -177.728 |  -5306.402 | u_flop_tables.protocol_dscp_select[17]$_SDFF_PN0_/D

A hold miss of that size on a setup-critical path is clock skew. At the fast
corner on the clock-tree database (placement parasitics), the path from a
protocol-table word register to that select register read:

.. code-block:: text

   launch  u_flop_tables.u_protocol.word[4].entry[8].label[0]/CLK   199.7 ps
   capture u_flop_tables.protocol_dscp_select[17]/CLK               312.3 ps
           last leaf net: 9 sinks, 34.5 fF, 39.3 ps of wire, slew 118.3 ps

The branch behind the label clock gate runs through three delay buffers that
the tree builder put ahead of the gate, and its far leaf cluster is wide
enough for a 118 ps slew. On the global routes of the congested flop tables
the skew grew further. The run was stopped.

A tree built with sink clusters of at most 16 sinks and 25 um and with
``-balance_levels`` came out identical, to the picosecond, so those settings
were dropped again. The engine now goes through global routing without the
incremental repair, so that the layout is finished and the hold misses are
judged on extracted parasitics at sign-off. A fix of the flop-table clock
branches is open.
