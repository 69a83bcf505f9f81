..
   ---------------------------------------------------------------------------
   R04_top_mutants.rst  First mutant run on the top level
   ---------------------------------------------------------------------------

R04 Mutants, first draw
=======================

``signoff run signoff/cls_top.toml --only mutants`` on 8 threads took 11
minutes and caught 22 of 30 mutants over all modules (73.3%, the bar is 85%),
with one more proved equivalent. The control draw passed.

.. code-block:: text

   survivor 2:  misc crossproduct entry contributes its label when not selected (engine 7)
   survivor 3:  fabric reset no longer clears the command request
   survivor 4:  constant bit 6 of the AP mask inverted (shows only with a = 0)
   survivor 7:  protocol table entry 22, label bit 1 inverted (engine 6)
   survivor 15: tier-1 read-back bit 90 stuck at 0 (engine 4)
   survivor 23: misc select term stuck at 1 (engine 7)
   survivor 24: misc label bit stuck at 0 (engine 4)
   survivor 26: source port bit 0 of the field copy inverted (engine 5)
   survivor 95 (control): port-trie walker level bit stuck at 0 (engine 3)
   survivor 97 (control): action parity row 14 written on every action write (engine 7)

The cause is common to most of them. Compiled rule sets give nearly every
flop-table entry and label the value 0, use shallow port tries and never an
unusual split, and the read-back run covered a few tables in a few engines.

Fix: a synthetic case, ``tests/cases/dense``, built as a random table image
and checked by the table interpreter (random flop tables, a split with a
zero-width AP field, deep and odd tries, actions spread over all 1,024
rules, keys that give every engine every protocol), a bench run that sends
it, read-back of every table in every engine, and a read cut by a fabric
reset that must leave RDATA unchanged. The second draw is run R05.
