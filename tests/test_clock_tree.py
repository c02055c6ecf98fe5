# =============================================================================
# test_clock_tree.py - clock insertion and skew check on small cases
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_clock_tree.py")
GOOD = os.path.join(ROOT, "tests", "cases", "clock_tree_good")
BAD = os.path.join(ROOT, "tests", "cases", "clock_tree_bad")


def run(*paths):
    return subprocess.run([sys.executable, SCRIPT, *paths], capture_output=True, text=True,
                          check=False)


def reports(case):
    return [os.path.join(case, f"clock_arrival_{corner}_func.txt") for corner in ("slow", "fast")]


def copy_with(tmp_path, change):
    paths = []
    for path in reports(GOOD):
        with open(path) as source:
            lines = source.read().splitlines()
        target = tmp_path / os.path.basename(path)
        target.write_text("\n".join(change(lines)) + "\n")
        paths.append(str(target))
    return paths


def test_good_tree_passes():
    result = run(*reports(GOOD))
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout
    assert result.stdout.count("PASS") == 12


def test_bad_tree_fails_on_each_limit():
    result = run(*reports(BAD))
    assert result.returncode == 1, result.stdout
    lines = [line for line in result.stdout.splitlines() if line.endswith(")")]
    failed = [line.split("  ")[0].strip() for line in lines if " FAIL " in line]
    assert failed == [
        "insertion, slow",
        "skew across engine, slow",
        "skew within u_slice_1, slow",
        "skew within u_slice_1, fast",
        "port registers to mean, slow",
    ], result.stdout


def test_missing_report_fails(tmp_path):
    result = run(str(tmp_path / "clock_arrival_slow_func.txt"))
    assert result.returncode == 1
    assert "no clock arrival report" in result.stdout


def test_unparsed_line_fails(tmp_path):
    paths = copy_with(tmp_path, lambda lines: lines[:6] + ["register u_slice_0 512.0"] + lines[6:])
    result = run(*paths)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_empty_list_fails(tmp_path):
    paths = copy_with(tmp_path, lambda lines: [line for line in lines if line.startswith(("#", "port "))])
    result = run(*paths)
    assert result.returncode == 1
    assert "empty list" in result.stdout


def test_top_without_port_registers_fails(tmp_path):
    paths = copy_with(tmp_path, lambda lines: [line for line in lines if not line.startswith("port_register")])
    result = run(*paths)
    assert result.returncode == 1
    assert "no port registers" in result.stdout


def test_missing_slow_corner_fails():
    result = run(reports(GOOD)[1])
    assert result.returncode == 1
    assert "no report of the slow corner" in result.stdout
