..
   ---------------------------------------------------------------------------
   R43_R44_policy_route.rst  Policy route checked on the spliced database
   ---------------------------------------------------------------------------

R43 and R44 Policy route checked on the spliced database
========================================================

R43 is a trial of the policy ECO's route on R40's placed policy ECO
(``policy_placed.odb`` and the lists beside it, copied into a scratch build),
run round by round with the scripts of commit 77fd799 as they were being
written, 4 threads a stage, and R44, the whole policy stage of 77fd799 on a
copy of R42's engine. R40's engine is the engine of the release run
R42 (the same 38 clock-flavor swaps, every figure equal), so its policy ECO
has the same inputs.

1 Cause
-------

In R39 and R40 the policy route ended with 1 router violation after its third
round (``FLW-0961``), while sign-off's routing check found 13 corner-spacing
violations on the finished policy engine (``cls_engine_eco:routing``). The
route runs in a copy in which every net but the changed and released ones is
held as special wires (``flow/scripts/policy_route.tcl``). The router's
report of that copy did not list the corner-spacing faults between a new
route and a held wire; the spliced database, with every net a plain wire
again, shows them.

The router's own checker (``drt::check_drc``) on the spliced database of R40,
every net a plain wire, on gcells of 1.871 um, gave 83 markers, and on the
base database of variant ``eco`` 70. The 13 markers that the base has not,
compared by rule, layer and box, are the 13 that sign-off listed, net for
net:

.. code-block:: text

   Policy check: 83 markers in 6_1_fill.odb (47 s)
   Policy check: round 1, 13 markers that the base has not
   Corner Spacing/M2: net5711 and policy_net_19 at 24.2560 172.6920 24.2590 172.7100
   ...
   Corner Spacing/M3: u_command.u_tier1.data[8] and policy_net_4 at 21.7620 241.4800 21.7800 241.4830

Nine of the 13 lie against nets with wires on M5 or M6, which the frozen
check keeps whole, so releasing the held net cannot mend them.

2 Trials
--------

Each round routes from the placed database, splices, and checks the spliced
database against the base (``flow/scripts/policy_check.tcl``).

Trial A released the held nets in each new marker (those not frozen) and
blocked the marker's place on its layer, 20 nm around the marker, for the
next rounds. New markers after rounds 1 to 3: 16, 11 and 7; the released
nets' new routes met other held nets.

Trial B only blocks (15 nm around the marker). Router violations and new
markers of the spliced database by round:

=====  ==================  ============
Round  Router violations   New markers
=====  ==================  ============
1      8                   16
2      3                   8
3      7                   3
4      8                   2
5      9                   3
6      9                   2
7      7                   1
8      7                   1
9      3                   1
=====  ==================  ============

Rounds 7 to 9 ran after blockages made from short markers were taken out of
the list by hand (one in rounds 7 and 8, both in round 9). The one marker
left is a short on M2 between ``policy_net_19`` and the held net ``_12356_``
at pin C of ``_24143_`` (AO221x1, 23.976 to 24.516 um, 172.53 um): the ECO
moved that pin to the OR of its old net and the policy logic
(``policy_gate_17``, 9.5 um away), and the cell's other inputs are frozen
nets (``_12356_``, ``net5711``, ``net5715``) whose held wires close the
pin's ways in. Without blockages there (R40) the route reached the pin with
the corner-spacing faults against ``net5711`` and ``net5715`` instead.

3 Whole run on R42's engine (R44)
---------------------------------

Commit 77fd799 made the loop the default: each round is spliced and checked,
a new marker other than a short keeps its place blocked for the next rounds,
up to 8 rounds. The router sees shorts itself, and a blockage at a short only
took the changed net's way to its pin. R44 ran it whole: ``make FLOW_CORES=6
JOBS=4 signoff-engine-eco`` in a clone of 77fd799 whose ``build/`` held a copy
of R42's engine folder, so that only the policy stage and its sign-off ran
(stage keys of every other stage unchanged). New markers by round:

.. code-block:: text

   Policy check: round 1, 16 markers that the base has not
   Policy check: round 2, 6 markers that the base has not
   Policy check: round 3, 3 markers that the base has not
   Policy check: round 4, 2 markers that the base has not
   Policy check: round 5, 1 markers that the base has not
   ...
   Policy check: round 8, 1 markers that the base has not
   [WARNING FLW-0971] Policy check: 1 markers that the base has not are left after round 8

The one left is the short of trial B, at pin C of ``_24143_``, from round 2
on. ``signoff run signoff/cls_engine_eco.toml -j 4 --record``:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _12356_ to policy_net_19
   OPEN  routing      3 of 5 items passed
           fail rules/Short/M2: 1: _12356_ and policy_net_19 at 24.327 172.647 um
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row cls_engine_eco:drc: remove the row
   SIGNOFF FAIL cls_engine_eco (not signed off): 27 passed; failed: drc, lvs; open: routing

DRC is clean and 12 of the 13 corner-spacing faults are gone, but the short
joins two nets, which LVS fails. The route of R42 (13 corner-spacing
violations, 4 DRC markers, LVS clean) is the better of the two, so commit
e0f81d3 puts the loop behind ``POLICY_ROUTE_CHECK`` (0 by default, three
rounds as in R42; 1 gives R44's eight rounds with the check).

4 What is left
--------------

The pin at ``_24143_`` is not solved by routing. The ECO moved pin C to the
OR of its old net and the policy logic because no other pin of the
endpoint's cone could carry the change: with a penalty on pins whose cell has
every other input on a frozen net, ``flow/scripts/policy_patch.py`` chose the
same pin again (tried by hand on R44's inputs, not committed). Mending that
endpoint at its flop or port, after ``_24143_``, is the next step; the
patch does not offer that form today.

A verification run of the default policy stage at e0f81d3 (whose route and
splice scripts write more files but keep R42's rounds) was started on the
same copy and stopped after a few minutes to free memory for the release
run's sign-off; the default stage at e0f81d3 has not been run.
