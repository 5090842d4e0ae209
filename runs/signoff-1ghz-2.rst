signoff-1ghz-2: the grade signed off
====================================

The whole sign-off run of ``signoff/cqm_1ghz.toml`` with ``--record`` (``-j 8``, 27.6
minutes), on layout-1ghz-3 and the views of release 1.2 as committed in a50e89f. It ran in
a clean clone of that commit, with the layout's DEF and GDS, the synthesized netlist, the
views and release 1.1's DEF copied in and named by ``-D``; the built views equalled the
committed ones byte for byte before the run.

.. code-block:: text

   signoff 1.6d: cqm_1ghz (block, asap7); logs in build/signoff/cqm_1ghz
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  frozen       4 of 4 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 521 s
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_grant_rate_pct=100 bench_completion_rate_pct=100 synth_cells=39116 die_area_um2=18107 core_area_um2=16931 cell_area_um2=6322 wire_length_um=3.0422e+05 power_mw=81.434 period_ns=1 setup_slack_ns=0.015762 hold_slack_ns=0.008675 timed_endpoints=30270 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cqm_1ghz: 31 passed; not applicable: antenna, levels, record

.. image:: signoff-1ghz-2.png
   :width: 640

The routed layout, drawn from its DEF by the final stage with the supply hidden: the eight
macros along the south edge as in release 1.0, the reserved M6 and M7 stripes across the
die, and the pins of release 1.1.

The plan's paths at the slow corner, all met without an exception or an RTL change:

========================================================= ============ =====================
path (func, SS)                                           slack (ps)   inside budget
========================================================= ============ =====================
``credit_ready`` into ``u_credit_pools.credit[5][1]``     +15.8        310 ps
``cpl_valid`` into ``u_completion.c1_port[3]``            +15.9        310 ps
``grant_data[53]`` into ``g_queue[69]`` eligibility       +35.6        460 ps
macro ``rdata_out[54]`` into ``u_completion.d3_fields``   +73.9        one core cycle
``wr_addr[3]`` through the write strobe into the limit    +139.8       one core cycle
clock gate of ``g_queue[70]``
========================================================= ============ =====================

==================================== ====================== ======================
figure                               signoff-1ghz-2          signoff-1ghz-1
                                     (layout-1ghz-3)         (layout-1ghz-2)
==================================== ====================== ======================
setup, func SS / shift SS            +15.8 ps / +5.53 ns     +18.8 ps / +5.53 ns
hold, func FF / shift FF             +8.7 ps / +8.7 ps       +9.4 ps / +9.4 ps
clock insertion, SS / FF (mean)      243.5 / 145.2 ps        234.9 / 137.3 ps
skew (sign-off), port registers      38.0 ps, 16.1 ps        44.0 ps, 17.2 ps
clock slew, worst                    26.8 ps                 27.4 ps
IR drop, worst rail                  1.10%                   1.10%
power at the workload, TT            81.4 mW                 81.6 mW
placed cells, cell area              44,060, 6,322.0 um2     44,053, 6,316.8 um2
wire                                 304,222 um              304,782 um
timed endpoints, exceptions          30,270, none excepted   30,270, none excepted
line / branch coverage, mutants      99.6% / 99.6%, 100%     99.6% / 99.6%, 100%
==================================== ====================== ======================

Sign-off counts two exceptions, each with its written reason. The constraints' only such
commands are the case analysis on ``scan_en``, one in each mode, and no endpoint is
excepted. Layout-1ghz-3, with its port cells locked, has 3.0 ps less setup slack and 0.7 ps
less hold than layout-1ghz-2.

The project's own scripts on the same layout (``make grade-checks grade-sim``):

.. code-block:: text

   PASS reserved tracks: 0 signal or clock shapes and 0 supply shapes in the reserved stripes of M6 and M7, of 31696 shapes on those layers
   PASS clock trunk layers: 1137 clock nets, 581 trunk (37 feeding only clock gates) and 556 leaf, 0 trunk shapes off M5 and M6 beyond pin access (18284 pin access shapes within 0.500 um)
   PASS padding: 20188 padded instances (6860 scan flops, 13328 others with 5 or more signal pins), 0 sides closer than 0.054 um to another cell
   PASS clock skew: 55.2 ps worst of slow and fast, target 80 ps
   PASS vt share: 224 SLVT of 44060 standard-cell instances, 0.51% (at most 35%), LVT 43387, RVT 449
   PASS port cells: 471 ports, 0 failing, farthest 4.87 um (build/cqm_1ghz/reports/port_cells.rst)
   PASS utilization: 52.29% of a 16930.5 um2 core, target 52% +/- 2 points
   scan shift: PASS, 8 chains, 890 shift cycles
   reset: PASS, 12 outputs known in all 400 cycles after 16 reset cycles

The skew script measures 55.2 ps at SS and 35.9 ps at FF on the views' extracted
parasitics, over all 6,880 clock pins of flops, latches and macros, where sign-off's figure
is 38.0 ps. The chains hold 857 flops (0 to 3, outputs inverted) and 858 (4 to 7). The
utilization of the final layout is 54.54% for information; the band is judged at the
floorplan.

Not run in this record: the DRC deck judged the 40 windows of its default draw; the further
draws are in drc-1ghz-1.
