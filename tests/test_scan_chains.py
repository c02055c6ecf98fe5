# =============================================================================
# test_scan_chains.py - scan chain tracer on small netlists
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "scan_chains.py")


def trace(case, *args, top="tiny", clocks="clk,clk"):
    command = [sys.executable, SCRIPT, os.path.join(CASES, case), "--top", top, "--clocks", clocks, *args]
    return subprocess.run(command, capture_output=True, text=True, check=False)


# -----------------------------------------------------------------------------
# Intact netlists
# -----------------------------------------------------------------------------
def test_good_netlist_passes(tmp_path):
    header = tmp_path / "scan_chains.svh"
    result = trace("scan_good.v", "--svh", str(header))
    assert result.returncode == 0, result.stdout
    assert "tiny: PASS" in result.stdout
    assert "1 spare flops with a tied clock are left out" in result.stdout
    text = header.read_text()
    assert "SCAN_LENGTH [SCAN_CHAINS] = '{2, 3};" in text
    assert "SCAN_INVERTED [SCAN_CHAINS] = '{1'b1, 1'b0};" in text


def test_good_netlist_counts_inverters(tmp_path):
    table = tmp_path / "chains.json"
    result = trace("scan_good.v", "--json", str(table))
    assert result.returncode == 0, result.stdout
    text = table.read_text()
    assert '"last": "u_sync.sync$_DFF_P_"' in text
    assert '"inverters": 1' in text


def test_hard_block_chains_are_joined(tmp_path):
    header = tmp_path / "scan_chains.svh"
    block = os.path.join(CASES, "scan_block.v") + ":clk,clk"
    result = trace("scan_top.v", "--block", block, "--svh", str(header), top="top", clocks="clk,hclk")
    assert result.returncode == 0, result.stdout
    assert "scan_in[0] > u_block chain 0 1 > u_block chain 1 1 > own 1 > scan_out[0]" in result.stdout
    assert "SCAN_LENGTH [SCAN_CHAINS] = '{3, 1};" in header.read_text()


def test_allowed_unscanned_flop_is_listed():
    result = trace("scan_unchained.v", "--unscanned", "u_d.*")
    assert result.returncode == 0, result.stdout
    assert "allowed by name: u_d.state_q$_DFF_P_" in result.stdout


# -----------------------------------------------------------------------------
# Faulty netlists
# -----------------------------------------------------------------------------
def fails_with(result, message):
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout
    assert result.stdout.rstrip().endswith("FAIL")


def test_cut_scan_input_fails():
    fails_with(trace("scan_cut.v"), "chain 0: broken after u_a.state_q$_DFF_P_")


def test_swapped_scan_inputs_fail():
    fails_with(trace("scan_swap.v"), "chain 0: ends at scan_out[1] instead of scan_out[0]")


def test_fork_fails():
    result = trace("scan_fork.v")
    fails_with(result, "chain 1: forks after u_c.state_q$_DFF_P_")
    assert "flop u_sync.meta$_DFF_P_ (SDFHx1_ASAP7_75t_L) is on no chain" in result.stdout


def test_flop_on_no_chain_fails():
    fails_with(trace("scan_unchained.v"), "flop u_d.state_q$_DFF_P_ (SDFHx1_ASAP7_75t_L) is on no chain")


def test_mixed_clocks_fail():
    fails_with(trace("scan_clocks.v"), "chain 1: mixes clocks clk, hclk")


def test_wrong_clock_fails():
    fails_with(trace("scan_good.v", clocks="clk,hclk"), "chain 1: clocked by clk instead of hclk")


def test_chain_ending_on_first_stage_fails():
    fails_with(trace("scan_meta_end.v"), "chain 1: ends on the synchronizer first stage u_late_sync.meta$_DFF_P_")


def test_clock_gate_without_scan_enable_fails():
    fails_with(trace("scan_enable.v"), "clock gate u_gate.u_icg: SE comes from 1'b0, not scan_en")


def test_scan_output_with_two_drivers_fails():
    fails_with(trace("scan_ports.v"), "net scan_out[0] has 2 drivers")


def test_block_chain_left_out_fails():
    block = os.path.join(CASES, "scan_block.v") + ":clk,clk"
    result = trace("scan_top_skip.v", "--block", block, top="top", clocks="clk,hclk")
    fails_with(result, "u_block chain 1 is on no chain of this level")


def test_missing_chain_port_fails():
    fails_with(trace("scan_good.v", clocks="clk,clk,clk"), "chain 2: has no port scan_in[2] or scan_out[2]")


def test_missing_netlist_fails():
    result = trace("scan_missing.v")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


# -----------------------------------------------------------------------------
# Faults made from an intact netlist
# -----------------------------------------------------------------------------
BREAK = os.path.join(ROOT, "tb", "netlist", "break_chain.py")


def broken_copy(tmp_path, *args):
    output = tmp_path / "broken.v"
    command = [sys.executable, BREAK, os.path.join(CASES, "scan_good.v"), str(output), *args]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stdout
    return output


def test_cut_copy_fails(tmp_path):
    output = broken_copy(tmp_path, "--cut", "3")
    result = subprocess.run([sys.executable, SCRIPT, str(output), "--top", "tiny", "--clocks", "clk,clk"],
                            capture_output=True, text=True, check=False)
    fails_with(result, "chain 1: broken after u_c.state_q$_DFF_P_")


def test_swapped_copy_fails(tmp_path):
    output = broken_copy(tmp_path, "--swap", "1", "2")
    result = subprocess.run([sys.executable, SCRIPT, str(output), "--top", "tiny", "--clocks", "clk,clk"],
                            capture_output=True, text=True, check=False)
    fails_with(result, "chain 0: ends at scan_out[1] instead of scan_out[0]")
