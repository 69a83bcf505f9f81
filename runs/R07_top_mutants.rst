..
   ---------------------------------------------------------------------------
   R07_top_mutants.rst  Third mutant run on the top level
   ---------------------------------------------------------------------------

R07 Mutants with the complete dense run
=======================================

``.ci/run`` on a fresh clone of commit ff60475, with an empty home folder,
ran ``signoff run signoff/cls_top.toml --only lock,design,bench,mutants`` on 6
threads beside the engine flow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 528 s
   figures: bench_lookup_mpps=2380.95 bench_latency_cycles=19
            mutants_percent=100.0 control_mutants_percent=100.0

All 30 mutants of the first draw and all 20 of the control draw were caught.
One of each proved equivalent and one of the control draw was set aside by
rule, since it changes only an SRAM's idle pins.

Between R06 and this run the bench gained a one-cycle fabric reset during an
outstanding write and read (survivor 3), the dense_split patch with the
split a = 0, p = 1, m = 4 (survivor 4), and dense keys that give every engine
all 512 misc indices. A run of the intermediate commit 68e3d0d caught 29 of
30, because two misc entries of its random image held label 0, which hides a
wrongly selected entry. The dense image now draws every misc label from 1 to
14, and the dense_misc patch complements the misc table, so every label bit
is 1 in one of the two images (survivors 23 and 24).
