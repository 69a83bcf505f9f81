..
   ---------------------------------------------------------------------------
   R06_top_mutants.rst  Second mutant run on the top level
   ---------------------------------------------------------------------------

R06 Mutants with the dense case
===============================

``signoff run signoff/cls_top.toml --only lock,design,bench,mutants`` on 8
threads, at commit 69eabc2 (the dense case, the read-back of every table in
every engine and the read cut by a fabric reset), took 9 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 536 s
   figures: bench_lookup_mpps=2380.95 bench_latency_cycles=19
            rtl_simulation_s=10.152 mutants_percent=90.0 control_mutants_percent=100.0

Of the first draw, 27 of 30 were caught and one more proved equivalent. All
20 of the control draw were caught. Seven of the ten survivors of R04 are now
caught by the dense run. Three survive:

* survivor 3: the fabric reset no longer clears the command request. During a
  fabric reset of several cycles the synchronized core-reset level takes its
  reset value of 1 and clears the request anyway, so only a reset of a single
  fabric cycle shows the fault, through a spurious ``cut``.
* survivor 4: constant bit 6 of the AP mask inverted. It shows only with
  a = 0 and p + m of 5 or less, where AP bit 6 would land in the index. The
  dense case uses p + m = 7.
* survivor 24: one misc label bit stuck at 0 in engine 4. The dense keys move
  the four small fields together, so each engine reads 232 of the 512 misc
  entries, and not this one.

The bench then got a one-cycle fabric reset during an outstanding command,
a patch case with the split a = 0, p = 1, m = 4, dense keys that give every
engine all 512 misc indices, and a patch that complements the misc table
(run R07).
