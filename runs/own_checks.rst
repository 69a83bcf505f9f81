..
   ---------------------------------------------------------------------------
   own_checks.rst  The project's own checks, each seen failing
   ---------------------------------------------------------------------------

Own checks seen failing
=======================

Each of the project's own checks was run once on a broken copy of its input,
outside the repository, and failed as follows. The figures that they gave on the placed databases are
development figures and are not quoted elsewhere. Their results on the final
layouts follow the table.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Output
   * - ``scripts/reset_check.sh``
     - RTL copy with the reset of ``result0_valid`` removed
     - ``RESET FAIL at 3.20 ns, core cycle 4, fabric cycle 1: result0_valid is x``
   * - ``scripts/reset_check.sh``
     - RTL copy with the reset of the AHB slave's ``error_first`` removed
     - ``ahb_hreadyout is x`` and ``ahb_hresp is x`` from fabric cycle 1
   * - ``scripts/scan_shift.py``
     - placed engine netlist with one flop's SI moved to its predecessor's SI net
     - ``SCAN FAIL: cls_engine scan_in[3]: 2 scan targets after ...`` and 109 bit errors at ``scan_out[3]``
   * - ``scripts/scan_shift.py``
     - chain list with one length changed from 1297 to 1296
     - ``holds 1297 flops, the chain list gives 1296``
   * - ``scripts/cell_share.py``
     - placed engine with half the logic cells swapped to SLVT
     - ``FAIL  cls_engine SLVT cells  9439 of 18967, 49.8% (at most 32%)``
   * - ``scripts/cell_share.py``
     - placed engine with a quarter of the flops moved onto the clock port
     - ``FAIL  cls_engine gated flops  3865 of 5189, 74.5% (at least 90%)``
   * - ``scripts/idle_power.py``
     - power reports with an idle share of 28.5%
     - ``FAIL  cls_engine idle power  0.1315 of 0.4619 mW, 28.5% (at most 15%)``
   * - ``scripts/flat_timing.py``
     - engine SPEF read on an instance name that is not an engine
     - ``names u_engine8, which is not a cls_engine instance of cls_top``
   * - ``scripts/flat_timing.py``
     - top SPEF read onto the engines
     - ``164521 driven nets lack parasitics (limit 10)``
   * - ``scripts/clock_skew.py``
     - placed databases without a clock tree
     - 50 ``FAIL`` lines on insertion and skew
   * - ``scripts/bump_sources.py``
     - the engine's placed database, which has no M9 straps
     - ``bump_sources: 0 M9 straps on VDD``
   * - ``scripts/check_floorplan.py``
     - placed engine with ``u_sa_hi.u_macro`` turned to R180
     - ``FAIL  macro orientation  u_sa_hi R180, not MY`` and ``check_floorplan: 3 rules failed``
   * - ``scripts/check_floorplan.py``
     - placed engine of R27, whose flop tables crowd the north-east corner
     - ``FAIL  local cell density  worst 84.6% in the 10 um window at (76.0, 227.1) um, limit 75%``
   * - ``scripts/eco_changes.py``
     - floorplan database of the engine with 301 cells moved by one site, two resized, one removed and one added
     - ``ECO CHANGES FAIL: 301 cells moved, at most 300``
   * - ``scripts/eco_changes.py``
     - the same with 3 cells moved and a moved-cell limit of 0
     - ``ECO CHANGES FAIL: 3 cells moved, at most 0``
   * - ``scripts/eco_changes.py``
     - the same with one shape of the VSS grid removed
     - ``ECO CHANGES FAIL: supply net VSS: 15842 shapes in the start, 15841 in the final, 1 differ``
   * - ``flow/scripts/policy_patch.py``
     - patch of the policy synthesis against the base synthesis, its last pin move dropped before its own check
     - ``POLICY PATCH FAIL: 1 endpoints of the patched layout differ from the synthesis, first ['u_command.u_read_tier3.word[13]$_DFF_P_/D']``
   * - ``flow/scripts/policy_patch.py``
     - slack file with a line that holds a net name alone
     - ``POLICY PATCH FAIL: bad_slack.txt:2: expected a net and its slack, found 'net_b'``
   * - ``scripts/view_sdc.py``
     - SDC as ``write_sdc`` writes it with ``core_clk`` driven on one line with another port
       (``scripts/view_sdc_test.py``, in ``make test``)
     - ``view_sdc: FAIL: ...: clock port core_clk driven with other ports``
   * - ``scripts/view_sdc_test.py``
     - copy of ``view_sdc.py`` that keeps the clock ports' drive
     - ``view_sdc_test: good SDC: FAIL (exit 0, 4 drives kept)``
   * - ``tb/cls_engine_tb.sv``
     - bench copy that forces the enable of ``u_command.u_tier2.slice[3].u_slice_gate`` high
     - ``BENCH FAIL at 144.80 ns: table 4 index 17 word 3 after load order 3210: read b5b13871, written a1f057af``,
       and likewise after orders 1302 and 3012, while order 0123 passes

The idle-power figures above come from hand-made reports that carry the
engine's placed activity, fed to OpenSTA without a clock tree or parasitics,
and show only that the script fails. Against the whole workload run the idle
engine drew 28.5% of the average power, against the traffic window alone
6.7%, which is why the sign-off power window now covers the traffic only
(``full_load_from_ns`` to ``full_load_to_ns``).

On the final layouts
====================

The checks ran on the engine of R23 and the top of R24, whose sign-off runs
gave the parasitics that flat timing reads. The results are listed in the
following table. The figures of R22 are in its record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-engine``
     - pass: 4 chains, 1,499 shift cycles, 0 errors (R23)
   * - ``make scan-top``
     - pass: 34 chains through the top and the eight engines, 1,782 shift
       cycles, 0 errors, in 29 minutes; a first run beside the top's sign-off
       and the engine's routing stopped at the simulator's limit of 1,800 s
   * - ``make floorplan-final``
     - pass on both levels; the engine's utilization outside the macros is 39.4%
   * - ``make cell-share``
     - pass: SLVT 1.6% of the engine's cells, 5.9% of the top's, 1.9% of the
       design's 191,899; gated flops 99.3%, 94.8% and 99.1%
   * - ``make flat-timing``
     - fail: setup -76.6 ps at SS (``u_engine7`` result valid to the east
       gather's clock-gate enable), hold -1.4 ps at SS and -17.7 ps at FF from
       the scan inputs into ``u_engine2``'s scan flops
   * - ``scripts/clock_skew.py``
     - fail: the engines' boundary registers are clocked 15.6 ps before to
       2.8 ps after the top's at SS on average and 29.9 to 6.2 ps before them
       at FF, but single pairs lie up to 104.4 ps apart
   * - ``make idle-power``
     - fail: idle standard-cell power 37.7% of full load in the engine (R23)
       and 29.5% in the design; the top passes at 13.8% (R24)
