016 Sign-off run on the final layout with the cleared rows removed
==================================================================

Run 015's sign-off run (full4) failed only on the pending rows of run 014, under which nothing
failed any more. We removed those rows and ran the whole sign-off again on the same layout
(``signoff run signoff/evr.toml -D layout=build/evr/eco -j 8``, full5, 41 minutes), without
``--record``, so that its figures were compared with those that full4 recorded.

What the tool said::

   PASS  drc          3 of 3 items passed, 2254 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS evr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal full4's: setup +0.010 ns and hold +0.090 ns, DRC 0, IR drop 0.522% at 133.1 mW.

The design is still not signed off. Our own clock check fails on this layout (run 015: insertion
3.134 ns and skew 1.049 ns at slow, bank 0's clock pins after its row registers), and it stands in
``signoff/pending`` under clock_tree.
