import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "check_floorplan.py"
GOOD = REPOSITORY / "tests" / "cases" / "floorplan"


@pytest.fixture
def case(tmp_path):
    shutil.copytree(GOOD, tmp_path / "case")
    return tmp_path / "case"


# The case's die spans five and a half M6 periods, so its five M6 stripes reserve 22.7% of the
# tracks over it: every run lists that, and one test sees it fail without the listing.
CASE_SHARE_MISS = ("--known-share-miss", "the case's die spans five and a half M6 periods")


def run(case, options=CASE_SHARE_MISS):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(case / "cqm_placed.def"), "--floorplan-def", str(case / "cqm_placed.def"),
         "--flow-dir", str(case), "--reports", str(case / "reports"), *options],
        capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def edit(path, old, new, count=1):
    text = path.read_text()
    assert text.count(old) >= count, f"{old!r} not in {path.name}"
    path.write_text(text.replace(old, new, count))


def verdict(output, name):
    found = re.search(rf"^(PASS|FAIL) {re.escape(name)}:", output, re.MULTILINE)
    return found.group(1) if found else None


def test_good_case_passes(case):
    code, output = run(case)
    assert code == 0, output
    assert "FAIL" not in output
    assert "15 passed, 0 failed" in output


def test_pin_on_wrong_edge(case):
    # cpl_valid belongs on the south edge
    edit(case / "cqm_placed.def", "+ PLACED ( 40000 42 ) N", "+ PLACED ( 40000 56388 ) N")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "pin sides") == "FAIL"
    assert "cpl_valid on north, planned south" in output


def test_west_pin_on_east_edge(case):
    edit(case / "cqm_placed.def", "+ PLACED ( 42 39840 ) N", "+ PLACED ( 87654 39840 ) N")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "pin sides") == "FAIL"


def test_north_bus_out_of_order(case):
    path = case / "cqm_placed.def"
    edit(path, "+ PLACED ( 35040 56388 ) N", "+ PLACED ( 99999 56388 ) N")
    edit(path, "+ PLACED ( 38880 56388 ) N", "+ PLACED ( 35040 56388 ) N")
    edit(path, "+ PLACED ( 99999 56388 ) N", "+ PLACED ( 38880 56388 ) N")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "north bus order") == "FAIL"


def test_macro_off_the_south_edge(case):
    edit(case / "cqm_placed.def", "fakeregfile_128x64 + FIXED ( 33240 2160 ) FN", "fakeregfile_128x64 + FIXED ( 33240 2430 ) FN")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "macros flush south") == "FAIL"


def test_macro_not_fixed(case):
    edit(case / "cqm_placed.def", "fakeregfile_128x64 + FIXED ( 2160 2160 )", "fakeregfile_128x64 + PLACED ( 2160 2160 )")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "macros placed and fixed") == "FAIL"


def test_middle_macro_turned_away(case):
    edit(case / "cqm_placed.def", "fakeregfile_128x64 + FIXED ( 46096 2160 ) N", "fakeregfile_128x64 + FIXED ( 46096 2160 ) FN")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "macro orientation") == "FAIL"


def test_macro_pair_not_mirrored(case):
    edit(case / "cqm_placed.def", "fakeregfile_128x64 + FIXED ( 2160 2160 ) FN", "fakeregfile_128x64 + FIXED ( 2160 2160 ) N")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "macro orientation") == "FAIL"


def test_blockage_removed(case):
    edit(case / "cqm_placed.def", "    - LAYER M6 RECT ( 0 24304 ) ( 90288 26864 ) ;\n", "")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "reserved stripes M6") == "FAIL"
    assert verdict(output, "reserved stripes M7") == "PASS"


def test_blockages_of_one_layer_missing(case):
    path = case / "cqm_placed.def"
    text = "".join(line for line in path.read_text().splitlines(keepends=True) if "- LAYER M7 RECT" not in line)
    path.write_text(text)
    code, output = run(case)
    assert code != 0
    assert verdict(output, "reserved stripes M7") == "FAIL"


def test_stripes_short_of_the_share_over_the_die(case):
    code, output = run(case, options=())
    assert code != 0
    assert verdict(output, "reserved stripes M6") == "FAIL"
    assert "200 of the 881 tracks over the die (22.70%), below 25% over the die" in output
    assert verdict(output, "reserved stripes M7") == "PASS"
    code, output = run(case)
    assert code == 0, output
    assert "listed miss: below 25% over the die (the case's die spans five and a half M6 periods)" in output


def test_stripe_too_narrow(case):
    path = case / "cqm_placed.def"
    for k in range(8):
        low = 4080 + 10240 * k
        edit(path, f"RECT ( {low} 0 ) ( {low + 2560} 56430 )", f"RECT ( {low} 0 ) ( {low + 1920} 56430 )")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "reserved stripes M7") == "FAIL"


def test_chain_cut(case):
    edit(case / "cqm_placed.def", "( PIN scan_in[3] ) ( u_counter_bank.count\\[18\\]\\[0\\]$_SDFF_PP0_ SI )",
         "( PIN scan_in[3] )")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "scan chains") == "FAIL"
    assert verdict(output, "scan flop coverage") == "FAIL"


def test_chain_ends_on_first_stage(case):
    path = case / "cqm_placed.def"
    edit(path, "( u_counter_bank.count\\[47\\]\\[0\\]$_SDFF_PP0_ QN ) ( PIN scan_out[7] )",
         "( u_counter_bank.count\\[47\\]\\[0\\]$_SDFF_PP0_ QN ) ( u_core_reset_sync.first_stage$_DFF_P_ SI )")
    edit(path, "u_core_reset_sync.first_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R", "u_core_reset_sync.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_R")
    edit(path, "( u_core_reset_sync.first_stage$_DFF_P_ QN ) ( u_core_reset_sync.rst_n_out$_DFF_P_ D )",
         "( u_core_reset_sync.first_stage$_DFF_P_ QN ) ( u_core_reset_sync.rst_n_out$_DFF_P_ D ) ( PIN scan_out[7] )")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "chain ends") == "FAIL"


def test_chain_report_stale(case):
    edit(case / "reports" / "scan_chains.txt", "2 scan_in[2] scan_out[2] 6 true", "2 scan_in[2] scan_out[2] 5 inverted")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "chain report") == "FAIL"


def test_chain_report_missing(case):
    (case / "reports" / "scan_chain_order.txt").unlink()
    code, output = run(case)
    assert code != 0
    assert verdict(output, "chain report") == "FAIL"


def test_signal_layers_above_m7(case):
    edit(case / "config.mk", "MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER = M8")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "routing layers") == "FAIL"


def test_signal_wire_on_m8(case):
    edit(case / "cqm_placed.def", "( u_counter_bank.count\\[47\\]\\[0\\]$_SDFF_PP0_ SE ) + USE SIGNAL ;",
         "( u_counter_bank.count\\[47\\]\\[0\\]$_SDFF_PP0_ SE ) + USE SIGNAL + ROUTED M8 ( 0 39840 ) ( 2000 * ) ;")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "routing layers") == "FAIL"
    assert "1 signal nets and 0 signal pins on M8 or M9: scan_en" in output


def test_signal_via_to_m8(case):
    edit(case / "cqm_placed.def", "( u_counter_bank.count\\[47\\]\\[0\\]$_SDFF_PP0_ SE ) + USE SIGNAL ;",
         "( u_counter_bank.count\\[47\\]\\[0\\]$_SDFF_PP0_ SE ) + USE SIGNAL + ROUTED M7 ( 2000 39840 ) VIA78 ;")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "routing layers") == "FAIL"


def test_routing_before_connections_is_unreadable(case):
    # connections after the routing are not DEF, and the point ( PIN scan_en ) stops the read
    edit(case / "cqm_placed.def", "- scan_en ( PIN scan_en )", "- scan_en + ROUTED M8 ( 0 39840 ) ( 2000 * ) ( PIN scan_en )")
    code, output = run(case)
    assert code != 0
    assert "FAIL input: routing point ( PIN scan_en ) is not read" in output


def test_outline_aspect(case):
    # the core keeps its aspect of 1.6 and the die loses it
    edit(case / "cqm_placed.def", "DIEAREA ( 0 0 ) ( 90288 56430 )", "DIEAREA ( 0 0 ) ( 87696 56430 )")
    edit(case / "outline.mk", "DIE_AREA = 0 0 90.288 56.430", "DIE_AREA = 0 0 87.696 56.430")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "outline") == "FAIL"


def test_outline_settings_differ(case):
    edit(case / "outline.mk", "DIE_AREA = 0 0 90.288 56.430", "DIE_AREA = 0 0 90.288 57.240")
    code, output = run(case)
    assert code != 0
    assert verdict(output, "outline") == "FAIL"


def test_utilization_low(case):
    path = case / "cqm_placed.def"
    text = "".join(line for line in path.read_text().splitlines(keepends=True)
                   if "u_history.u_bank7." not in line)
    path.write_text(text)
    code, output = run(case)
    assert code != 0
    assert verdict(output, "utilization") == "FAIL"


def test_utilization_miss_listed(case):
    path = case / "cqm_placed.def"
    text = "".join(line for line in path.read_text().splitlines(keepends=True)
                   if "u_history.u_bank7." not in line)
    path.write_text(text)
    # the macro taken out also fails the macro count, which this test does not judge
    code, output = run(case, options=CASE_SHARE_MISS + ("--known-utilization-miss", "placed with the spares"))
    assert verdict(output, "utilization") == "PASS", output
    assert "listed miss: outside the band (placed with the spares)" in output


def test_missing_settings_file(case):
    (case / "outline.mk").unlink()
    code, output = run(case)
    assert code != 0
    assert "FAIL input" in output


def test_unread_def_statement(case):
    edit(case / "cqm_placed.def", "UNITS DISTANCE MICRONS 1000 ;\n", "UNITS DISTANCE MICRONS 1000 ;\nREGIONGRID 2 ;\n")
    code, output = run(case)
    assert code != 0
    assert "FAIL input" in output
    assert "DEF statement REGIONGRID is not read" in output


def test_truncated_def(case):
    path = case / "cqm_placed.def"
    path.write_text(path.read_text().split("END COMPONENTS")[0])
    code, output = run(case)
    assert code != 0
    assert "FAIL input" in output
