# =============================================================================
# test_eco_patch.py - functional ECO patch on a small layout
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco_patch")
SCRIPT = os.path.join(ROOT, "flow", "scripts", "eco_patch.py")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY = ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
           "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]


def patch(netlist, out, cases=CASES):
    command = [sys.executable, SCRIPT, "--dump", os.path.join(cases, "base_dump.txt"),
               "--netlist", os.path.join(cases, netlist), "--top", "tiny",
               "--liberty", *[os.path.join(LIBRARY, name) for name in LIBERTY],
               "--spares", "spare_*", "--hold", "scan_en=0", "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_new_term_takes_a_spare(tmp_path):
    out = tmp_path / "patch.tcl"
    result = patch("eco.v", out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "endpoints changed: 1\n  reg r1" in result.stdout
    text = out.read_text()
    assert "eco::spare {spare_0_0} {eco_cell_1}" in text
    assert "eco::connect {eco_cell_1} A {n1}" in text
    assert "eco::connect {eco_cell_1} B {c}" in text
    assert "eco::connect {r1$_DFF_P_} D {eco_net_2}" in text
    assert "r2$_DFF_P_" not in text


# An OR term on a net whose driver has a twin with one more OR input goes
# into the driver, so that the old path keeps one gate
MERGE = os.path.join(ROOT, "tests", "cases", "eco_patch_merge")


def test_or_term_goes_into_its_driver(tmp_path):
    out = tmp_path / "patch.tcl"
    result = patch("eco.v", out, MERGE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "OR terms taken into their net's driver: 1\n  n1 from u1, now OR3x2_ASAP7_75t_L with the term on C" \
        in result.stdout
    text = out.read_text()
    assert "eco::remaster {u1} OR3x2_ASAP7_75t_L\neco::connect {u1} C {eco_net_2}" in text
    assert "eco::connect {eco_cell_1} A {c}" in text and "eco::connect {eco_cell_1} B {d}" in text
    assert "eco_gate" not in text and "r1$_DFF_P_" not in text and "r3$_DFF_P_" not in text


def test_term_that_reads_the_old_net_keeps_its_gate(tmp_path):
    out = tmp_path / "patch.tcl"
    result = patch("eco_reads_old.v", out, MERGE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "OR terms taken into their net's driver: 0" in result.stdout
    text = out.read_text()
    assert "remaster" not in text
    assert "eco::connect {r1$_DFF_P_} D {eco_net_4}" in text
    assert "eco::connect {r3$_DFF_P_} D {eco_net_4}" in text


def test_lost_register_fails(tmp_path):
    out = tmp_path / "patch.tcl"
    result = patch("eco_lost_register.v", out)
    assert result.returncode == 1
    assert "eco_patch: FAIL, 1 registers of the routed level are gone in the new netlist, such as r2" in result.stdout
    assert not out.exists()


# Python seeds its string hashes afresh in every process. The gate order
# decides ties between nets that can take the change, and a routed slice
# once took a slower net than before from the same inputs.
ORDER = """
import sys
sys.path.insert(0, sys.argv[1])
import eco_patch
library = eco_patch.read_liberty(sys.argv[3:])
model = eco_patch.Model(eco_patch.read_dump(sys.argv[2]), library, "routed level")
print(" ".join(model.order))
"""


def test_gate_order_ignores_hash_seed():
    orders = set()
    for seed in range(1, 6):
        command = [sys.executable, "-c", ORDER, os.path.dirname(SCRIPT), os.path.join(CASES, "base_dump.txt"),
                   *[os.path.join(LIBRARY, name) for name in LIBERTY]]
        result = subprocess.run(command, capture_output=True, text=True, check=False,
                                env=dict(os.environ, PYTHONHASHSEED=str(seed)))
        assert result.returncode == 0, result.stderr
        orders.add(result.stdout)
    assert len(orders) == 1, orders
