..
   ---------------------------------------------------------------------------
   R37_engine_hold_buffers.rst  Routed hold buffers on the finished engine
   ---------------------------------------------------------------------------

R37 Routed hold buffers on the finished engine
==============================================

R37 tries buffers on the engine's last hold misses after release 1.0, as a
step at the end of the closure ECO (``flow/scripts/hold_buffers.tcl``). It is
not part of the release: ``ENGINE_HOLD_BUFFERS`` is 0 by default, and every
figure of the README comes from R36.

Case
----

The closure ECO's flavor swaps leave one hold miss at every corner: the scan
input ``u_flop_tables.u_protocol.word[6].entry[23].label[1]/SI``, fed straight
from a register of word 4 on another gated branch, at -23.2 ps at FF,
-16.2 ps at TT and -10.2 ps at SS (R32, R36). Its path holds no cell that a
swap to a slower flavor could slow. The flow's hold repair at global routing
left it at -26.5 ps, and R34's repair after global routing stopped on
EST-0104 and on a whole incremental route for each buffer.

Step
----

``hold_buffers.tcl`` reads the endpoints with less than 8 ps of hold slack
at the fast or the slow corner, and puts up to four BUFx2 in front of each
while its hold slack at either corner is under 8 ps and its setup slack is
50 ps or more. The new buffers alone are legalised, with one free site on
each side, every other cell locked. The incremental router left 110
violations between the new nets and old wires in a first trial, which it did
not rip up, so every signal wire is removed, the global route's guides are
kept, and the block is routed again in detail. An untouched pin that loses its
access point beside its old wire (DRT-1231) gets its net routed anew, up to
four attempts.

Run
---

The routed engine of R36 (every stage key to ``final`` equal) was copied
into a folder of its own, and ``make engine-eco`` ran with the step sourced
unconditionally, which ``ENGINE_HOLD_BUFFERS=1`` now does, on 4 threads at
low priority beside R36, in 3,598 s. It read 18 endpoints and placed 20
buffers, three of them in front of the scan input above (-23.2, -7.7 and
3.8 ps before each). Detailed routing began with 19,046 violations and ended
with none after 12 rounds; no pin lost its access.

``signoff run signoff/cls_engine.toml -j 4`` on it, without ``--record``:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.026483 ns, u_da_lo.u_macro/rd_out[0] to
                      u_pair_stage.error_held$_DFF_P_/D; 26 of 11921 endpoints miss
   OPEN  clocks       port_skew/func/SS/core_clk: 0.06151 ns, 13 of 278 port registers over
                      slew/func/TT: 61.513 ps, u_sp_walker.label_held[0]$_SDFF_PP0_/CLK; 2 pins
   FAIL  record       hold_slack_ns 0.00584, recorded as -0.023174
   SIGNOFF FAIL cls_engine (not signed off): 25 passed; failed: record; open: slack, clocks

The record check fails only because the run is compared with R36's recorded
figures, and the lock check does not apply in the trial's work tree.

=========================  ==========  ==========
Figure                     R36         R37
=========================  ==========  ==========
Hold at FF                 -23.2 ps    +5.8 ps
Hold at TT                 -16.2 ps    +11.5 ps
Hold at SS                 -10.2 ps    +9.7 ps
Setup at SS                -24.8 ps    -26.5 ps
Setup endpoints missing    11          26
Port-register skew at SS   62.1 ps     61.5 ps
Clock-pin slew at TT       60.6 ps     61.5 ps
Router violations, DRC     0, 0        0, 0
=========================  ==========  ==========

Hold passes at every corner. Routing every net again from its guides cost
1.7 ps of setup on the SRAM-read paths and 0.9 ps of clock-pin slew, and the
run took an hour where the closure ECO takes three minutes. Not tried: the
policy ECO and the top on this engine, whose views change; the step is off
until both are built and signed off on it.
