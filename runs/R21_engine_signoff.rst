..
   ---------------------------------------------------------------------------
   R21_engine_signoff.rst  Engine finishing, views and first whole sign-off
   ---------------------------------------------------------------------------

R21 Engine finishing and first whole sign-off
=============================================

The routed engine of R20 was finished (``make engine-final``, 255 s on 8
threads, with the GDS), its three timing views were written from the
finished database, one corner a session (``make engine-views``, 138 s), and
``signoff run signoff/cls_engine.toml -j 6 --record`` ran on it in 1,347 s.

.. code-block:: text

   finish report_worst_slack   worst slack max -45.70
   SIGNOFF FAIL cls_engine (not signed off): 24 passed; failed: slack, clocks, electrical
   fail setup/func/SS: -0.059348 ns (at least 0), key_lane to key[30]$_DFF_P_/D; 92 of 11921 endpoints miss
   fail hold/func/FF: -0.003754 ns (at least 0), u_command.u_tier3.slice[3].value[12]$_DFF_P_/QN to
        u_flop_tables.u_misc.word[2].entry[27].label[0]$_DFF_P_/D; 5 of 11921 endpoints miss
   fail port_skew/func/SS/core_clk: 0.06991 ns (at most 0.04), u_command.command_index[3]$_DFF_P_/CLK
        at 0.3335, mean 0.4034; 146 of 277 port registers over
   fail slew/func/TT: 237.78 ps (at most 60), u_flop_tables.u_misc.word[2].entry[16].label[1]$_DFF_P_/CLK;
        89 of 5189 pins over
   fail slew/func/SS: 50 pins over; worst place5513/A 0.3651 ns (at most 0.32)

Passed: lock, placement, grid, size, structure, design, crossings, LVS,
equivalence, parasitics, corners, routing, macros, rtl, power, exceptions,
constrained, sdc, coverage, bench, gatesim, IR drop, DRC and mutants. The
mutant check keeps its one survivor (engine_mutant_survivor).

Causes
------

The setup miss runs from the key_lane input through one BUFx10 that drives
129 loads (74 fF), and the AND gate at its far end takes 179 ps. The key
registers are also clocked early: 325 ps after the clock port against 434 ps
at the register that sets the port budgets.

The 89 clock pins over 60 ps lie on nine leaf nets. Seven are leaves of the
field gate's tree, whose buffers stand at y = 91.7 um, in the channel between
two SRAM tiers, up to 90 um from their registers. One is a leaf of the misc
table's word 2 gate, at 240.7 ps, and one a leaf of the ungated registers. A
session with the typical Liberty alone and the flow's SPEF gives the same 89
pins, and the slow corner the same nine nets above 66 ps.

Of the 277 port registers, the command registers sit 33 ps and the key
registers 20 ps before the mean at the slow corner, and the write data
registers 40 ps, the misc table's word 2 entries 99 ps after it.
