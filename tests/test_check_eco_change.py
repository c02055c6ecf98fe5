# =============================================================================
# test_check_eco_change.py - slack through the ECO on faulty inputs
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "eco_change_bad")
SCRIPT = os.path.join(ROOT, "scripts", "check_eco_change.py")


def run(slack_file, pending):
    return subprocess.run([sys.executable, SCRIPT, "engine", slack_file, "--pending", str(pending)],
                          capture_output=True, text=True, check=False)


def test_unlisted_miss_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    result = run(os.path.join(CASE, "change_slack.txt"), pending)
    assert result.returncode == 1, result.stdout
    assert "engine-eco-change-setup: FAIL" in result.stdout
    assert "engine-eco-change-hold: PASS" in result.stdout


def test_listed_miss_is_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("engine-eco-change-setup  -27.9 ps\n")
    result = run(os.path.join(CASE, "change_slack.txt"), pending)
    assert result.returncode == 0, result.stdout
    assert "engine-eco-change-setup: OPEN" in result.stdout


def test_met_item_listed_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("engine-eco-change-setup  -27.9 ps\nengine-eco-change-hold  -1 ps\n")
    result = run(os.path.join(CASE, "change_slack.txt"), pending)
    assert result.returncode == 1, result.stdout
    assert "remove the row" in result.stdout


def test_unreadable_or_missing_file_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("engine-eco-change-setup  -27.9 ps\n")
    assert run(os.path.join(CASE, "unreadable.txt"), pending).returncode == 1
    assert run(os.path.join(CASE, "missing.txt"), pending).returncode == 1
