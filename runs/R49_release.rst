..
   ---------------------------------------------------------------------------
   R49_release.rst  Release run of the present files
   ---------------------------------------------------------------------------

R49 Release run of the present files
====================================

R49 rebuilds every level from committed files after commit 2a71fbc, which
changes the AHB-Lite slave's ``busy`` (top logic only), and commit 7a82b84,
which gives the policy engine's sign-off the engine's load-order bench. It
started with an empty ``build/`` (a link to a cache folder) on a machine of
15 cores and 47 GB whose stages ran 1.7 to 2.4 times as long as R42's at the
same thread count (the engine's route 3,845 s against 1,626 s). A whole
``make signoff handoff`` does not fit in one session there, so R49 ran in
parts, each with the Makefile's own targets or the commands that
``make signoff`` gives, in a clone beside the project:

* ``make -k -j3 FLOW_CORES=8 JOBS=4 engine-place engine-views
  engine-policy-views`` in a clone of f4462b6, from 19:45 on the first day.
  The engine's stage keys read only the engine's RTL, scripts and
  configuration, which 2a71fbc and 7a82b84 do not change; the clone was then
  moved to 7a82b84, and every engine key stayed the same.
* ``make -k FLOW_CORES=12 JOBS=4 top-place top-eco`` at 7a82b84, from 21:29,
  the top at 12 threads so that its route would end in the session, and
  ``make -k FLOW_CORES=12 JOBS=4 top-policy`` from 00:31.
* ``make -k -j2 JOBS=3 signoff-step-engine signoff-step-engine-eco`` (the
  recorded sign-off runs of both engine revisions), and then
  ``signoff run CONFIG -j 2 --release --out <folder of its own>`` for each,
  with the ``runs/signoff.csv`` that those runs wrote.
* The top's recorded sign-off runs (``signoff run signoff/cls_top.toml
  --record`` and the same for ``cls_top_eco.toml``, as ``make signoff``
  runs them), then ``--release`` for each, with ``--out`` folders of their
  own; ``make top-views top-policy-views handoff`` (``FLOW_CORES=4``); the
  own checks as ``make -k own-checks`` runs them (section 7).

Recorded top sign-off runs started at 00:40 and 00:49 on the first day
ended with the session before their DRC. On the second day both ran again
at ``-j 6``, side by side with the top's views; the kernel's
out-of-memory killer stopped the base top's run about four minutes in (its
sign-off process held 10 GB, on a machine of 47 GB), and it ran again at
``-j 3`` beside the policy top's. Nothing else was run again, and no input
changed between the parts.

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
cls_top         closure ECO 1,556, policy 1,092 (12 threads); views 117,
                policy views 148 (4 threads)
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

The recorded sign-off run, ``signoff run signoff/cls_top.toml -j 3
--record`` (11,019 s, at ``-j 3`` beside the policy top's runs, most of it
DRC in 532 windows); the check lines of its log, with the figures of its
``report.json`` beside them:

.. code-block:: text

   PASS  slack        30 of 30 items passed: setup/func/SS 0.001635 ns,
                      u_key_deal.key_lane0_east[125] to u_engine7/key_lane0[125];
                      hold 0.024855 ns at SS, 0.013035 at TT, 0.00313 at FF
   PASS  clocks       port skew 20.6 ps at SS, 19.5 at TT, 19.7 at FF
                      (core_clk, 362 port registers); clock-pin slew 31.696 ps
   PASS  electrical   0 pins over; worst data slew 262.9 ps at SS (at most 320)
   PASS  ir           drop 1.10 % (VDD) and 1.17 % (VSS) at the bump sites
   PASS  bench        16 of 16 items passed
   PASS  mutants      30 of 30, 20 of 20 in control
   PASS  coverage     99.78 % of lines, 99.26 % of branches
   PASS  drc          3 of 3 items passed, 11019 s (0 violations)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 15846 nets open)
   PASS  levels       build/signoff/cls_engine.release/report.json says PASS
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cls_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

The figures equal those of the reading above. Against the trial R48 on the
earlier RTL: setup +1.6 ps against +2.0 ps, hold at FF +3.1 ps against
+0.07 ps, port skew 20.6 ps against 27.6 ps, 1,963 um2 of cells against
1,970 um2.

``signoff run signoff/cls_top.toml -j 5 --release --out
build/signoff/cls_top.release``, started while the recorded run was in its
DRC (its ``record`` check, the last, read the ``runs/signoff.csv`` that the
recorded run had written by then):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6524 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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

The recorded sign-off run, ``signoff run signoff/cls_top_eco.toml -j 6
--record`` (6,007 s, most of it DRC in 532 windows); the check lines of its
log, with the figures of its ``report.json`` beside them:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 256 s
   PASS  slack        30 of 30 items passed: setup/func/SS 0.001637 ns,
                      u_key_deal.key_lane0_east[125] to u_engine7/key_lane0[125];
                      hold 0.024855 ns at SS, 0.013035 at TT, 0.00313 at FF
   PASS  clocks       port skew 20.6 ps at SS, 19.5 at TT, 19.7 at FF
                      (core_clk, 362 port registers); clock-pin slew 31.696 ps
   PASS  electrical   0 pins over; worst data slew 262.9 ps at SS (at most 320)
   PASS  ir           drop 1.10 % (VDD) and 1.17 % (VSS) at the bump sites
   PASS  mutants      30 of 30, 20 of 20 in control
   PASS  coverage     99.78 % of lines, 99.26 % of branches
   PASS  drc          3 of 3 items passed, 6007 s (0 violations)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 15846 nets open)
   PASS  levels       build/signoff/cls_engine_eco.release/report.json says PASS
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cls_top_eco: 30 passed; not applicable: antenna, rebuilt,
     faults, record

``signoff run signoff/cls_top_eco.toml -j 6 --release --out
build/signoff/cls_top_eco.release``, with the ``runs/signoff.csv`` that the
recorded run wrote:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5994 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cls_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

6 Views and hand-off
--------------------

``make FLOW_CORES=4 JOBS=4 top-views top-policy-views`` wrote the top's
views one corner a session (117 s and 148 s) from constraints without the
clock ports' drive (``view_sdc: clock port core_clk: drive dropped``, and
the same for ``fabric_clk``). ``make handoff`` then found every stage done
and built ``build/handoff/`` for both revisions:

.. code-block:: text

   pin_plan: cls_engine, 406 signal pins and 2 supply pins, size 88.506 x 254.61 um
   pin_plan: cls_top, 523 signal pins and 2 supply pins, size 823.708 x 316.77 um
   pin_compare: PASS, cls_engine has the same 408 pins, size 88.506 x 254.61 um and obstructions in base and policy
   pin_compare: PASS, cls_top has the same 525 pins, size 823.708 x 316.77 um and obstructions in base and policy

The engine's port registers: 270 with a mean late arrival of 416.01 ps and
the latest at 447.99 ps at SS in the base, 272, 416.11 ps and 448.00 ps in
the policy revision (``cls_engine_clock.txt``).

7 Own checks
------------

``make -k reset-check scan-engine scan-top floorplan-final cell-share
policy-changes scan-engine-policy`` (exit 0), ``make flat-checks`` (exit 2),
and the steps of ``make idle-power`` one by one, the power runs at ``-j 2``
beside the top's sign-off and the script once the top's ``report.json`` was
written. These are the targets of ``make own-checks``.

.. code-block:: text

   RESET PASS, 1294 core and 414 fabric cycles, 9 read data phases
   SCAN PASS, 4 chains, 1499 shift cycles                  (engine; and the policy engine)
   SCAN PASS, 34 chains, 1782 shift cycles                 (top with its eight engines)
   PASS  utilization outside the macros  50.6% against 44.0 to 56.0, core 88.506 x 252.450 um
   PASS  pairs and channels  channels 10.806 to 10.820 um
   PASS  cls_engine SLVT cells  873 of 23817, 3.7% (at most 32%)
   PASS  cls_top SLVT cells  992 of 14916, 6.7% (at most 32%)
   PASS  design SLVT cells (8 engines)  7976 of 205452, 3.9% (at most 32%)
   PASS  design gated flops (8 engines)  43010 of 43387, 99.1% (at least 90%)
   ECO CHANGES PASS: 19 added, 0 removed, 5 resized, 0 moved
   FAIL func slow: setup WNS -43.4 ps
   FAIL func fast: hold WNS -5.5 ps
   FAIL shift fast: hold WNS -5.5 ps
   FAIL slow: top has a boundary register 69.6 ps from their mean, over 30.0 ps
   FAIL fast: top has a boundary register 47.1 ps from their mean, over 30.0 ps
   FAIL  cls_engine idle power  1.134 of 4.589 mW, 24.7% (at most 15%)
   FAIL  cls_top idle power  3.566 of 23.05 mW, 15.5% (at most 15%)
   FAIL  design idle power (8 engines)  12.64 of 59.76 mW, 21.1% (at most 15%)

Flat timing (``scripts/flat_timing.py``, both netlists with each copy's
parasitics from the sign-off runs):

.. code-block:: text

   mode   corner  setup WNS          TNS   fail   hold WNS          TNS   fail  bnd setup   bnd hold   min    GB
   func   slow        -43.4      -1067.9     89        0.9          0.0      0      -43.4       38.9   4.8   3.3
   func   fast        162.5          0.0      0       -5.5         -9.5      2      177.8       -5.5   4.8   3.3
   shift  slow        608.1          0.0      0        0.9          0.0      0     4584.9       38.9   4.6   3.3
   shift  fast        702.0          0.0      0       -5.5         -9.5      2     4748.7       -5.5   4.6   3.3
         -43.4  u_key_deal.key_lane0_east[125]$_DFF_P_/QN -> u_engine7/key[125]$_DFF_P_/D
          -5.5  scan_in[9] -> u_engine2/u_flop_tables.u_misc.word[11].entry[2].label[0]$_DFF_P_/SI
          -4.0  scan_in[11] -> u_engine2/u_command.control_m[1]$_DFF_P_/SI

Against the trial R48 flat setup went from -23.6 to -43.4 ps and moved from
the west gather's clock-gate enables to the east key lanes into
``u_engine7``, where sign-off on the engine's views reads +1.6 ps; flat hold
went from met to -5.5 ps at FF, on two scan inputs whose top-level hold on
the views passes. The boundary spread fell from 93.7 to 69.6 ps at SS. The
causes of the differences between flat timing and timing on the views were
not traced in R49. The three misses stand in ``signoff/pending`` with these
figures.

8 What follows
--------------

All four levels of the present files are signed off in R49 (recorded runs
and ``--release``), and R49 is release 1.1. Flat timing, boundary skew and
idle power miss their targets. R49 ran in parts with the Makefile's targets
and the sign-off commands that ``make signoff`` runs; a single ``make -k
-j3 FLOW_CORES=8 JOBS=4 signoff handoff`` from an empty ``build/`` has not
been run at this commit on this machine, where it does not fit in one session.
