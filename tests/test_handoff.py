# =============================================================================
# test_handoff.py - hand-off folder on good and faulty inputs
# =============================================================================
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "handoff")
SCRIPT = os.path.join(ROOT, "flow", "scripts", "handoff.py")


def hand_off(folder, *names):
    command = [sys.executable, SCRIPT, str(folder), *[os.path.join(CASE, name) for name in names]]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_manifest_gives_size_and_sha1(tmp_path):
    folder = tmp_path / "views"
    result = hand_off(folder, "cell_a.v", "cell_a.lef")
    assert result.returncode == 0, result.stdout
    rows = [line.split() for line in (folder / "manifest.txt").read_text().splitlines()]
    netlist = open(os.path.join(CASE, "cell_a.v"), "rb").read()
    assert rows[0][0] == "cell_a.lef"
    assert rows[1] == ["cell_a.v", str(len(netlist)), hashlib.sha1(netlist).hexdigest()]


def test_unchanged_file_is_not_copied_again(tmp_path):
    folder = tmp_path / "views"
    assert hand_off(folder, "cell_a.v").returncode == 0
    os.utime(folder / "cell_a.v", (1000000000, 1000000000))
    assert hand_off(folder, "cell_a.v").returncode == 0
    assert os.path.getmtime(folder / "cell_a.v") == 1000000000


def test_file_of_an_earlier_list_is_removed(tmp_path):
    folder = tmp_path / "views"
    assert hand_off(folder, "cell_a.v", "cell_a.lef").returncode == 0
    assert hand_off(folder, "cell_a.v").returncode == 0
    assert sorted(os.listdir(folder)) == ["cell_a.v", "manifest.txt"]


def test_empty_view_fails(tmp_path):
    result = hand_off(tmp_path / "views", "cell_a.v", "cell_a_slow.lib")
    assert result.returncode == 1
    assert "empty" in result.stdout and "FAIL" in result.stdout


def test_missing_view_fails(tmp_path):
    result = hand_off(tmp_path / "views", "cell_a.v", "cell_a_fast.lib")
    assert result.returncode == 1
    assert "missing" in result.stdout and "FAIL" in result.stdout


def test_folder_without_manifest_is_left_alone(tmp_path):
    (tmp_path / "notes.txt").write_text("kept\n")
    result = hand_off(tmp_path, "cell_a.v")
    assert result.returncode == 1
    assert (tmp_path / "notes.txt").exists()
