signoff-rev3-1: release 1.4 signed off
======================================

The whole sign-off run of ``signoff/cqm_rev3.toml`` with ``--record`` (``-j 8``) in the
working tree, on layout-rev3-1 after the ECO stage of eco-rev3-1, with the views of
``views/1.4/``. The frozen table held the ports, pins, pin order and outline to release
1.3's routed DEF, built in the same ``build/`` folder by ``make spares-final spares-eco``
and equal byte for byte to the DEF of release-1.3 (SHA-256 cc12dddf00c26a2c). Equivalence
was proved against revision 3's synthesized netlist, and the bench, coverage and mutants
ran on revision 3's sources with its case files.

.. code-block:: text

   signoff 1.6d: cqm_rev3 (block, asap7)
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqm_rev3: 31 passed; not applicable: antenna, levels, record

=================================== =====================================
figure                              signoff-rev3-1
=================================== =====================================
setup, func SS                      +34.4 ps
hold, func and shift FF             +8.4 ps
scan shift setup SS                 +5.54 ns
clock skew (sign-off)               32.5 ps, port registers 18.7 ps
clock skew, own script, extracted   34.3 ps slow, 23.9 ps fast
static IR drop, worst rail          1.08%
power at the workload, TT           81.6 mW
line / branch coverage              99.6% / 99.6%
mutants, all / control              100% / 100%
synthesized cells                   39,949
placed instances                    45,501
SLVT share, own script              0.91% (415 of 45,501)
farthest cell from its pin          4.28 um
farthest cell from a spare group    17.99 um
scan chains                         8 of 873 flops, 6,984 with the spares
=================================== =====================================

The project's own scripts passed on the routed DEF (``make rev3-checks rev3-sim``): the
acceptance report with the stripe share held to 25% and the strict trunk reading, skew,
SLVT share, port cells, the spare check, scan shift through all eight chains in 905 shift
cycles, and the four-state reset run with 12 outputs known in all 400 cycles. The placed
utilization is a listed miss at 54.45% (layout-rev3-1). The picture is the routed layout
with the spare groups highlighted and the 10 M6 and 17 M7 stripes drawn
(``runs/signoff-rev3-1.png``, ``make rev3-picture``).
