signoff-bound-1: release 1.5 signed off
=======================================

The whole sign-off run of ``signoff/cqm_bound.toml`` with ``--record`` (``-j 8``) in the
working tree, on layout-bound-1 after the ECO stage of eco-bound-1, with the views of
``views/1.5/``. The frozen table held the ports, pins, pin order and outline to release
1.4's routed DEF, built in the same ``build/`` folder by ``make rev3-final rev3-eco`` and
equal byte for byte to the DEF of release-1.4 (SHA-256 6f029f9e857e9c27). Equivalence was
proved against release 1.5's synthesized netlist, and the bench, coverage and mutants ran
on release 1.5's sources with the cases of ``tests/cases/bound``. The three faults (the
lock left off PORT_LIMIT, a taken return that never reaches the count, and the bound
removed) each failed the bench.

.. code-block:: text

   signoff 1.6d: cqm_bound (block, asap7)
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqm_bound: 31 passed; not applicable: antenna, levels, record

=================================== =====================================
figure                              signoff-bound-1
=================================== =====================================
setup, func SS                      +37.2 ps
hold, func and shift FF             +7.7 ps
scan shift setup SS                 +5.54 ns
clock skew (sign-off)               42.0 ps, port registers 18.8 ps
clock skew, own script, extracted   45.4 ps slow, 30.1 ps fast
static IR drop, worst rail          1.08%
power at the workload, TT           81.8 mW
line / branch coverage              99.6% / 99.6%
mutants, all / control              100% / 100%
synthesized cells                   40,025
placed instances                    45,848
SLVT share, own script              1.02% (466 of 45,848)
farthest cell from its pin          3.96 um
farthest cell from a spare group    18.21 um
port groups at SS against 40 ps     40.7 ps or more (south inputs)
scan chains                         2 of 873 and 6 of 874 flops, 6,990 with
                                    the spares
=================================== =====================================

The flow's final timing equals the run in all eight figures to 0.000 ps (``make
bound-final-timing-compare``), and the comparison failed on both of its bad inputs. The
project's own scripts passed on the routed DEF (``make bound-checks``): the acceptance
report with the stripe share held to 25% and the strict trunk reading, skew, SLVT share,
port cells and the spare check. The placed utilization is a listed miss at 54.46%
(layout-bound-1). The picture is the routed layout with the 56 spare groups highlighted
and the 10 M6 and 17 M7 stripes drawn (``runs/signoff-bound-1.png``, ``make
bound-picture``).
