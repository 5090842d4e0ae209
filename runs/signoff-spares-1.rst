signoff-spares-1 and -2: release 1.3 signed off
================================================

Two whole sign-off runs of ``signoff/cqm_1ghz_spares.toml`` with ``--record`` (``-j 8``),
each in the working tree on a layout built in a fresh ``build/`` folder from the grade's
synthesis. The frozen table held the ports, pins, pin order and outline to release 1.2's
routed DEF, built in the same folder by ``make grade-final``, and equivalence was proved
against the grade's netlist.

* signoff-spares-1 judged layout-spares-6 as routed, after the post-route ECO stage had
  found nothing under its margins (eco-spares-1). This build of layout-spares-6 came from
  an empty ``build/`` folder, and its views equalled those first committed byte for byte.
  It took 22.1 minutes.
* signoff-spares-2 judged the same layout after the post-route ECO stage had kept the port
  paths' 40 ps margin by 92 threshold-voltage swaps in place (eco-spares-2). Its views are
  the ones committed under ``views/1.3/``, and its row is the one in ``runs/signoff.csv``.
  It took 19.4 minutes.

signoff-spares-2:

.. code-block:: text

   signoff 1.6d: cqm_1ghz_spares (block, asap7)
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  slack        36 of 36 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  frozen       4 of 4 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  drc          3 of 3 items passed, 963 s
   PASS  ir           2 of 2 items passed, 1033 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_grant_rate_pct=100 bench_completion_rate_pct=100 synth_cells=39116 die_area_um2=18107 core_area_um2=16931 cell_area_um2=6417.6 wire_length_um=3.0777e+05 power_mw=81.547 period_ns=1 setup_slack_ns=0.040738 hold_slack_ns=0.008315 timed_endpoints=30498 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cqm_1ghz_spares: 31 passed; not applicable: antenna, levels, record

signoff-spares-1 ended the same way, with ``setup_slack_ns=0.019268`` and
``power_mw=81.544``: ``SIGNOFF PASS cqm_1ghz_spares: 31 passed; not applicable: antenna,
levels, record``.

.. image:: signoff-spares-2.png
   :width: 640

The routed layout of signoff-spares-2, drawn from its DEF by ``make spares-picture`` with
the wiring hidden and the spare groups highlighted: LVT groups green, the three SLVT
groups yellow and the two cfg_clk groups cyan. The reserved M6 and M7 stripes cross the
die, and the eight macros stand along the south edge as in release 1.2.

==================================== ====================== ====================== ======================
figure                               signoff-spares-2       signoff-spares-1       signoff-1ghz-2
                                     (after eco-spares-2)   (layout-spares-6)      (release 1.2)
==================================== ====================== ====================== ======================
setup, func SS / shift SS            +40.7 ps / +5.54 ns    +19.3 ps / +5.53 ns    +15.8 ps / +5.53 ns
setup, func FF                       +158.8 ps              +151.2 ps              +147.2 ps
hold, func FF / shift FF             +8.3 ps / +8.3 ps      +8.3 ps / +8.3 ps      +8.7 ps / +8.7 ps
clock insertion, SS / FF (mean)      232.2 / 136.0 ps       232.2 / 136.0 ps       243.5 / 145.2 ps
skew (sign-off), port registers      33.7 ps, 20.9 ps       33.7 ps, 20.9 ps       38.0 ps, 16.1 ps
clock slew, worst                    23.9 ps                23.9 ps                26.8 ps
IR drop, worst rail                  1.08%                  1.08%                  1.10%
power at the workload, TT            81.5 mW (leakage 1.09) 81.5 mW (leakage 1.09) 81.4 mW
placed cells, cell area              44,663, 6,417.6 um2    44,663, 6,417.6 um2    44,060, 6,322.0 um2
wire, vias                           307,769 um, 428,057    307,769 um, 428,041    304,222 um
timed endpoints, exceptions          30,498, none excepted  30,498, none excepted  30,270, none excepted
line / branch coverage, mutants      99.6% / 99.6%, 100%    99.6% / 99.6%, 100%    99.6% / 99.6%, 100%
DRC violations in the drawn windows  0                      0                      0
==================================== ====================== ====================== ======================

The 603 cells more than release 1.2 are the 912 spares less what placement and repair
chose differently in a new layout. The worst setup ends of signoff-spares-2 at SS are the
port paths that the ECO stage brought to its margin: ``grant_valid`` into the eligibility
flop of ``g_queue[65]`` (+40.7 ps), ``credit_ready`` into ``u_credit_pools.credit[1][5]``
(+40.9 ps) and ``grant_data[58]`` into ``u_grant_ingress.err_inelig_port`` (+40.9 ps). In
signoff-spares-1 the worst was ``credit_ready`` into ``u_credit_pools.credit[0][6]``
(+19.3 ps), through six LVT cells after the input buffer and an SLVT AND2x4:

.. code-block:: text

   Startpoint: credit_ready (input port clocked by core_clk)
   Endpoint: u_credit_pools.credit[0][6]$_SDFFE_PP0P_
                                 0.6500    0.9012 ^ input external delay
        4    4.4528    0.0206    0.0211    0.9237 ^ input540/Y (BUFx3_ASAP7_75t_SL)
       13   10.3041    0.0326    0.0300    0.9537 ^ remap3519/Y (AND2x4_ASAP7_75t_SL)
        1    1.1851    0.0166    0.0274    0.9811 ^ _48121_/Y (AND2x2_ASAP7_75t_L)
        4    3.2435    0.0174    0.0136    0.9947 v rebuffer4538/Y (INVx2_ASAP7_75t_L)
       12    6.7323    0.0160    0.0263    1.0210 v rebuffer5066/Y (BUFx6f_ASAP7_75t_L)
        2    1.3898    0.0127    0.0266    1.0476 v remap4685/Y (AND2x2_ASAP7_75t_L)
        1    0.5808    0.0168    0.0416    1.0892 v _48264_/Y (AO331x1_ASAP7_75t_L)
        1    0.6058    0.0198    0.0447    1.1339 v _48265_/Y (AO33x2_ASAP7_75t_L)
                                           1.1339   data arrival time
                                           1.1532   data required time
                                           0.0193   slack (MET)

The flow's final timing against signoff-spares-2 (``make spares-final-timing-compare``,
each mode and corner in a session of its own on the final database): all eight figures
agree to 0.000 ps, and ``spares-final-timing-compare-fail`` failed on both bad inputs (a
figure moved by 1.5 ps, a scene missing).

The project's own scripts on the layout of signoff-spares-2 (``make spares-checks
spares-sim``):

.. code-block:: text

   PASS reserved tracks: 0 signal or clock shapes and 0 supply shapes in the reserved stripes of M6 and M7, of 28216 shapes on those layers
   PASS clock trunk layers: 1041 clock nets, 506 trunk (26 feeding only clock gates) and 535 leaf, 0 trunk shapes off M5 and M6 beyond pin access (single-pin reading, 17098 pin access shapes within 0.500 um of one pin, 0 shapes between pins failed)
   PASS padding: 20332 padded instances (6974 scan flops, 13358 others with 5 or more signal pins), 0 sides closer than 0.054 um to another cell
   PASS clock skew: 34.9 ps worst of slow and fast, target 80 ps
   PASS vt share: 482 SLVT of 44663 standard-cell instances, 1.08% (at most 35%), LVT 43732, RVT 449
   PASS port cells: 471 ports, 0 failing, farthest 3.94 um (build/cqm_1ghz_spares/reports/port_cells.rst)
   PASS spare check: 57 groups, 912 spares, farthest cell 18.04 um from a group (build/cqm_1ghz_spares/reports/spares_final.rst)
   PASS utilization: 53.97% of a 16930.5 um2 core, target 52% +/- 2 points
   scan shift: PASS, 8 chains, 904 shift cycles
   reset: PASS, 12 outputs known in all 400 cycles after 16 reset cycles

The skew script measures 34.9 ps at SS and 22.1 ps at FF on the views' extracted
parasitics, over all 6,994 clock pins of flops, latches and macros, where sign-off's
figure is 33.7 ps. The chains hold 871 flops (0 and 1, outputs inverted) and 872 (2 to 7),
the 114 spare flops among them. The utilization is judged on the placed DEF after the
spares; the routed layout reads 55.13% for information. The same scripts gave the same
figures on layout-spares-6 before the ECO stage, except the SLVT share: 390 SLVT, 0.87%.

Not run in this record: the DRC deck judged the 40 windows of each run's default draw;
the further draws are in drc-spares-1.
