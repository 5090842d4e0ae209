signoff-6: the layout of signoff-5 with the planted faults, SIGNOFF PASS
=========================================================================

The layout of signoff-5 was judged again by one whole sign-off run, after the sign-off
configuration had gained the four planted faults of the second plan review (commit
5020010) and the equivalence step its hints (commit b95a63a). The run was made without
``--record``, so the record check compared its figures with those that signoff-5 wrote.

.. code-block:: text

   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cqm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal signoff-5's (setup +122.6 ps at SS, hold +8.5 ps at FF, 65.2 mW).
Each fault was caught by the bench: the ``cpl_ready`` rule without the present transfer
by stalls, the missing last-place term by cfg_reset, OKAY for a write cut short by a core
reset by core_reset, and the empty ECC_HANDLE by grant_errors. Not applicable: frozen (no
ECO), antenna (the kit has no antenna rules), rebuilt (no committed view is compared) and
levels (one level).
