# =============================================================================
# test_check_routed.py - routed slack and violation check on faulty inputs
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "routed_bad")
SCRIPT = os.path.join(ROOT, "scripts", "check_routed.py")


def run(final_dir, drc, pending):
    return subprocess.run([sys.executable, SCRIPT, "pair_switch", final_dir, drc, "--pending", pending],
                          capture_output=True, text=True, check=False)


def test_unlisted_misses_fail():
    result = run(CASE, os.path.join(CASE, "5_route_drc.rpt"), os.path.join(CASE, "pending"))
    assert result.returncode == 1, result.stdout
    assert "pair_switch-routed-setup: FAIL" in result.stdout
    assert "pair_switch-routed-hold: FAIL" in result.stdout
    assert "pair_switch-router-drc: FAIL, 1 router violations" in result.stdout
    assert "pair_switch-routed-unconstrained: FAIL" in result.stdout


def test_listed_misses_are_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("pair_switch-routed-setup  -4.04 ps\npair_switch-routed-hold  -2.04 ps\n"
                       "pair_switch-router-drc  1 violation\n"
                       "pair_switch-routed-unconstrained  3 endpoints\n")
    result = run(CASE, os.path.join(CASE, "5_route_drc.rpt"), str(pending))
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("OPEN") == 4


def test_met_item_listed_as_open_is_reported(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("pair_switch-routed-setup  -4.04 ps\npair_switch-routed-hold  -2.04 ps\n"
                       "pair_switch-router-drc  1 violation\n")
    clean = tmp_path / "5_route_drc.rpt"
    clean.write_text("")
    result = run(CASE, str(clean), str(pending))
    assert "pair_switch-router-drc: PASS" in result.stdout
    assert "remove the row" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run(str(tmp_path), os.path.join(CASE, "5_route_drc.rpt"), os.path.join(CASE, "pending"))
    assert result.returncode == 1, result.stdout
    assert "no timing report" in result.stdout


def test_unreadable_report_fails(tmp_path):
    for corner in ("slow", "fast"):
        (tmp_path / f"report_{corner}.log").write_text("worst slack max nan-ish\n")
    result = run(str(tmp_path), os.path.join(CASE, "5_route_drc.rpt"), os.path.join(CASE, "pending"))
    assert result.returncode == 1, result.stdout


def test_unread_inputs_are_no_endpoints(tmp_path):
    for corner in ("slow", "fast"):
        (tmp_path / f"report_{corner}.log").write_text(
            "worst slack max 10.0\nworst slack min 5.0\nunread input ports: 2\n  ahb_haddr[30]\n  ahb_haddr[31]\n"
            "Warning: There are 2 unconstrained endpoints.\n  ahb_haddr[30]\n  ahb_haddr[31]\n")
    clean = tmp_path / "5_route_drc.rpt"
    clean.write_text("")
    result = run(str(tmp_path), str(clean), str(tmp_path / "pending"))
    assert result.returncode == 0, result.stdout
    assert "pair_switch-routed-unconstrained: PASS" in result.stdout


def test_read_input_without_constraint_fails(tmp_path):
    result = run(CASE, os.path.join(CASE, "5_route_drc.rpt"), str(tmp_path / "pending"))
    assert result.returncode == 1, result.stdout
    assert "2 unconstrained endpoints fast" in result.stdout


def test_report_without_unread_list_fails(tmp_path):
    for corner in ("slow", "fast"):
        (tmp_path / f"report_{corner}.log").write_text("worst slack max 10.0\nworst slack min 5.0\n")
    result = run(str(tmp_path), os.path.join(CASE, "5_route_drc.rpt"), os.path.join(CASE, "pending"))
    assert result.returncode == 1, result.stdout
    assert "unread input ports" in result.stdout


def test_short_name_list_fails(tmp_path):
    for corner in ("slow", "fast"):
        (tmp_path / f"report_{corner}.log").write_text(
            "worst slack max 10.0\nworst slack min 5.0\nunread input ports: 0\n"
            "Warning: There are 2 unconstrained endpoints.\n  ahb_haddr[30]\n")
    result = run(str(tmp_path), os.path.join(CASE, "5_route_drc.rpt"), os.path.join(CASE, "pending"))
    assert result.returncode == 1, result.stdout
    assert "lists 1 names" in result.stdout
