synth-1: first synthesis of the full design
===========================================

The first synthesis of the complete RTL, with NUM_QUEUES at its planned 128, gave
35,174 cells, of which 6,632 are registers and 449 are ICGx3 clock gates, in 7,131 um2
of cell area at the slow corner (LVT logic, RVT clock gates).

The planned size was about 48,000 cells. NUM_QUEUES is already at the top of its accepted
range (96 to 128), so the queue count stays at 128 and the planned size is corrected to
the measured count instead. Nothing was added to reach the estimate.

The worst path missed by 157 ps. It ran from the core_run register, on core_clk, through
two inverters and a NOR to s_axi_awready, s_axi_wready and s_axi_arready:

.. code-block:: text

   Endpoint s_axi_awready, slack -157.1408, from core_run$_DFF_P_/CLK
   61.6069    61.6069 v  core_run$_DFF_P_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
   20.7781   117.1408 ^  _40047_/B -> Y (NOR2x2_ASAP7_75t_L) s_axi_awready
             -40.0000   required

The AXI outputs have a budget of 1,250 ps outside the block on cfg_clk, whose period is
2,500 ps. A core_clk register can change at the core edge in the middle of a cfg_clk
cycle, which leaves it no time at all. The fix is in the RTL: the ready outputs are now
gated by a cfg_clk register that is loaded at every cfg_clk edge from both stages of the
core reset synchronizer, so it is 1 only when the core domain runs in both core cycles of
the coming cfg_clk cycle. The next worst paths (port counter update from the completion
port, credit offer selection) were shortened in the RTL at the same time.

============================ ========== ==========
Figure                        synth-1    synth-2
============================ ========== ==========
cells                         35,174     37,263
registers                     6,632      6,634
worst slack (ps)              -157.1     -18.7
total negative slack (ps)     -1,596.5   -330.3
============================ ========== ==========
