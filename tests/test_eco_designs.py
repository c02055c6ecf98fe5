# =============================================================================
# test_eco_designs.py - eco design files against the base ones
# =============================================================================

import json
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


def patched(path):
    return f"build/eco/src/{path}" if path.split("/")[0] in ("rtl", "tb") else path


# The eco revision differs from the base only in reading the patched copy
@pytest.mark.parametrize("level", ["slice", "pair_switch", "engine"])
def test_eco_design_reads_the_patched_copy(level):
    base = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    eco = json.loads((ROOT / "designs" / f"{level}_eco.json").read_text())
    base["files"] = [patched(name) for name in base["files"]]
    base["bench"]["files"] = [patched(name) for name in base["bench"]["files"]]
    assert eco == base
