signoff-1ghz-1: the grade's first sign-off run
==============================================

The whole sign-off run of ``signoff/cqm_1ghz.toml`` (``-j 8``) on layout-1ghz-2, before its
views were committed and without ``--record``. Every check that judges the layout passed.
The two that failed are the bookkeeping of a release: the views of 1.2 were not yet
committed, and the run table had no row for the level.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 325 s
   PASS  frozen       4 of 4 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  ir           2 of 2 items passed, 1376 s
   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/1.2/cqm.lef
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.018766 hold_slack_ns=0.009432 timed_endpoints=30270 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL cqm_1ghz (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

The frozen table (ports, pins, pin order and outline against release 1.1's DEF) passed, so
the grade drops into release 1.1's place. The worst paths of the slow corner are those that
the plan expected, all met without an exception or an RTL change:

========================================================= ============ =====================
path (func, SS)                                           slack (ps)   inside budget
========================================================= ============ =====================
``credit_ready`` into ``u_credit_pools.credit_count[7]``  +18.8        310 ps
``cpl_valid`` into ``u_completion.c1_port[1]``            +22.2        310 ps
``grant_data[54]`` into ``g_queue[72]`` eligibility       +30.0        460 ps
macro ``rdata_out[52]`` into ``u_completion.d3_fields``   +68.5        one core cycle
``wr_addr[3]`` through the write strobe into the limit    +127.5       one core cycle
clock gate of ``g_queue[23]``
========================================================= ============ =====================

The write strobe's path, -196 ps in the plan's estimate from the release 1.1 ECO netlist,
met by 127.5 ps once synthesized and placed as a whole. Hold is +9.4 ps at FF in both modes
and +24.2 ps at SS.

====================================== ===================== =====================
figure                                 signoff-1ghz-1        release 1.1
                                                             (signoff-rev2-1)
====================================== ===================== =====================
core_clk period                        1.000 ns              1.250 ns
setup, func SS                         +18.8 ps              +53.5 ps
hold, func / shift FF                  +9.4 / +9.4 ps        +4.6 / +4.8 ps
skew (sign-off), port registers        44.0 ps, 17.2 ps      44.0 ps, 19.6 ps
clock insertion, SS                    236 ps                n/a
IR drop, worst rail                    1.10% (3.75 mW macro) 0.88% (3 mW macro)
power at the workload, TT              81.6 mW               65.2 mW
placed cells, cell area                44,053, 6,316.8 um2   n/a, 6,290 um2
wire                                   304,782 um            n/a
====================================== ===================== =====================

The flow's own final report gave +15.3 ps of setup and +9.5 ps of hold at FF. The final
timing stage of the flow (``make grade-final-timing``) takes parasitics and timing the
way sign-off does and is compared with the recorded run.
