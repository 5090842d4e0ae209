# Revision 2: the configuration lock, made as a functional ECO on the routed database of
# release 1.0 and signed off against the same locked limits
include = "signoff/cqm.limits.toml"
design = "design_rev2.json"

[vars]
layout = "build/rev2/final"
netlist = "build/rev2/synth/cqm.v"
views = "build/rev2/views"
start = "build/cqm/final/cqm.def"

[files]
synth = "$netlist"
def = "$layout/cqm.def"
gds = "$layout/cqm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset of each clock domain, taken by a two-flop synchronizer in that domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift the resets are held inactive by the tester and the synchronizers are not on a chain"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite protection is not used and registers are word-aligned, so the two low address bits are ignored"

# the configuration lock left off one class of registers must fail the bench
[[fault]]
patch = "tests/cases/faults/lock_not_enforced.patch"
build = "make rev2-sources"
fails = "bench"

# the ECO against the routed database of release 1.0
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.lock$_SDFFE_PP0P_"]
reason = "the new LOCK flop is a sink added to the leaf of the core_clk tree that serves the register decode"

# the revision's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

# the 176 nets whose pins the change touches, and the three neighbours listed in the ECO
# record, which the router was given back where a new pin could not be reached
[[goal]]
figure = "nets_rerouted"
max = 179

# hand-off views of release 1.1, committed by make views-update-rev2, must equal the ones just built
[[rebuilt]]
committed = "views/1.1/cqm.lef"
built = "$views/cqm.lef"

[[rebuilt]]
committed = "views/1.1/cqm_*.lib"
built = "$views/cqm_*.lib"

[[rebuilt]]
committed = "views/1.1/cqm_*.sdc"
built = "$views/cqm_*.sdc"

[[rebuilt]]
committed = "views/1.1/cqm_scan.txt"
built = "$views/cqm_scan.txt"
