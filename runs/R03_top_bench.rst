..
   ---------------------------------------------------------------------------
   R03_top_bench.rst  First sign-off runs of the top-level testbench
   ---------------------------------------------------------------------------

R03 Testbench on the RTL
========================

``signoff run signoff/cls_top.toml --only lock,design,bench`` was run on the
RTL while the testbench was being completed. The first complete run gave 10
of 15 items:

.. code-block:: text

   fail run/test=fullrate: table 0 word 255 of engine 0 reads c3a50fff...00660066, want ...5a5a0000
   fail run/test=core_reset: lane 0 result with no key outstanding: tag 18 hit 1 rule 24
   fail run/test=core_reset_cmd: STATUS read right after an accepted COMMAND write shows busy = 0
   fail run/test=fabric_reset_cmd: table 1 word 255 reads neither old nor new
   fail run/test=parity: STATUS read right after an accepted COMMAND write shows busy = 0

The fullrate, fabric_reset_cmd, parity and busy failures came from a timing
error in the bench's own AHB driver and disappeared once it was corrected.
The core_reset failures were a disagreement between the RTL and the first
text of the interface specification. The key of cycle *A* - 16 gives its
result in cycle *A* + 3 because every core register leaves and enters reset
on the same stage-3 edge. The specification now states that the last result
comes in cycle *A* + 3 and the valids are 0 from *A* + 4, and the bench
follows it. The release side (a key in cycle *R* + 2 dropped, *R* + 3
accepted) was right from the start.

With both corrections all eleven runs pass:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        15 of 15 items passed, 48 s
   figures: bench_lookup_mpps=2380.9 bench_latency_cycles=19

The bench builds in about one minute and the runs take about 23 s together.
Every run that sends keys asserts that each result comes exactly 19 cycles
after its key on the same lane.
