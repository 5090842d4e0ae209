# Release 1.5: revision 3 with the bound on queue returns, a new layout with the settings,
# spares, stripes, outline and pins of release 1.4, signed off against release 1.3's locked limits
include = "signoff/cqm_1ghz_spares.limits.toml"
design = "design_bound.json"

[vars]
layout = "build/cqm_bound/final"
netlist = "build/cqm_bound/synth/cqm.v"
views = "build/cqm_bound/views"
start = "build/cqm_rev3/final/cqm.def"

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
build = "make bound-sources"
fails = "bench"

# a queue return that never reaches the queue count must fail the bench; release 1.5 rewrites
# the line that release 1.4's fault of this kind changes, so its fault is its own
[[fault]]
patch = "tests/cases/faults/queue_return_dropped_bound.patch"
build = "make bound-sources"
fails = "bench"

# a queue return taken with no double error waiting must fail the bench
[[fault]]
patch = "tests/cases/faults/return_bound_removed.patch"
build = "make bound-sources"
fails = "bench"

# release 1.5 drops into the place of release 1.4: same outline, pins and pin order
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4 on the die, so its outline and pins must be those of release 1.4's DEF"

# hand-off views of release 1.5, committed by make bound-views-update, must equal the ones just built
[[rebuilt]]
committed = "views/1.5/cqm.lef"
built = "$views/cqm.lef"

[[rebuilt]]
committed = "views/1.5/cqm_*.lib"
built = "$views/cqm_*.lib"

[[rebuilt]]
committed = "views/1.5/cqm_*.sdc"
built = "$views/cqm_*.sdc"

[[rebuilt]]
committed = "views/1.5/cqm_scan.txt"
built = "$views/cqm_scan.txt"
