route-1: clock tree and routing, first layouts to GDS
=====================================================

The layout was taken from placement through clock tree, routing and fill to GDS in a
series of runs on four threads. The ones that decided something:

========= =============================================== ===================================================
Run       Change                                          Result
========= =============================================== ===================================================
cts_1     stock tree, 20 ps hold margin                   skew 25.9 ps, 5,298 hold buffers (+5.2% area)
cts_2     macro clock pins hung straight on leaf nets     failed: macro clock at 661 ps, hold -333 ps
cts_3     a sibling buffer for each macro's clock pins    918 buffers, setup +162 ps
route_1   first detailed route                            stopped: 1,067 violations, not converging
route_2   soft placement blockages in the macro channels  stopped: 1,086 violations
route_3   east macro group moved onto the track pattern   0 violations
final_1   first GDS                                       clock trunks on M4 and M7
final_2   trunk nets held to M5 and M6                    trunks over 99% on M5/M6
final_8   stitch order, 10 ps margin, shift-mode hold     setup +133 ps, hold +9.6 ps, 1,299 hold buffers
========= =============================================== ===================================================

Hold buffers. Most of the 5,298 buffers of cts_1 sat on scan hops between flops of the
same clock leaf, whose hold slack is about 20 ps, so a 20 ps margin buffered nearly all of
them. The chains are now stitched after the second global placement with the flops of one
clock gate together and the cfg_clk flops at the head of each chain, so a chain crosses
between the two clocks at most once. With a 10 ps margin and hold repaired in the scan
shift mode as well, 1,299 buffers remain and no hop between flops of one leaf needs one.

Detailed routing. route_1 and route_2 stopped at about 1,070 violations, all on the M4
pins of macros 4 to 6. The east group of macros sat off the M3/M5 track pattern that the
west group was on, so their pins had no clean access. Placing the east group at the west
group's offset on the 0.144 um period routed with no violation.

Clock layers. Layer limits for clock nets in global routing alone left 958 um of trunk
wire on M4 and 180 um on M7 after detailed routing. The trunk nets, those with no register
or macro clock pin, are now held to M5 and M6 in both routers.

Figures of final_8 (the flow's own timing, estimated from the routed wires):

================================ ============
setup slack, SS (ps)              +133.3
hold slack, FF (ps)               +9.6
clock skew slow/typ/fast (ps)     38 / 27 / 21
clock-pin slew at TT (ps)         27
router violations                 0
cell area without macros (um2)    6,085
================================ ============

Not run here: the whole sign-off (see signoff-2).
