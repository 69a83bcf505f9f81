..
   ---------------------------------------------------------------------------
   R32_engine_outline_route.rst  Engine at its outline, routed and finished
   ---------------------------------------------------------------------------

R32 Engine at its outline, routed and finished
==============================================

R29 left F2 with six structural router violations at the tier seams, a
key-register port skew of 72.9 ps at the slow corner and no slew limit in the
flow SDC. R32 builds the engine from a clean folder at commits bb1ffc4 to
9ad3999 (make engine-place, engine-cts, engine-route on 8 threads), with
these changes against R29:

* The tiers stand 0.192 um apart (four M4 pitches), so that the lowest pin
  of each upper macro keeps its spacing to the blockage below. The core's
  0.45 um of spare height takes both gaps, and the floorplan check now holds
  the tiers to that pitch.
* The flow SDC limits slew to 250 ps and load to 92 fF, as the top's does.
* Port-register branches are centred on the mean arrival. A late branch is
  taken one buffer up the tree, and before global routing the late leaves of
  port registers are taken up as well (``clock_leaves.tcl``).
* Before global routing the half and full adders' outputs get a buffer each,
  and M5 and M6 have a global-route adjustment of 0.10.

Placement and tree
------------------

.. code-block:: text

   Engine channels 10.820 and 10.806 um, tiers at 1.104 85.296 169.488 um
   3_3_place_gp  slow setup WNS -28.7 ps  TNS -146.4 ps  fast hold WNS -17.4 ps
   3_5_place_dp  slow setup WNS -10.7 ps  TNS -17.5 ps  fast hold WNS -17.8 ps
   PASS  utilization outside the macros  45.3% against 44.0 to 56.0
   PASS  local cell density  worst 72.2% in the 10 um window at (66.0, 155.1) um, limit 75%
   Clock leaves: 72 buffers beside clock pins over 35 um from their driver
   [INFO RSZ-0032] Inserted 2082 hold buffers.
   worst slack max -1.13
   worst slack min 10.00

The first tree with the new balance stopped with EST-0104 after taking a
clock gate up from a buffer that then drove nothing, and the branch rule
hunted between a buffer and a move up in successive rounds, since a branch
of the key registers spans about 70 ps. The kept rule centres a branch and
takes each branch up once. After the tree the port registers still spread
49.5 ps at SS and 47.8 ps at FF (placement parasitics, the sign-off SDC): the
key registers in the south-east corner hang behind clock leaf buffers, a
buffer after the rest of their branch. Read again in a session of its own,
ten leaves lay 40.6 to 49.3 ps after the mean and were taken up, which left
37.2 and 38.1 ps. The tree stage's own pass over the leaves had read them
within 40 ps and moved none, and the cause of that difference was not found.

Global routing
--------------

The first global route after the leaf pass read the clock as ideal (the
flow propagates it after its hook) and took nothing up. The second reached
no overflow and then stopped in setup repair at -54.7 ps:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net _06019_

The tree stage keeps the adders' output nets from the resizer, because hold
repair stopped on them before (R11). With a buffer behind each of the 20
adder outputs the third run kept 130 tracks of overflow over the tier-3
macros (2 at most in a gcell of 6, on the buses to ``u_action`` and
``port_pair``), where the second had converged. With M5 and M6 at an
adjustment of 0.10 the fourth converged after 13 extra rounds:

.. code-block:: text

   Total          1,559,824 resource   700,036 demand   0 overflow (second run)
   M5  418,562  196,449  46.93%  0 / 0 / 0     (fourth run)
   M6  470,470  123,332  26.21%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 459727 um
   [INFO FLW-0009] Clock core_clk slack -28.403
   globalroute__timing__hold__ws -26.5244

Setup repair at global routing started at -130.3 ps (the flop tables'
``protocol_dscp_select`` and ``u_pair_stage.final_error`` after an SRAM read)
and ended at -28.4 ps with 174 endpoints below its margin. Hold repair left
one scan input at -26.5 ps (``u_protocol.word[6].entry[23].label[1]/SI``,
from a register of word 4 on another gated branch), which reads +7.3 ps on
placement parasitics.
