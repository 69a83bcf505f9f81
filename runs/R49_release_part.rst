..
   ---------------------------------------------------------------------------
   R49_release_part.rst  Release run of the present RTL, first part
   ---------------------------------------------------------------------------

R49 Release run of the present RTL, first part
==============================================

R49 rebuilds every level from committed files after commit 2a71fbc, which
changes the AHB-Lite slave's ``busy`` (top logic only), and commit 7a82b84,
which gives the policy engine's sign-off the engine's load-order bench. It
started with an empty ``build/`` (a link to a cache folder) on a machine of
15 cores and 47 GB whose stages ran 1.7 to 2.4 times as long as R42's at the
same thread count (the engine's route 3,845 s against 1,626 s). A whole
``make signoff handoff`` did not fit in the session, so R49 ran in parts, and
this record covers what ran:

* ``make -k -j3 FLOW_CORES=8 JOBS=4 engine-place engine-views
  engine-policy-views`` in a clone of f4462b6 beside the project, from 19:45.
  The engine's stage keys read only the engine's RTL, scripts and
  configuration, which 2a71fbc and 7a82b84 do not change; the clone was then
  moved to 7a82b84, and every engine key stayed the same.
* ``make -k FLOW_CORES=12 JOBS=4 top-place top-eco`` in that clone at
  7a82b84, from 21:29, the top at 12 threads so that its route would end in
  the session, and ``make -k FLOW_CORES=12 JOBS=4 top-policy`` from 00:31.
* ``make -k -j2 JOBS=3 signoff-step-engine signoff-step-engine-eco`` (the
  recorded sign-off runs of both engine revisions), and then
  ``signoff run CONFIG -j 2 --release --out <folder of its own>`` for each,
  with the ``runs/signoff.csv`` that those runs wrote.

Not run to an end in R49: the top's and the policy top's sign-off (section
5), the top's views, the hand-off and the project's own checks. Every top figure of the README
still comes from R42 or the trials R45 to R48, made from the RTL before
2a71fbc.

1 Flow
------

Stage times (``build/<level>/stage_times.log``), in seconds:

==============  ======================================================
Level           Stages
==============  ======================================================
cls_engine      synth 133, policy synthesis 89, floorplan 159, place 555,
                checks 70, cts 401, route 3,845, final 216 (8 threads)
cls_engine      closure ECO with the flavor step 570, views 155,
                policy ECO 3,288, policy views 162 (8 threads)
cls_top         synth 51, floorplan 120, place 1,617, checks 633, cts 180,
                route 5,563, final 1,085 (12 threads)
==============  ======================================================

The engine's flavor step printed R42's line, swap for swap, and the policy
ECO's checked route the markers of R47 by round:

.. code-block:: text

   CLK start: setup -25.1/-116.2/72 hold -23.2/-23.2/2
   CLK end: setup 1.5/0.0/1 hold 0.9/0.0/5, 38 swaps

The engine's ``eco/6_final.odb`` is not byte for byte R42's (SHA-256
ff566e63... against c24fa9a5...); its sign-off figures below are R42's to the
last digit, and the cause of the difference was not traced.

The top's global route ended with no overflow (8.3% of the resources used)
and, after its repair, setup -79.7 ps at 301 endpoints under the flow's SDC,
whose worst endpoints are scan inputs of the key input's lane registers
(R48: -83.6 ps). The finished base variant read -44.95 ps (TNS -564.3 ps)
in the flow's final report. The top's closure ECO then found no endpoint
under 0 ps in its own reading and swapped no cell; its clock-tree flavor
step and second pass are given in section 4.

2 Engine, base revision
-----------------------

``signoff run signoff/cls_engine.toml -j 3 --record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed: setup/func/SS 0.001515 ns,
                      hold 0.000944 ns at SS, 0.003705 at TT, 0.001908 at FF
   PASS  clocks       port skew 35.9 ps at SS, clock-pin slew 58.163 ps at TT
   PASS  ir           drop 0.787 % (at most 1)
   SIGNOFF PASS cls_engine: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

23,817 placed cells, 3,842.85 um2 of cells: R42's figures.
``--release`` (-j 2, 60 minutes):

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS cls_engine: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

3 Engine, policy revision
-------------------------

The policy ECO added 19 cells, resized 5 and moved none, as in R47.
``signoff run signoff/cls_engine_eco.toml -j 3 --record``, now with the
load-order bench ``cls_engine_tb``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  slack        setup/func/SS 0.001471 ns, hold 0.000944 ns
   PASS  bench        15 of 15 items passed (12 runs of cls_tb and the load-order bench)
   PASS  mutants      30 of 30, 20 of 20 in control (96.7% of all by the
                      design's own bench alone)
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS cls_engine_eco: 30 passed; not applicable: antenna, rebuilt,
     levels, record

``--release`` (-j 2, 62 minutes): ``SIGNOFF PASS cls_engine_eco: 31 passed;
not applicable: antenna, rebuilt, levels``.

4 Top, base revision
--------------------

The closure ECO (``eco.log``, ``clock_flavor.log`` and ``eco_after_flavor.log``
of variant ``eco``):

.. code-block:: text

   ECO start: setup 57 endpoints under 0 ps, hold 4
   ECO slew: 1 drivers over 310.0 ps, 1 to the fast flavor
   ECO setup 1: 134 cells to the fast flavor
   ECO hold 1: 15 cells to a slower flavor
   ECO round 1: setup 0 endpoints under 0 ps, hold 0
   CLK start: setup 1.6/0.0/1 hold 3.1/0.0/0
   CLK port registers, mean and spread 741.45 23.45
   CLK end: setup 1.6/0.0/1 hold 3.1/0.0/0, 0 swaps
   ECO start: setup 0 endpoints under 0 ps, hold 0   (second pass, no swap)

The clock-tree flavor step found nothing to gain and swapped nothing: the
port registers already lay within 23.5 ps of their mean. The flow's final
report of variant ``eco`` reads setup +1.63 ps and TNS 0 at SS, and hold
-5.64 ps with every corner loaded in one session, which is not sign-off's
reading (below). The supply feed points of the finished top equal the
committed ``signoff/cls_top.bumps.toml`` (119 bumps).

``signoff run signoff/cls_top.toml -j 3 --only slack,clocks,electrical --out
build/signoff/cls_top.timing``, a reading, not a sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed: setup/func/SS 0.001635 ns;
                      hold 0.024855 ns at SS, 0.013035 at TT, 0.00313 at FF
   PASS  clocks       16 of 16 items passed: port skew 20.6 ps at SS,
                      clock-pin slew 31.696 ps
   SIGNOFF PARTIAL cls_top (not signed off): 3 passed

Against the trial R48 (earlier RTL) setup is the same (+1.6 against +2.0
ps), and hold at FF has 3.1 ps where R48 had 0.07. The picture of the
finished top is ``runs/cls_top_r49.png`` (the flow's ``final_all`` image,
720 pixels wide, 256 colours).

5 Top, policy revision
----------------------

``make top-policy`` (1,092 s at 12 threads) ran the flavor ECO of the top's
logic cells on the policy engine's views, with the clock tree kept:

.. code-block:: text

   ECO start: setup 2 endpoints under 0 ps, hold 0
   ECO setup 1: 3 cells to the fast flavor
   ECO round 1: setup 0 endpoints under 0 ps, hold 0

``signoff run signoff/cls_top_eco.toml -j 3 --only
slack,clocks,electrical,frozen --out build/signoff/cls_top_eco.timing``, a
reading, not a sign-off:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed: setup/func/SS 0.001637 ns;
                      hold 0.024855 ns at SS, 0.013035 at TT, 0.00313 at FF
   PASS  clocks       16 of 16 items passed: port skew 20.6 ps, clock-pin slew 31.696 ps
   SIGNOFF PARTIAL cls_top_eco (not signed off): 4 passed

6 What follows
--------------

Recorded sign-off runs of the top (``signoff run signoff/cls_top.toml -j 4
--record``, from 00:40) and of the policy top (the same for
``cls_top_eco.toml``, from 00:49) were running in the clone when this record
was written; their results are not in it. The top and the policy top of the present RTL still need their sign-off
runs, their views and the hand-off, and the own checks need a run on them:
``make -k -j3 FLOW_CORES=12 JOBS=4 signoff handoff`` in the same clone
finds every stage above done and runs the rest, the engine's sign-off runs
again among them. From an empty ``build/`` the
same command rebuilds the engine at 12 threads, which differs from the
8 threads of this record; the engine's figures above are those of
``FLOW_CORES=8``.
