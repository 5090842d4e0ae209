# Release 1.3: the 1 GHz grade's netlist laid out again with spare cells for metal-only changes,
# in the outline and pins of release 1.2, signed off against its own locked limits
include = "signoff/cqm_1ghz_spares.limits.toml"
design = "design_1ghz.json"

[vars]
layout = "build/cqm_1ghz_spares/final"
netlist = "build/cqm_1ghz/synth/cqm.v"
views = "build/cqm_1ghz_spares/views"
start = "build/cqm_1ghz/final/cqm.def"

[files]
synth = "$netlist"
def = "$layout/cqm.def"
gds = "$layout/cqm.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqm_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqm_1ghz/shift.sdc"]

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
build = "make grade-sources"
fails = "bench"

# the spare-cell base drops into the place of release 1.2: same outline, pins and pin order
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces release 1.2 on the die, so its outline and pins must be those of release 1.2's DEF"

# hand-off views of release 1.3, committed by make spares-views-update, must equal the ones just built
[[rebuilt]]
committed = "views/1.3/cqm.lef"
built = "$views/cqm.lef"

[[rebuilt]]
committed = "views/1.3/cqm_*.lib"
built = "$views/cqm_*.lib"

[[rebuilt]]
committed = "views/1.3/cqm_*.sdc"
built = "$views/cqm_*.sdc"

[[rebuilt]]
committed = "views/1.3/cqm_scan.txt"
built = "$views/cqm_scan.txt"
