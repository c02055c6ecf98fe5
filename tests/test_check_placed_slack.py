# =============================================================================
# test_check_placed_slack.py - placed slack check on faulty inputs
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "slack_bad")
SCRIPT = os.path.join(ROOT, "scripts", "check_placed_slack.py")


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True,
                          check=False)


def test_unlisted_negative_slack_fails():
    result = run("slice", os.path.join(CASE, "report_place.log"), os.path.join(CASE, "pending"))
    assert result.returncode == 1, result.stdout
    assert "negative slack and no slice-placed-setup row" in result.stdout


def test_missing_report_fails():
    result = run("slice", os.path.join(CASE, "missing.log"), os.path.join(CASE, "pending"))
    assert result.returncode == 1, result.stdout


def test_listed_negative_slack_is_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("slice-placed-setup  placed WNS -12.5 ps\n")
    result = run("slice", os.path.join(CASE, "report_place.log"), str(pending))
    assert result.returncode == 0, result.stdout
    assert "OPEN" in result.stdout
