# =============================================================================
# test_check_floorplan.py - floorplan check on a faulty layout
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "floorplan_bad")


def test_faulty_pair_switch_fails():
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "pair_switch",
         os.path.join(CASE, "pair_switch.def"), "--config", os.path.join(CASE, "config.mk")],
        capture_output=True, text=True, check=False)
    report = result.stdout
    assert result.returncode == 1, report
    expected = [
        "orientation E",
        "cell stray lies in the keep-out",
        "pin peer0_valid at (30.0, 40.0) is not on the right edge",
        "pin hclk has no side",
        "MAX_ROUTING_LAYER is M7, the limit is M6",
        "scan chain 0 mixes clocks",
        "scan chain 1 does not run",
        "utilization",
    ]
    for miss in expected:
        assert miss in report, report
    assert "pair_switch: FAIL (8 misses)" in report
