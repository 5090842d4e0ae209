include = "signoff/cqm.limits.toml"
design = "design.json"

[vars]
layout = "build/cqm/final"
netlist = "build/cqm/synth/cqm.v"
views = "build/cqm/views"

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

# faults of the second plan review, each planted alone, must fail the bench
[[fault]]
patch = "tests/cases/faults/cpl_ready_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/no_last_place.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/okay_after_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/no_ecc_handle.patch"
fails = "bench"

# hand-off views, committed by make views-update, must equal the ones just built
[[rebuilt]]
committed = "views/cqm.lef"
built = "$views/cqm.lef"

[[rebuilt]]
committed = "views/cqm_*.lib"
built = "$views/cqm_*.lib"

[[rebuilt]]
committed = "views/cqm_*.sdc"
built = "$views/cqm_*.sdc"

[[rebuilt]]
committed = "views/cqm_scan.txt"
built = "$views/cqm_scan.txt"
