import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "spare_check.py"
CASES = REPOSITORY / "tests" / "cases" / "spares"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [LEF / "asap7_tech_1x_201209.lef"] + [LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
    + [LEF / "fakeregfile_128x64.lef"]
SECTIONS = ("spare counts", "cell reach", "register reach", "spare wiring", "scan enable", "group listing")


@pytest.fixture
def good():
    return (CASES / "good.def").read_text()


@pytest.fixture
def groups():
    return (CASES / "good_groups.txt").read_text()


def edit(text, old, new):
    assert old in text, f"{old!r} is not in the case"
    return text.replace(old, new, 1)


def check(tmp_path, layout, listing=None, *options):
    layout_path = tmp_path / "cqm.def"
    layout_path.write_text(layout)
    arguments = ["--def", layout_path, "--lef", *LEFS, "--out", tmp_path / "spares.rst", *options]
    if listing is not None:
        listing_path = tmp_path / "spare_groups.txt"
        listing_path.write_text(listing)
        arguments += ["--listing", listing_path]
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                            timeout=120, cwd=REPOSITORY)
    output = result.stdout + result.stderr
    report = tmp_path / "spares.rst"
    return result.returncode, output, report.read_text() if report.exists() else ""


def failing(output):
    """Sections named in the verdict line, or None where the layout was not measured."""
    found = re.search(r"^(PASS|FAIL) spare check: .*?(?:; failing: (.*))? \(\S+\)$", output, re.MULTILINE)
    if found is None:
        return None
    return set(found.group(2).split(", ")) if found.group(2) else set()


def test_good_case_passes(tmp_path, good, groups):
    code, output, report = check(tmp_path, good, groups)
    assert code == 0, output
    assert output.startswith("PASS spare check: 3 groups, 18 spares, farthest cell 15.90 um from a group")
    assert failing(output) == set()
    assert report.startswith("Spare cells\n===========\n")
    assert "**FAIL**" not in report
    assert re.search(r"^core_clk +3 +4 +14\.87 +u_reset_sync\.first_stage", report, re.MULTILINE)
    assert re.search(r"^cfg_clk +1 +2 +2\.73 +ff_cfg", report, re.MULTILINE)
    assert "11 of 11 SE pins on scan_en" in report


def test_good_case_passes_without_listing(tmp_path, good):
    code, output, report = check(tmp_path, good)
    assert code == 0, output
    assert "not compared with a listing" in report


def test_macro_filler_tap_and_decap_are_not_measured(tmp_path, good, groups):
    # the macro, tap, filler and decap of the good case all lie beyond the limit
    code, output, _ = check(tmp_path, good, groups, "--limit", "16")
    assert code == 0, output
    code, output, report = check(tmp_path, good, groups, "--limit", "15.5")
    assert code == 1
    assert failing(output) == {"cell reach"}
    assert "1 cells are more than 15.5 um from every spare group" in report


def test_logic_input_off_the_tie_net(tmp_path, good, groups):
    bad = edit(good, "( spare_g00_tie L ) ( spare_g00_inv_0 A )", "( spare_g00_tie L )")
    bad = edit(bad, "( u_nor Y ) ( ff_core D )", "( u_nor Y ) ( spare_g00_inv_0 A ) ( ff_core D )")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"spare wiring"}
    assert re.search(r"spare_g00 +spare_g00_inv_0 +A +on n_nor, not on spare_g00_tie_lo", report)


def test_unconnected_logic_input(tmp_path, good, groups):
    bad = edit(good, "( spare_g02_ao22_0 B2 )", "")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"spare wiring"}
    assert re.search(r"spare_g02_ao22_0 +B2 +on no net, not on spare_g02_tie_lo", report)


def test_logic_output_with_a_load(tmp_path, good, groups):
    bad = edit(good, "( u_gate.u_icg ENA ) ( u_far A )", "( u_gate.u_icg ENA )")
    bad = edit(bad, "    - spare_g00_open ( spare_g00_nand2_0 Y ) + USE SIGNAL ;",
               "    - spare_g00_open ( spare_g00_nand2_0 Y ) ( u_far A ) + USE SIGNAL ;")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"spare wiring"}
    assert re.search(r"spare_g00_nand2_0 +Y +on spare_g00_open, which also reaches u_far A", report)


def test_se_pin_off_scan_en(tmp_path, good, groups):
    bad = edit(good, "( ff_gated SE ) ", "")
    bad = edit(bad, "( u_nor Y ) ( ff_core D )", "( u_nor Y ) ( ff_gated SE ) ( ff_core D )")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"scan enable"}
    assert "10 of 11 SE pins on scan_en" in report
    assert re.search(r"ff_gated +SDFHx1_ASAP7_75t_L +n_nor: net n_nor is driven by u_nor", report)


def test_se_pin_on_inverted_scan_en(tmp_path, good, groups):
    bad = edit(good, "( rebuffer_1 Y ) ( spare_g02_flop_0 SE ) ( spare_g02_flop_1 SE )", "( rebuffer_1 Y )")
    bad = edit(bad, "( rebuffer_0 Y ) ( rebuffer_1 A )",
               "( rebuffer_0 Y ) ( rebuffer_1 A ) ( spare_g02_flop_0 SE ) ( spare_g02_flop_1 SE )")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"scan enable"}
    assert "9 of 11 SE pins on scan_en" in report
    assert "1 inverters from scan_en, so the pin sees it inverted" in report


def test_cell_far_from_every_group(tmp_path, good, groups):
    bad = edit(good, "- u_far INVx1_ASAP7_75t_L + PLACED ( 36000 16000 )", "- u_far INVx1_ASAP7_75t_L + PLACED ( 39000 20000 )")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"cell reach"}
    assert "the farthest u_far at 21.92 um from spare_g02 (at most 20 um), 1 over the limit" in report
    code, output, _ = check(tmp_path, bad, groups, "--limit", "22")
    assert code == 0, output


def test_spare_flop_on_a_gated_clock(tmp_path, good, groups):
    bad = edit(good, "( spare_g00_flop_1 CLK )\n", "\n")
    bad = edit(bad, "( ff_gated CLK )", "( ff_gated CLK ) ( spare_g00_flop_1 CLK )")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"spare wiring"}
    assert re.search(r"spare_g00_flop_1 +CLK +clock gated by u_gate\.u_icg", report)
    # a gated spare flop serves no domain
    assert re.search(r"^core_clk +3 +3 ", report, re.MULTILINE)


def test_cfg_group_flop_on_core_clk(tmp_path, good, groups):
    bad = edit(good, "( ff_cfg CLK ) ( spare_g01_flop_0 CLK ) ( spare_g01_flop_1 CLK )", "( ff_cfg CLK )")
    bad = edit(bad, "( spare_g02_flop_1 CLK )",
               "( spare_g02_flop_1 CLK ) ( spare_g01_flop_0 CLK ) ( spare_g01_flop_1 CLK )")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"spare wiring", "register reach"}
    assert re.search(r"spare_g01_flop_0 +CLK +on core_clk, the listing gives cfg_clk", report)
    assert "domain cfg_clk has 1 registers and no spare flop" in report
    # without the listing the group's clock is free, but the domain still has no spare flop
    code, output, report = check(tmp_path, bad)
    assert failing(output) == {"register reach"}


def test_unstitched_spare_flop(tmp_path, good, groups):
    bad = edit(good, "( ff_cfg QN ) ( spare_g02_flop_0 SI )", "( ff_cfg QN )")
    bad = edit(bad, "( spare_g02_flop_1 QN ) ( scan_out0_buffer A )", "( spare_g02_flop_1 QN )")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert failing(output) == {"spare wiring"}
    assert re.search(r"spare_g02_flop_0 +SI +no net has no driver, so the flop is not stitched", report)
    assert re.search(r"spare_g02_flop_1 +QN +net spare_g02_flop_1_scan_qn has no load", report)


def test_spare_flop_data_off_the_tie_net(tmp_path, good, groups):
    bad = edit(good, "( spare_g01_flop_1 D )", "")
    bad = edit(bad, "( u_and Y ) ( ff_cfg D )", "( u_and Y ) ( ff_cfg D ) ( spare_g01_flop_1 D )")
    code, output, report = check(tmp_path, bad, groups)
    assert failing(output) == {"spare wiring"}
    assert re.search(r"spare_g01_flop_1 +D +on n_and, not on spare_g01_tie_lo", report)


def test_tie_net_with_a_second_driver(tmp_path, good, groups):
    bad = edit(good, "( spare_g02_tie L )", "( spare_g02_tie L ) ( u_tiehi H )")
    bad = edit(bad, "( u_tiehi H ) ( u_reset_sync.first_stage D )", "( u_reset_sync.first_stage D )")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert "spare wiring" in failing(output)
    assert "spare_g02_tie_lo is driven by ['spare_g02_tie', 'u_tiehi'], not by spare_g02_tie alone" in report


def test_no_spares_at_all(tmp_path):
    code, output, report = check(tmp_path, (CASES / "no_spares.def").read_text())
    assert code == 1
    assert output.startswith("FAIL spare check: 0 groups, 0 spares, no spare group to measure the cells against; "
                             "failing: spare counts, cell reach, register reach, spare wiring, group listing")
    assert "the DEF holds no instance named spare_g*" in report
    assert "domain core_clk has 3 registers and no spare flop" in report
    assert "domain cfg_clk has 1 registers and no spare flop" in report
    assert "5 of 5 SE pins on scan_en" in report


def test_spares_under_other_names_are_no_spares(tmp_path, good):
    code, output, report = check(tmp_path, good.replace("spare_g", "extra_g"))
    assert code == 1
    assert failing(output) == {"spare counts", "cell reach", "register reach", "spare wiring", "group listing"}
    # the renamed flops are registers like any other
    assert "domain core_clk has 7 registers and no spare flop" in report
    assert "domain cfg_clk has 3 registers and no spare flop" in report


def test_unparsed_spare_name(tmp_path, good, groups):
    bad = edit(good, "spare_g02_ao22_0 AO22x1_ASAP7_75t_SL", "spare_g02_ao22 AO22x1_ASAP7_75t_SL")
    bad = bad.replace("( spare_g02_ao22_0 ", "( spare_g02_ao22 ")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert "spare counts" in failing(output)
    assert "spare_g02_ao22: name is not spare_gNN_tie or spare_gNN_<kind>_<k>" in report


def test_kind_unlike_its_master(tmp_path, good, groups):
    bad = edit(good, "spare_g00_inv_0 INVx1_ASAP7_75t_L", "spare_g00_inv_0 BUFx2_ASAP7_75t_L")
    code, output, report = check(tmp_path, bad, groups)
    assert failing(output) == {"spare counts"}
    assert "spare_g00_inv_0: a inv spare is BUFx2_ASAP7_75t_L, not INVx*" in report


def test_listing_unlike_the_layout(tmp_path, good, groups):
    bad = edit(groups, "spare_g02 slvt SL core_clk 31.82 5.27 6", "spare_g02 slvt L core_clk 31.82 5.27 7")
    bad += "spare_g03 grid L core_clk 40.00 30.00 6 column_1_row_1\n"
    code, output, report = check(tmp_path, good, bad)
    assert code == 1
    assert failing(output) == {"group listing"}
    assert "spare_g02: logic is SL, listed L" in report
    assert "spare_g02: 6 cells, listed 7" in report
    assert "spare_g03: not in the DEF" in report


def test_spare_flop_of_another_flavour(tmp_path, good, groups):
    bad = edit(good, "spare_g01_flop_0 SDFHx1_ASAP7_75t_L", "spare_g01_flop_0 SDFHx1_ASAP7_75t_SL")
    code, output, report = check(tmp_path, bad, groups)
    assert failing(output) == {"group listing"}
    assert "spare_g01: flops are L/SL, not L" in report


def test_register_far_from_spare_flops(tmp_path, good, groups):
    code, output, report = check(tmp_path, good, groups, "--flop-limit", "14")
    assert code == 1
    assert failing(output) == {"register reach"}
    assert "domain core_clk: u_reset_sync.first_stage is 14.87 um from the nearest spare flop, over 14 um" in report


def test_register_with_untraced_clock(tmp_path, good, groups):
    bad = edit(good, "( u_reset_sync.first_stage CLK )", "")
    bad = edit(bad, "( u_tiehi H ) ( u_reset_sync.first_stage D )",
               "( u_tiehi H ) ( u_reset_sync.first_stage D ) ( u_reset_sync.first_stage CLK )")
    code, output, report = check(tmp_path, bad, groups)
    assert failing(output) == {"register reach"}
    assert "register u_reset_sync.first_stage: net tie_hi is driven by u_tiehi (TIEHIx1_ASAP7_75t_L)" in report


@pytest.mark.parametrize("cut, reason", [
    ("components", "no COMPONENTS section"),
    ("end", "no END DESIGN"),
    ("unknown master", "master NAND9x1_ASAP7_75t_L (instance u_nor) is in no LEF given"),
])
def test_unreadable_layout_fails(tmp_path, good, groups, cut, reason):
    if cut == "components":
        bad = re.sub(r"COMPONENTS 38 ;.*END COMPONENTS\n", "", good, flags=re.DOTALL)
    elif cut == "end":
        bad = good.replace("END DESIGN\n", "")
    else:
        bad = edit(good, "u_nor NOR2x1_ASAP7_75t_L", "u_nor NAND9x1_ASAP7_75t_L")
    code, output, report = check(tmp_path, bad, groups)
    assert code == 1
    assert output.startswith("FAIL spare check: not measured")
    assert reason in output
    assert report == ""


@pytest.mark.parametrize("listing, reason", [
    ("group kind flavour clock x y cells\nspare_g00 grid L core_clk 7.8 5.3 6\n", "header is not"),
    ("group kind flavour clock x y cells note\nspare_g00 grid L core_clk 7.8 5.3 six note\n", "invalid literal"),
    ("group kind flavour clock x y cells note\nspare_g00 grid L core_clk 7.8 5.3 6\n", "7 columns, not 8"),
    ("group kind flavour clock x y cells note\nspare_g00 grid L ref_clk 7.8 5.3 6 note\n", "clock ref_clk"),
    ("# nothing\n", "no header line"),
])
def test_unparsed_listing_fails(tmp_path, good, listing, reason):
    code, output, _ = check(tmp_path, good, listing)
    assert code == 1
    assert output.startswith("FAIL spare check: not measured")
    assert reason in output


def test_missing_listing_fails(tmp_path, good):
    layout = tmp_path / "cqm.def"
    layout.write_text(good)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(layout), "--lef", *map(str, LEFS),
                             "--listing", str(tmp_path / "none.txt"), "--out", str(tmp_path / "spares.rst")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1
    assert "not found" in result.stdout


def test_two_cfg_clock_gates_fail(tmp_path, good, groups):
    code, output, report = check(tmp_path, good.replace("u_gate.u_icg", "u_cfg_clock_copy.u_icg"), groups)
    assert code == 1
    assert "register reach" in failing(output)
    assert "2 clock gates are named cfg_clock" in report


def test_missing_def_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "none.def"), "--lef",
                             *map(str, LEFS), "--out", str(tmp_path / "spares.rst")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL spare check: not measured")
    assert "not found" in result.stdout
