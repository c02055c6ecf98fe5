# =============================================================================
# test_targets.py - target checks on good and faulty excerpts
# =============================================================================
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GOOD = os.path.join(ROOT, "tests", "cases", "targets_good")
BAD = os.path.join(ROOT, "tests", "cases", "targets_bad")
MISSING = os.path.join(BAD, "missing.def")


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def line(report, level, name):
    """Status word of one item line."""
    for text in report.splitlines():
        if text.startswith(level) and name in text:
            return text.split()[-1]
    raise AssertionError(f"no line for {level} {name}:\n{report}")


def good(name):
    return os.path.join(GOOD, name)


def bad(name):
    return os.path.join(BAD, name)


# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
def utilization(netlist, layout):
    return run("check_utilization.py", "slice", "--netlist", netlist, "--def", layout, "--lef", good("cells.lef"))


def test_utilization_good():
    status, report = utilization(good("slice.v"), good("slice.def"))
    assert status == 0, report
    assert "62.4 %" in report and line(report, "slice", "floorplan utilization") == "PASS"
    assert "64.4 %" in report and line(report, "slice", "final utilization") == "INFO"


def test_utilization_over_target_fails():
    status, report = utilization(bad("slice.v"), good("slice.def"))
    assert status == 1, report
    assert line(report, "slice", "floorplan utilization") == "FAIL"


def test_utilization_unreadable_inputs_fail():
    for netlist, layout in ((good("slice.v"), bad("truncated.def")), (good("slice.v"), MISSING),
                            (bad("missing.v"), good("slice.def"))):
        status, report = utilization(netlist, layout)
        assert status == 1, report
        assert "FAIL" in report


# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
def test_channels_good():
    status, report = run("check_channels.py", good("engine.def"), "--lef", good("views.lef"))
    assert status == 0, report
    for name in ("west channel", "between slice columns", "between slice rows", "before the pair switch"):
        assert line(report, "engine", name) == "PASS"
    assert "12.00 um" in report


def test_channels_wide_or_turned_fail():
    status, report = run("check_channels.py", bad("engine.def"), "--lef", good("views.lef"))
    assert status == 1, report
    assert line(report, "engine", "between slice columns") == "FAIL"
    assert line(report, "engine", "before the pair switch") == "FAIL"
    assert line(report, "engine", "partition orientation") == "FAIL"
    assert line(report, "engine", "pair switch height") == "FAIL"
    assert line(report, "engine", "west channel") == "PASS"


def test_channels_missing_layout_fails():
    status, report = run("check_channels.py", MISSING, "--lef", good("views.lef"))
    assert status == 1 and "cannot read" in report, report


# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
def slvt(slice_def, pair_switch_def=None, engine_def=None):
    return run("check_slvt.py", "--def", f"slice={slice_def}",
               "--def", f"pair_switch={pair_switch_def or good('pair_switch.def')}",
               "--def", f"engine={engine_def or good('engine.def')}")


def test_slvt_good_leaves_fill_out():
    status, report = slvt(good("slice.def"))
    assert status == 0, report
    assert "12.5 % (1 of 8)" in report
    assert "25.0 % (1 of 4)" in report
    assert re.search(r"hierarchy .* 15\.0 % \(6 of 40\)", report)


def test_slvt_over_share_fails():
    status, report = slvt(bad("slice.def"))
    assert status == 1, report
    assert line(report, "slice", "SLVT share") == "FAIL"
    assert line(report, "hierarchy", "SLVT share") == "FAIL"


def test_slvt_unreadable_level_fails():
    for layouts in ((bad("truncated.def"),), (good("slice.def"), None, MISSING)):
        status, report = slvt(*layouts)
        assert status == 1, report
        assert line(report, "hierarchy", "SLVT share") == "FAIL"


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
def test_pins_good():
    for level, layout in (("slice", good("slice.def")), ("engine", good("engine.def"))):
        status, report = run("check_pins.py", level, layout)
        assert status == 0, report
    assert "supply pin VSS layers" in run("check_pins.py", "slice", good("slice.def"))[1]


def test_pins_off_their_edges_fail():
    status, report = run("check_pins.py", "slice", bad("slice.def"))
    assert status == 1, report
    assert line(report, "slice", "pins ingress_") == "FAIL"
    assert line(report, "slice", "pins local_pair_") == "FAIL"
    assert line(report, "slice", "pins clk$") == "FAIL"
    assert line(report, "slice", "without a floorplan edge") == "FAIL"
    assert line(report, "slice", "supply pin VSS layers") == "FAIL"
    assert line(report, "slice", "supply pin VDD layers") == "PASS"


def test_pins_missing_section_fails():
    status, report = run("check_pins.py", "pair_switch", good("pair_switch.def"))
    assert status == 1 and "no PINS section" in report, report


# -----------------------------------------------------------------------------
# IR drop budget
# -----------------------------------------------------------------------------
def ir(slice_report, pair_switch_report, engine_report):
    return run("check_ir_budget.py", "--report", f"slice={slice_report}",
               "--report", f"pair_switch={pair_switch_report}", "--report", f"engine={engine_report}")


def test_ir_budget_good():
    status, report = ir(good("ir_slice.json"), good("ir_pair_switch.json"), good("ir_engine.json"))
    assert status == 0, report
    assert "1.6 + 0.62 = 2.22 %" in report
    assert line(report, "rail", "VSS drop") == "PASS"


def test_ir_budget_loose_bar_and_overdrawn_rail_fail():
    status, report = ir(bad("ir_slice.json"), good("ir_pair_switch.json"), bad("ir_engine.json"))
    assert status == 1, report
    assert line(report, "slice", "ir drop bar") == "FAIL"
    assert "1.6 + 1.5 = 3.1 %" in report
    assert line(report, "rail", "VDD drop") == "FAIL"


def test_ir_budget_missing_figure_or_report_fails():
    for reports in ((good("ir_slice.json"), bad("ir_pair_switch.json"), good("ir_engine.json")),
                    (good("ir_slice.json"), good("ir_pair_switch.json"), bad("missing.json")),
                    (good("ir_slice.json"), good("ir_pair_switch.json"), good("engine.def"))):
        status, report = ir(*reports)
        assert status == 1, report
        assert line(report, "rail", "ir drop") == "FAIL"
