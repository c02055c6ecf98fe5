# =============================================================================
# test_eco_cells.py - ECO cell count on small layouts
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco_cells")
SCRIPT = os.path.join(ROOT, "scripts", "eco_cells.py")


def count(eco, *args):
    command = [sys.executable, SCRIPT, os.path.join(CASES, "base.def"), os.path.join(CASES, eco), *args]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_spare_in_use_and_new_flop_pass(tmp_path):
    names = tmp_path / "cells.txt"
    result = count("eco_good.def", "--limit", "2", "--list", str(names))
    assert result.returncode == 0, result.stdout
    assert "added 1, removed 0, resized 0, moved 0, spares renamed 1" in result.stdout
    assert "added or moved 1 of at most 2: PASS" in result.stdout
    assert "renamed\tspare_0_0\teco_gate_1" in names.read_text()


def test_fillers_are_not_counted():
    result = count("eco_good.def", "--limit", "1")
    assert result.returncode == 0, result.stdout
    assert "fillers 2 before, 2 after, 0 kept in place" in result.stdout


def test_moved_cells_over_the_limit_fail(tmp_path):
    names = tmp_path / "cells.txt"
    result = count("eco_moved.def", "--limit", "2", "--list", str(names))
    assert result.returncode == 1, result.stdout
    assert "added 1, removed 0, resized 1, moved 2" in result.stdout
    assert "added or moved 3 of at most 2: FAIL" in result.stdout
    text = names.read_text()
    assert "moved\tcount_q\\[0\\]$_DFF_P_" in text
    assert "resized\t_0101_" in text


def test_truncated_layout_fails():
    result = count("eco_truncated.def")
    assert result.returncode == 1
    assert "no complete COMPONENTS section" in result.stdout


def test_missing_layout_fails():
    result = count("absent.def")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_default_limit_is_300(tmp_path):
    header = "UNITS DISTANCE MICRONS 1000 ;\n"
    with open(os.path.join(CASES, "base.def")) as handle:
        base = [line for line in handle if line.startswith("    - ")]
    for added, verdict, status in ((300, "PASS", 0), (301, "FAIL", 1)):
        cells = base + [f"    - new_{index} BUFx2_ASAP7_75t_L + PLACED ( {index * 54} 2160 ) N ;\n"
                        for index in range(added)]
        eco = tmp_path / f"eco_{added}.def"
        eco.write_text(header + f"COMPONENTS {len(cells)} ;\n" + "".join(cells) + "END COMPONENTS\n")
        result = subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, "base.def"), str(eco)],
                                capture_output=True, text=True, check=False)
        assert result.returncode == status, result.stdout
        assert f"added or moved {added} of at most 300: {verdict}" in result.stdout
