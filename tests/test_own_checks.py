import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPTS = REPOSITORY / "scripts"
CASES = REPOSITORY / "tests" / "cases" / "own_checks"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF = PLATFORM / "lef"
LIB = PLATFORM / "lib" / "NLDM"
LEFS = [LEF / "asap7_tech_1x_201209.lef", LEF / "asap7sc7p5t_28_L_1x_220121a.lef",
        LEF / "asap7sc7p5t_28_SL_1x_220121a.lef"]


def run(script, *arguments, timeout=120):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=timeout, cwd=REPOSITORY)
    return result.returncode, result.stdout + result.stderr


def edit(text, old, new):
    assert old in text, f"{old!r} is not in the case"
    return text.replace(old, new, 1)


def verdict(output, name):
    found = re.search(rf"^(PASS|FAIL) {re.escape(name)}:", output, re.MULTILINE)
    return found.group(1) if found else None


# acceptance report

@pytest.fixture
def routed():
    return (CASES / "cqm_routed.def").read_text()


def acceptance(tmp_path, text, *options):
    layout = tmp_path / "cqm.def"
    layout.write_text(text)
    report = tmp_path / "acceptance.rst"
    code, output = run("acceptance_report.py", "--def", layout, "--lef", *LEFS, "--out", report, *options)
    return code, output, report


def test_acceptance_good_case_passes(tmp_path, routed):
    code, output, report = acceptance(tmp_path, routed)
    assert code == 0, output
    for name in ("reserved tracks", "clock trunk layers", "padding"):
        assert verdict(output, name) == "PASS", output
    assert "3 trunk (1 feeding only clock gates) and 2 leaf" in output
    assert "4 padded instances" in output
    text = report.read_text()
    assert text.startswith("Acceptance report\n")
    assert "**FAIL**" not in text


def test_signal_wire_in_reserved_stripe(tmp_path, routed):
    bad = edit(routed, "NEW M7 ( 7008 7488 ) ( 7008 7680 ) VIA67\n      NEW M6 ( 7008 7680 )",
               "NEW M7 ( 7008 7488 ) ( 7008 7680 ) ( 5008 7680 ) VIA67\n      NEW M6 ( 5008 7680 )")
    code, output, report = acceptance(tmp_path, bad)
    assert code != 0
    assert verdict(output, "reserved tracks") == "FAIL"
    assert "n_1: signal wire on M7" in output
    assert verdict(output, "padding") == "PASS"
    assert "**FAIL**" in report.read_text()


def test_supply_strap_in_reserved_stripe(tmp_path, routed):
    bad = edit(routed, "NEW M6 544 + SHAPE STRIPE ( 1080 10800 ) ( 19400 10800 )",
               "NEW M6 544 + SHAPE STRIPE ( 1080 5120 ) ( 19400 5120 )")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert verdict(output, "reserved tracks") == "FAIL"
    assert "1 supply wire" in output


def test_stripe_missing_from_blockages(tmp_path, routed):
    bad = edit(routed, "    - LAYER M7 RECT ( 14080 0 ) ( 16640 20480 ) ;\n", "")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert verdict(output, "reserved tracks") == "FAIL"
    assert "M7: a whole period above the last stripe" in output


def test_stripe_of_wrong_width(tmp_path, routed):
    bad = edit(routed, "- LAYER M6 RECT ( 0 14080 ) ( 20480 16640 )", "- LAYER M6 RECT ( 0 14080 ) ( 20480 16576 )")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert "M6: stripe widths" in output


def wider_die(routed):
    # two tracks more of die on each axis, stripes to its edges: 80 of 322 tracks reserved, 24.8%
    wide = edit(routed, "DIEAREA ( 0 0 ) ( 20480 20480 )", "DIEAREA ( 0 0 ) ( 20608 20608 )")
    for low, high in ((3840, 6400), (14080, 16640)):
        wide = edit(wide, f"- LAYER M6 RECT ( 0 {low} ) ( 20480 {high} )", f"- LAYER M6 RECT ( 0 {low} ) ( 20608 {high} )")
        wide = edit(wide, f"- LAYER M7 RECT ( {low} 0 ) ( {high} 20480 )", f"- LAYER M7 RECT ( {low} 0 ) ( {high} 20608 )")
    return wide


def test_stripes_short_of_the_share(tmp_path, routed):
    wide = wider_die(routed)
    code, output, report = acceptance(tmp_path, wide)
    assert code != 0
    assert verdict(output, "reserved tracks") == "FAIL"
    assert "M7: the stripes reserve 80 of the 322 tracks over the die, 24.84%, below 25%" in output
    assert "M6: the stripes reserve 80 of the 322 tracks over the die" in output
    assert "**FAIL**" in report.read_text()


def test_known_share_miss_is_listed(tmp_path, routed):
    wide = wider_die(routed)
    code, output, report = acceptance(tmp_path, wide, "--known-share-miss", "as released")
    assert code == 0, output
    assert "PASS, LISTED MISS reserved tracks:" in output
    assert "listed miss: M7: the stripes reserve 80 of the 322 tracks over the die, 24.84%, below 25% (as released)" in output
    assert "Listed misses, not counted as failures:" in report.read_text()


def test_wider_stripes_on_one_layer(tmp_path, routed):
    wider = edit(routed, "- LAYER M6 RECT ( 0 3840 ) ( 20480 6400 )", "- LAYER M6 RECT ( 0 3776 ) ( 20480 6464 )")
    wider = edit(wider, "- LAYER M6 RECT ( 0 14080 ) ( 20480 16640 )", "- LAYER M6 RECT ( 0 14016 ) ( 20480 16704 )")
    code, output, _ = acceptance(tmp_path, wider)
    assert code != 0
    assert "M6: stripes cover [42] tracks each, planned 40" in output
    code, output, _ = acceptance(tmp_path, wider, "--layer-tracks", "M6=42")
    assert code == 0, output
    assert verdict(output, "reserved tracks") == "PASS"


def test_clock_trunk_on_m7(tmp_path, routed):
    bad = edit(routed, "      NEW M6 ( 8148 10000 ) VIA56\n",
               "      NEW M6 ( 8148 10000 ) VIA67\n      NEW M7 ( 8148 10000 ) ( 8148 12000 )\n"
               "      NEW M6 ( 8148 10000 ) VIA56\n")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert verdict(output, "clock trunk layers") == "FAIL"
    assert "clknet_0: wire on M7" in output
    assert verdict(output, "reserved tracks") == "PASS"


def test_clock_trunk_stub_far_from_pins(tmp_path, routed):
    bad = edit(routed, "      NEW M3 ( 8148 7152 ) VIA23\n", "      NEW M3 ( 8148 7152 ) ( 8148 9000 )\n"
               "      NEW M3 ( 8148 7152 ) VIA23\n")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert verdict(output, "clock trunk layers") == "FAIL"
    assert re.search(r"clknet_0: wire on M3 .* um from the nearest pin", output)


def test_leaf_net_may_use_low_layers(tmp_path, routed):
    # clknet_1 ends on flop clock pins only, so its long M2 run is allowed
    code, output, _ = acceptance(tmp_path, routed)
    assert "NEW M2 ( 8400 7420 ) ( 2250 7420 )" in routed
    assert verdict(output, "clock trunk layers") == "PASS"


def test_net_into_clock_gate_is_a_trunk(tmp_path):
    # clknet_2 feeds u_icg alone, whose output drives clkbuf_3, and it runs on M5
    code, output, report = acceptance(tmp_path, (CASES / "cqm_gated.def").read_text())
    assert code == 0, output
    assert verdict(output, "clock trunk layers") == "PASS"
    assert "6 clock nets, 4 trunk (1 feeding only clock gates) and 2 leaf" in output
    assert "feeds only clock gates" in report.read_text()


def test_net_into_clock_gate_on_m3(tmp_path):
    code, output, _ = acceptance(tmp_path, (CASES / "cqm_gated_m3.def").read_text())
    assert code != 0
    assert verdict(output, "clock trunk layers") == "FAIL"
    assert re.search(r"clknet_2: wire on M3 .* um from the nearest pin", output)
    assert verdict(output, "reserved tracks") == "PASS"
    assert verdict(output, "padding") == "PASS"


def test_padded_cells_abutting(tmp_path, routed):
    bad = edit(routed, "- ff_1 SDFHx1_ASAP7_75t_L + PLACED ( 3564 7290 ) FS", "- ff_1 SDFHx1_ASAP7_75t_L + PLACED ( 3510 7290 ) FS")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert verdict(output, "padding") == "FAIL"
    assert "ff_1: west gap 0.000 um to ff_0" in output


def test_five_pin_cell_next_to_tap(tmp_path, routed):
    bad = edit(routed, "- u_inv INVx1_ASAP7_75t_L + PLACED ( 5508 7290 ) FS", "- u_inv INVx1_ASAP7_75t_L + PLACED ( 5454 7290 ) FS")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert "u_and: east gap 0.000 um to u_inv" in output


def spares(text):
    # ff_1 and u_and renamed as a spare group's flop and AO22
    text = re.sub(r"\bff_1\b", "spare_g00_flop_0", text)
    return re.sub(r"\bu_and\b", "spare_g00_ao22_0", text)


def test_spare_cells_are_padded_by_master(tmp_path, routed):
    code, output, _ = acceptance(tmp_path, spares(routed))
    assert code == 0, output
    assert "4 padded instances (3 scan flops, 1 others" in output


def test_spare_cells_abutting_fail_padding(tmp_path, routed):
    bad = edit(spares(routed), "- spare_g00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3564 7290 ) FS",
               "- spare_g00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3510 7290 ) FS")
    bad = edit(bad, "- u_inv INVx1_ASAP7_75t_L + PLACED ( 5508 7290 ) FS", "- u_inv INVx1_ASAP7_75t_L + PLACED ( 5454 7290 ) FS")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert verdict(output, "padding") == "FAIL"
    assert "spare_g00_flop_0: west gap 0.000 um to ff_0" in output
    assert "spare_g00_ao22_0: east gap 0.000 um to u_inv" in output


def test_filler_is_no_neighbour(tmp_path, routed):
    assert "- fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 9450 7560 ) N" in routed
    code, output, _ = acceptance(tmp_path, routed)
    assert verdict(output, "padding") == "PASS"


def test_unrouted_design_fails(tmp_path, routed):
    nets = routed[routed.index("NETS 8 ;"):]
    unrouted = re.sub(r"\s*\+ ROUTED[^;]*;", " ;", nets)
    code, output, _ = acceptance(tmp_path, routed.replace(nets, unrouted))
    assert code != 0
    assert verdict(output, "reserved tracks") == "FAIL"
    assert verdict(output, "clock trunk layers") == "FAIL"
    assert "not a routed database" in output


def test_missing_special_nets_fail(tmp_path, routed):
    start = routed.index("SPECIALNETS 2 ;")
    end = routed.index("END SPECIALNETS\n") + len("END SPECIALNETS\n")
    code, output, _ = acceptance(tmp_path, routed[:start] + routed[end:])
    assert code != 0
    assert "no SPECIALNETS section" in output


def test_cut_short_def_fails(tmp_path, routed):
    code, output, _ = acceptance(tmp_path, routed[:routed.index("NETS 8 ;")])
    assert code != 0
    assert "FAIL" in output and "PASS" not in output


def test_unread_def_statement_fails(tmp_path, routed):
    bad = edit(routed, "UNITS DISTANCE MICRONS 1000 ;\n", "UNITS DISTANCE MICRONS 1000 ;\nREGIONGRID 2 ;\n")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert "DEF statement REGIONGRID is not read" in output
    assert "PASS" not in output


def test_subnet_wiring_is_not_skipped(tmp_path, routed):
    bad = edit(routed, "- clknet_1 ( clkbuf_1 Y ) ( ff_0 CLK ) ( ff_1 CLK ) + USE CLOCK\n",
               "- clknet_1 ( clkbuf_1 Y ) ( ff_0 CLK ) ( ff_1 CLK ) + USE CLOCK\n"
               "      + SUBNET part ( ff_0 CLK ) ( ff_1 CLK ) ROUTED M7 ( 5000 7420 ) ( 5000 9000 )\n")
    code, output, _ = acceptance(tmp_path, bad)
    assert code != 0
    assert verdict(output, "reserved tracks") == "FAIL"
    assert "net option SUBNET is not read" in output


def test_unread_lef_geometry_fails(tmp_path, routed):
    cells = LEFS[1].read_text()
    start = cells.index("MACRO BUFx4_ASAP7_75t_L\n")
    anchor = cells.index("        RECT 0.018 0.126 0.073 0.144 ;\n", start)
    cells = cells[:anchor] + "        VIA 0.045 0.135 VIA12 ;\n" + cells[anchor:]
    (tmp_path / "cells.lef").write_text(cells)
    layout = tmp_path / "cqm.def"
    layout.write_text(routed)
    code, output = run("acceptance_report.py", "--def", layout, "--lef", LEFS[0], tmp_path / "cells.lef", LEFS[2])
    assert code != 0
    assert "macro BUFx4_ASAP7_75t_L pin A: LEF statement VIA is not read" in output
    assert "PASS" not in output


def test_missing_def_fails(tmp_path):
    code, output = run("acceptance_report.py", "--def", tmp_path / "none.def", "--lef", *LEFS)
    assert code != 0
    assert "not found" in output
    assert "PASS" not in output


# threshold-voltage share

def vt_share(tmp_path, text):
    layout = tmp_path / "cqm.def"
    layout.write_text(text)
    return run("vt_share.py", "--def", layout, "--lef", *LEFS, "--out", tmp_path / "vt_share.rst")


def test_vt_share_good_case_passes(tmp_path):
    code, output = vt_share(tmp_path, (CASES / "cqm_placed.def").read_text())
    assert code == 0, output
    assert "1 SLVT of 6 standard-cell instances, 16.67%" in output
    assert "LVT 5, RVT 0" in output


def test_too_many_slvt_cells(tmp_path):
    text = (CASES / "cqm_placed.def").read_text()
    for master in ("INVx1", "NAND2xp5", "DFFHQNx1"):
        text = edit(text, f"{master}_ASAP7_75t_L ", f"{master}_ASAP7_75t_SL ")
    code, output = vt_share(tmp_path, text)
    assert code != 0
    assert verdict(output, "vt share") == "FAIL"
    assert "4 SLVT of 6" in output


def test_unknown_master_fails_vt_share(tmp_path):
    text = edit((CASES / "cqm_placed.def").read_text(), "INVx1_ASAP7_75t_L ", "INVx1_ASAP7_75t_X ")
    code, output = vt_share(tmp_path, text)
    assert code != 0
    assert "not measured" in output


# utilization

def utilization(tmp_path, text):
    layout = tmp_path / "cqm.def"
    layout.write_text(text)
    return run("utilization.py", "--def", layout, "--lef", *LEFS, "--out", tmp_path / "utilization.rst")


def test_utilization_good_case_passes(tmp_path):
    code, output = utilization(tmp_path, (CASES / "cqm_placed.def").read_text())
    assert code == 0, output
    assert "52.11%" in output


def test_utilization_too_high(tmp_path):
    text = edit((CASES / "cqm_placed.def").read_text(), "END COMPONENTS",
                "    - ff_2 SDFHx1_ASAP7_75t_L + PLACED ( 2592 1350 ) FS ;\nEND COMPONENTS")
    code, output = utilization(tmp_path, text)
    assert code != 0
    assert verdict(output, "utilization") == "FAIL"
    assert "71.13%" in output


def test_utilization_without_rows_fails(tmp_path):
    text = "\n".join(line for line in (CASES / "cqm_placed.def").read_text().splitlines() if not line.startswith("ROW"))
    code, output = utilization(tmp_path, text + "\n")
    assert code != 0
    assert "not measured" in output


# clock skew

def clock_libs(corner):
    return [LIB / f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz", LIB / f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"]


def clock_skew(tmp_path, text, parasitics=None):
    layout = tmp_path / "cqm.def"
    layout.write_text(text)
    extra = []
    if parasitics is not None:
        (tmp_path / "cqm.spef").write_text(parasitics)
        extra = ["--spef", tmp_path / "cqm.spef"]
    return run("clock_skew.py", "--def", layout, "--lef", *LEFS, "--slow-lib", *clock_libs("SS"),
               "--fast-lib", *clock_libs("FF"), "--sdc", CASES / "clock.sdc", "--rc", PLATFORM / "setRC.tcl",
               "--work", tmp_path / "skew", "--out", tmp_path / "skew.rst", *extra, timeout=600)


def test_clock_skew_good_case_passes(tmp_path):
    code, output = clock_skew(tmp_path, (CASES / "cqm_clock.def").read_text())
    assert code == 0, output
    assert re.search(r"slow: skew \d+\.\d ps over 2 clock pins", output)
    assert "worst pairs at fast" in output


def test_clock_skew_buffer_chain(tmp_path):
    # ten buffers in front of one flop
    text = (CASES / "cqm_clock.def").read_text()
    chain = 10
    components = "".join(f"    - chain_{index} BUFx2_ASAP7_75t_L + PLACED ( {6480 + 378 * index} 1350 ) FS ;\n"
                         for index in range(chain))
    nets = "".join(f"    - chain_net_{index} ( chain_{index} Y ) ( {f'chain_{index + 1} A' if index + 1 < chain else 'ff_1 CLK'} ) + USE CLOCK ;\n"
                   for index in range(chain))
    text = edit(text, "COMPONENTS 3 ;", f"COMPONENTS {3 + chain} ;")
    text = edit(text, "END COMPONENTS", components + "END COMPONENTS")
    text = edit(text, "( ff_1 CLK ) + USE CLOCK ;", "( chain_0 A ) + USE CLOCK ;")
    text = edit(text, "NETS 2 ;", f"NETS {2 + chain} ;")
    text = edit(text, "END NETS", nets + "END NETS")
    code, output = clock_skew(tmp_path, text)
    assert code != 0, output
    assert verdict(output, "clock skew") == "FAIL"
    assert "ff_1/CLK" in output
    assert "**FAIL**" in (tmp_path / "skew.rst").read_text()


def test_clock_skew_from_spef(tmp_path):
    code, output = clock_skew(tmp_path, (CASES / "cqm_clock.def").read_text(), (CASES / "cqm_clock.spef").read_text())
    assert code == 0, output
    assert "(spef " in output


def test_clock_skew_from_spef_with_a_slow_branch(tmp_path):
    parasitics = edit((CASES / "cqm_clock.spef").read_text(), "4 clknet_0:2 ff_1:CLK 10", "4 clknet_0:2 ff_1:CLK 400000")
    code, output = clock_skew(tmp_path, (CASES / "cqm_clock.def").read_text(), parasitics)
    assert code != 0
    assert verdict(output, "clock skew") == "FAIL"
    assert re.search(r"slow: skew \d+\.\d ps .*\(spef ", output)


def test_clock_skew_without_clock_fails(tmp_path):
    text = edit((CASES / "cqm_clock.def").read_text(), "- core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK ;",
                "- core_clk ( PIN core_clk ) + USE CLOCK ;")
    code, output = clock_skew(tmp_path, text)
    assert code != 0
    assert verdict(output, "clock skew") == "FAIL"


def test_clock_skew_missing_def_fails(tmp_path):
    code, output = run("clock_skew.py", "--def", tmp_path / "none.def", "--lef", *LEFS, "--slow-lib", *clock_libs("SS"),
                       "--fast-lib", *clock_libs("FF"), "--sdc", CASES / "clock.sdc", "--rc", PLATFORM / "setRC.tcl",
                       "--work", tmp_path / "skew")
    assert code != 0
    assert "not measured" in output


# port cells

PORT_CASES = REPOSITORY / "tests" / "cases" / "port_cells"


def test_port_cells_good_case_passes(tmp_path):
    status, output = run("port_cells.py", "--def", PORT_CASES / "good.def", "--lef", *LEFS, "--limit", 5,
                         "--unread", "unused", "--out", tmp_path / "ports.rst")
    assert status == 0 and verdict(output, "port cells") == "PASS", output


def test_port_cells_unread_input_must_be_listed(tmp_path):
    status, output = run("port_cells.py", "--def", PORT_CASES / "good.def", "--lef", *LEFS, "--limit", 5,
                         "--out", tmp_path / "ports.rst")
    assert status == 1 and "unused" in (tmp_path / "ports.rst").read_text(), output


def test_port_cells_bad_case_fails_each_port(tmp_path):
    status, output = run("port_cells.py", "--def", PORT_CASES / "bad.def", "--lef", *LEFS, "--limit", 5,
                         "--out", tmp_path / "ports.rst")
    report = (tmp_path / "ports.rst").read_text()
    assert status == 1 and verdict(output, "port cells") == "FAIL", output
    for row in ("FAIL far", "FAIL 2 cells", "FAIL driver"):
        assert row in report, report


# a short strap between two pins of one clock net is pin access; a longer one is a trunk wire

def test_strap_between_close_pins_is_pin_access():
    sys.path.insert(0, str(SCRIPTS))
    from acceptance_report import within_pins
    pins = [("M1", 0, 0, 20, 200), ("M1", 620, 0, 640, 200)]
    assert within_pins((10, 90, 630, 108), pins, 500)
    assert not within_pins((10, 90, 1830, 108), pins + [("M1", 1820, 0, 1840, 200)], 500)
    assert not within_pins((10, 90, 1100, 108), pins[:1], 500)


# clknet_3 joins the output of clkbuf_3 to the input of clkbuf_1 in the next sites with an M2 strap

STRAP = """    - clknet_3 ( clkbuf_3 Y ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M2 ( 7533 7152 ) ( 8127 * )
      NEW M1 ( 8127 7152 ) VIA12
      NEW M1 ( 7533 7152 ) VIA12 ;
"""

OVER_PINS = """    - clknet_3 ( clkbuf_3 Y ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M1 ( 7533 7152 ) VIA12
      NEW M2 ( 7533 7152 ) VIA23
      NEW M3 ( 7533 7152 ) VIA34
      NEW M4 ( 7533 7152 ) VIA45
      NEW M5 ( 7533 7152 ) ( 7533 9500 ) VIA56
      NEW M6 ( 7533 9500 ) ( 8127 9500 ) VIA56
      NEW M5 ( 8127 9500 ) ( 8127 7152 ) VIA45
      NEW M4 ( 8127 7152 ) VIA34
      NEW M3 ( 8127 7152 ) VIA23
      NEW M2 ( 8127 7152 ) VIA12 ;
"""


@pytest.fixture
def strapped():
    text = (CASES / "cqm_strap.def").read_text()
    assert STRAP in text
    return text


def test_strap_between_pins_passes_point_by_point(tmp_path, strapped):
    code, output, report = acceptance(tmp_path, strapped)
    assert code == 0, output
    assert verdict(output, "clock trunk layers") == "PASS"
    assert "6 clock nets, 4 trunk" in output
    assert "(point-by-point reading, 44 pin access shapes within 0.500 um, 1 of them between pins)" in output
    assert "The pin access reading is point-by-point" in report.read_text()


def test_strap_between_pins_fails_single_pin(tmp_path, strapped):
    code, output, report = acceptance(tmp_path, strapped, "--trunk-access", "single-pin")
    assert code != 0
    assert verdict(output, "clock trunk layers") == "FAIL"
    assert "1 trunk shapes off M5 and M6 beyond pin access (single-pin reading" in output
    assert ("clknet_3: wire on M2 at (7.524, 7.143) to (8.136, 7.161), 0.594 um from the nearest single pin, "
            "a strap between pins") in output
    assert verdict(output, "reserved tracks") == "PASS"
    assert verdict(output, "padding") == "PASS"
    text = report.read_text()
    assert "The pin access reading is single-pin" in text
    assert "**FAIL**" in text


def test_pads_over_one_pin_pass_single_pin(tmp_path, strapped):
    code, output, _ = acceptance(tmp_path, edit(strapped, STRAP, OVER_PINS), "--trunk-access", "single-pin")
    assert code == 0, output
    assert verdict(output, "clock trunk layers") == "PASS"
    assert "0 trunk shapes off M5 and M6 beyond pin access (single-pin reading" in output
    assert "0 shapes between pins failed" in output


def test_unknown_trunk_access_reading_fails(tmp_path, strapped):
    code, output, _ = acceptance(tmp_path, strapped, "--trunk-access", "nearest")
    assert code != 0
    assert "invalid choice" in output


# DRC windows: a window is placed by its wires, and a changed window that no draw reached fails

DIE = ("--die", "170.208", "106.380", "--grid", "18", "11")


def window_gds(path, boxes):
    """A window file as the deck cuts it: boxes as (layer, x1, y1, x2, y2) in um."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("window")
    for layer, x1, y1, x2, y2 in boxes:
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(str(path))


def drc_folder(tmp_path, name, windows):
    folder = tmp_path / name / "drc"
    folder.mkdir(parents=True)
    for number, boxes in enumerate(windows):
        window_gds(folder / f"window{number}.gds", boxes)
    return folder


# column 2 row 1 spans x 18.912 to 28.368 um and y 9.671 to 19.342 um; its layer 1 shapes lie
# to one side, as beside a macro, so that their middle falls in column 3
BESIDE_MACRO = [(20, 18.0, 10.0, 20.0, 10.1), (30, 27.0, 18.0, 29.0, 18.1), (1, 26.0, 10.0, 36.0, 19.0)]


def changes_file(tmp_path, *cells):
    path = tmp_path / "changes.txt"
    lines = ["kind name x1 y1 x2 y2"] + [f"cell {name} {x1} {y1} {x2} {y2}" for name, x1, y1, x2, y2 in cells]
    path.write_text("\n".join(lines) + "\n")
    return path


def test_drc_windows_places_by_wires(tmp_path):
    folder = drc_folder(tmp_path, "run", [BESIDE_MACRO])
    changes = changes_file(tmp_path, ("u1", 20.0, 12.0, 20.5, 12.3))
    status, output = run("drc_windows.py", folder, *DIE, "--changes", changes, "--out", tmp_path / "tally.txt")
    assert status == 0, output
    assert "at 2,1 by its wires, 3,1 by layer 1" in output
    assert "reached: 1, not reached: 0" in output


def test_drc_windows_unreached_change_fails(tmp_path):
    folder = drc_folder(tmp_path, "run", [BESIDE_MACRO])
    changes = changes_file(tmp_path, ("u1", 30.0, 12.0, 30.5, 12.3))
    status, output = run("drc_windows.py", folder, *DIE, "--changes", changes, "--out", tmp_path / "tally.txt")
    assert status == 1, output
    assert "reached: 0, not reached: 1" in output


def test_drc_windows_without_wires_fails(tmp_path):
    folder = drc_folder(tmp_path, "run", [[(1, 20.0, 10.0, 21.0, 11.0)]])
    status, output = run("drc_windows.py", folder, *DIE, "--out", tmp_path / "tally.txt")
    assert status != 0 and "has no wire" in output, output


def test_drc_windows_two_in_one_cell_fails(tmp_path):
    folder = drc_folder(tmp_path, "run", [BESIDE_MACRO, BESIDE_MACRO])
    status, output = run("drc_windows.py", folder, *DIE, "--out", tmp_path / "tally.txt")
    assert status != 0 and "two windows in one cell" in output, output


# DRC seed tally: each full run is held to its probe's windows, the default draw by name

# column 3 row 1, as BESIDE_MACRO shifted by one window
OTHER_WINDOW = [(20, 27.5, 10.0, 29.5, 10.1), (30, 36.5, 18.0, 38.5, 18.1)]


def seed_run(tmp_path, name, windows, status="pass"):
    folder = drc_folder(tmp_path, name, windows)
    (folder.parent / "report.json").write_text(
        '{"checks": {"drc": {"status": "%s", "items": [{"name": "deck", "status": "%s"}]}}}' % (status, status))
    return folder


def tally(tmp_path, *runs):
    listing = tmp_path / "draws.txt"
    listing.write_text("seed default: 2,1\nseed 5: 3,1\n")
    return run("drc_seed_search.py", "judged", *DIE, "--windows", 1, "--listing", listing,
               "--targets", "2,1", "3,1", "4,1", "--out", tmp_path / "judged.txt", *runs)


def test_drc_tally_default_draw_by_name(tmp_path):
    default = seed_run(tmp_path, "whole", [BESIDE_MACRO])
    five = seed_run(tmp_path, "drc-seed-5", [OTHER_WINDOW])
    status, output = tally(tmp_path, f"default={default}", five)
    assert status == 0, output
    assert "seed default: drc pass" in output and "same as probe" in output
    assert "targets judged by these runs: 2 of 3" in output
    assert "drawn by no searched seed: 4,1" in output


def test_drc_tally_unnamed_run_fails(tmp_path):
    default = seed_run(tmp_path, "whole", [BESIDE_MACRO])
    status, output = tally(tmp_path, default)
    assert status != 0 and "no seed in the name" in output, output


def test_drc_tally_run_unlike_its_probe_fails(tmp_path):
    five = seed_run(tmp_path, "drc-seed-5", [BESIDE_MACRO])
    status, output = tally(tmp_path, five)
    assert status == 1 and "seed 5: windows differ from its probe" in output, output


def test_drc_tally_failed_run_fails(tmp_path):
    default = seed_run(tmp_path, "whole", [BESIDE_MACRO], status="fail")
    status, output = tally(tmp_path, f"default={default}")
    assert status == 1 and "seed default: drc fail" in output, output
