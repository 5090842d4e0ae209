signoff-1: first whole sign-off run on a routed layout
=======================================================

The first layout taken through clock tree, routing, fill and the GDS merge (about three
minutes from floorplan to GDS on four threads) was judged by one whole run of the sign-off
command, both modes, all three corners. It passed 24 checks and failed five:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[1], ...
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.000937 ns (at least 0), s_axi_wdata[30] to u_axi_slave.wr_data[30]$_DFFE_PP_/D
   FAIL  crossings    3 of 4 items passed
           fail reset/core_rst_n: core_rst_n to u_core_reset_sync.first_stage_n: stage 1 of 2
           (u_core_reset_sync.first_stage_n) must feed one flip-flop of its own clock and nothing else,
           and feeds u_axi_slave.core_ok, u_core_reset_sync.rst_n_out
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.9037 % (at most 2.5), 20.3 mV at u_history.bank[7].u_hist_ram.u_macro
           fail drop/VSS: 3 % (at most 2.5), 21 mV at u_history.bank[7].u_hist_ram.u_macro
   ERROR record       runs/signoff.csv has no row for cqm

Causes and fixes:

* ``crossings``: the AXI ready gating looked ahead two core cycles by reading both stages
  of the core reset synchronizer, so its first stage fed logic besides the second. The
  lookahead now comes from one more register after the synchronizer (the core domain takes
  its reset one cycle later), and the first stage feeds only the second.
* ``electrical``: the chain ends drive ``scan_out`` directly from the last scan flop. The
  stitching step now puts a buffer in front of each scan output.
* ``slack``: the flow repairs hold with the functional constraints only, where the AXI
  inputs are timed against cfg_clk. In scan shift they are timed against core_clk, and two
  AXI data inputs missed hold at the fast corner by under 1 ps. The flow now repairs hold
  in the shift mode too.
* ``ir``: the drop peaks at the macro in the south-east corner. Sign-off counts the macro's
  Liberty power as well as the 3 mW per macro of the specification, 59.5 mW for the eight
  macros out of 64.9 mW in all. The grid over the macros and the number of M9 supply pins
  near them are raised.
* ``record``: written with ``--record`` once the run is clean.

============================== ==============
Figure                          signoff-1
============================== ==============
setup slack, func SS (ns)       +0.153
hold slack, func FF (ns)        +0.004
hold slack, shift FF (ns)       -0.001
clock skew (ns)                 0.032
clock slew at TT (ps)           22.8
port skew (ns)                  0.016
router violations               0
DRC violations (judged rules)   0
synthesized cells               37,417
placed cells                    42,034
utilization (sign-off count)    51.6%
power (mW)                      64.9
IR drop (%)                     3.0
line / branch coverage (%)      99.6 / 99.6
mutants caught (all / control)  26 of 30 / 20 of 20
============================== ==============

Gate-level simulation passed on the synthesized and final netlists from three random
starts and from all ones; equivalence and the RTL comparison passed; LVS (metal and vias
traced to every pin, no device extracted, as for this kit) passed. The DRC deck ran on 38
of the die's 187 windows, as it does for a die of this size.
