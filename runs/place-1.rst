place-1: first placement
========================

The first run of the layout flow on the synth-1 netlist reached a legal placement with
taps, padding, the grid and the reserved-stripe blockages, in about 70 s on four threads.
The project's floorplan check passed all 15 of its checks (utilization 52.4% counting
padding, 40 of 160 tracks reserved in every 10.24 um on M6 and M7, every pin on its
planned side, the macros flush with the south edge in mirrored pairs, 6,628 scan flops on
eight chains of 828 and 829).

Setup missed by 146.2 ps (total 436.0 ps), only on the three AXI ready outputs that
synth-1 had already shown. The worst core_clk path had +239.6 ps with ideal clocks.

The flow's floorplan step first repaired the design with the platform's own cell list,
before the project's don't-use list was set, and moved about 35,000 cells to RVT. A hook
before the floorplan now sets the list, which left only the 449 clock gates on RVT.

Not run: clock tree, routing, hold at the fast corner.
