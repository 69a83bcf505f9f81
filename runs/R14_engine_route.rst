..
   ---------------------------------------------------------------------------
   R14_engine_route.rst  Engine routing without incremental repair
   ---------------------------------------------------------------------------

R14 Engine routing without incremental repair
=============================================

The tree of R11 was built again from the committed settings (the same tree,
+5.2 ps setup and +10.0 ps hold after its repair) and routed globally without
the repair that follows global routing (``SKIP_INCREMENTAL_REPAIR``). Routing
converged again, after 29 and 17 rounds:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:   Total 1920151  732433  38.14%  overflow 0
   [INFO FLW-0009] Clock core_clk slack -168.989
   global route report_tns   tns max -8887.67

The worst path runs from the address-pair SRAM, whose clock pin joined a
delay-buffer net of the clock-gate tree and is clocked at 389 ps, through an
``AO221x1`` that drives 34 fF with a 444 ps slew, into
``u_pair_stage.final_error``. Without the repair after global routing such
slew misses stay, so the step left out more than the hold repair it was meant
to avoid. Detailed routing was slow, and the run was stopped in its second
round, with the fixes below already committed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23218.     (first round, 32 min 59 s on 8 threads)
   Short   M2 1763  M3 1602  M5 603     eolKeepOut  M2 4404  M3 1893  M4 1156
   Metal Spacing  M3 2290   Recheck  M2 1562  M3 1280
   Completing 40% with 18419 violations.                (second round, 15 min 53 s)

For the next run: the repair after global routing comes back with its hold
part held off by the root cause instead, which is the clock of the flop-table
select registers (R12); SRAM clock pins join only leaves of the register tree,
not delay-buffer nets of the gate tree; the clock gates get no padding for
the latency of their branches; the M5 straps end at the core (R13); and
detailed routing needs a lighter start than 23,000 violations, which M3 at
66% of its global-route capacity doesn't give.
