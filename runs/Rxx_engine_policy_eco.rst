..
   ---------------------------------------------------------------------------
   Rxx_engine_policy_eco.rst  Parity policy ECO on the routed engine
   ---------------------------------------------------------------------------

Rxx Parity policy ECO on the routed engine
==========================================

The policy revision is built as a functional ECO on the finished engine of
flow variant ``eco``, and is finished as flow variant ``policy``
(``make engine-policy``). This record holds what has been run of it so far.

1 Flow
------

The stage runs the following steps in order.

1. ``frozen_nets.py`` lists the signal nets with wires on M5, V5 and M6,
   whose wires the sign-off configuration freezes.
2. ``policy_slack.tcl`` writes the setup slack at every driver of the routed
   base, on its extracted parasitics.
3. ``policy_patch.py`` finds the endpoints whose function changes by random
   simulation of the base netlist and of the synthesis of the patched RTL,
   mends each at its cheapest pin, and checks the patched netlist against the
   synthesis on patterns of another seed. A base net with less than 100 ps of
   setup slack feeds the new gates through a buffer of its own.
4. ``policy_eco.tcl`` applies the edits, sweeps dead logic, puts the two new
   flops on a scan chain and on the CONTROL register's clock leaf, buffers
   new scan connections with less than 10 ps of hold slack, and legalises the
   new cells with every other cell locked.
5. ``policy_route.tcl`` routes the changed nets alone on M2 to M4, with every
   other net held, in up to three rounds.
6. ``policy_splice.py`` puts the new wires into the placed database, which
   is then finished with its final report and GDS.

2 Rehearsal on the clock-tree database
--------------------------------------

Before the routed base existed, steps 1 to 4 ran on the engine's clock-tree
database, built from the main build's placement of commit bb1ffc4 with
``make engine-cts`` in a scratch folder. Placement-estimated parasitics stood
in for the extracted ones, and the database had no wires, so no net was
frozen and steps 5 and 6 did not run. The results are given in the following
table.

==========================================  ===================================
Figure                                      Rehearsal
==========================================  ===================================
Changed endpoints                           4 (two result ports, two read-back
                                            register inputs) and 2 new flops
Cells added by the patch                    12 gates and 2 flops, one of the
                                            gates a buffer on a tight net
Cells removed by the sweep                  1
Nets to route                               29
Scan chain 3                                1,297 to 1,299 flops
Hold at the new scan and data inputs        19.1 to 35.8 ps, no buffer needed
==========================================  ===================================

The hold figures are estimates with no parasitics on the changed nets. With
the hold margin raised to 30 ps in a second rehearsal, three buffers went in
front of the pins under it and the chain trace still passed.
``scripts/scan_shift.py`` on that database traced all 5,191 scan flops on the
four chains and shifted through each without an error.

3 Run on the routed base
------------------------

Not run yet. The routed base of variant ``eco`` is being rebuilt in the main
build.
