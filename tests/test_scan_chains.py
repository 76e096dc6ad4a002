# =============================================================================
# test_scan_chains.py : chain tracing on small netlists
# =============================================================================

import importlib.util
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRACE = ROOT / "scripts" / "scan_chains.py"

# Chain 0: scan_in[0] -> hold buffer -> f0 -> f1 -> f2 -> inverter -> scan_out[0],
# on clk, f1 and f2 behind a clock gate. Chain 1: scan_in[1] -> g0 -> g1 ->
# output buffer -> scan_out[1], on clk2. A macro loads a chain net.
GOOD = r"""
module tiny (clk, clk2, scan_en, test_mode, d, scan_in, scan_out);
 input clk;
 input clk2;
 input scan_en;
 input test_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire hold;
 wire gclk;
 wire q0, q1, q2, r0, r1, out0, out1;
 wire [1:0] read_data;

 BUFx2_ASAP7_75t_R hold_buffer (.A(scan_in[0]), .Y(hold));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(d), .SE(test_mode), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \f0$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(hold), .QN(q0));
 SDFHx1_ASAP7_75t_L \u_block.f1[3]  (.CLK(gclk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx2_ASAP7_75t_SL f2 (.CLK(gclk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 INVx1_ASAP7_75t_R out_inverter (.A(q2), .Y(out0));
 SDFHx1_ASAP7_75t_R g0 (.CLK(clk2), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(r0));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk2), .D(r0), .SE(scan_en), .SI(r0), .QN(r1));
 BUFx2_ASAP7_75t_R out_buffer (.A(r1), .Y(out1));
 TAPCELL_ASAP7_75t_R tap ();
 fakeram_256x128 \u_ram  (.clk(clk), .wd_in({q0, d}), .rd_out(read_data));
 assign scan_out[0] = out0;
 assign scan_out[1] = out1;
endmodule
"""


def run_trace(tmp_path, text, chains=2):
    netlist = tmp_path / "tiny.v"
    netlist.write_text(text)
    table = tmp_path / "table.svh"
    command = [sys.executable, str(TRACE), str(netlist), "--top", "tiny", "--chains", str(chains),
               "--table", str(table)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result, table


def test_good_netlist_passes(tmp_path):
    result, table = run_trace(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert "scan chains: pass" in result.stdout
    text = table.read_text()
    assert "CHAIN_COUNT = 2;" in text
    assert "CHAIN_CLOCK   [2] = '{\"clk\", \"clk2\"};" in text
    assert "CHAIN_LENGTH  [2] = '{3, 2};" in text
    assert "CHAIN_SHIFTS  [2] = '{3, 2};" in text
    assert "CHAIN_INVERTS [2] = '{1'b0, 1'b0};" in text


def test_cut_chain_fails(tmp_path):
    bad = GOOD.replace(".SI(q0), .QN(q1)", ".SI(1'b0), .QN(q1)")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "broken: tied to 0 after 2 flops from the scan output" in result.stdout
    assert "sequential cells on no chain: 1" in result.stdout
    assert not table.exists()


def test_undriven_link_fails(tmp_path):
    bad = GOOD.replace(".SI(r0), .QN(r1)", ".SI(floating), .QN(r1)")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "net floating has no driver" in result.stdout
    assert not table.exists()


def test_macro_output_on_chain_fails(tmp_path):
    bad = GOOD.replace(".SI(r0), .QN(r1)", ".SI(read_data[1]), .QN(r1)")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "net read_data[1] has no cell driver and reaches fakeram_256x128 u_ram pin rd_out" in result.stdout


def test_wrong_scan_input_fails(tmp_path):
    bad = GOOD.replace(".SI(scan_in[1])", ".SI(scan_in[0])")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "reaches scan_in[0] instead of scan_in[1]" in result.stdout


def test_scan_output_off_chain_fails(tmp_path):
    bad = GOOD.replace("assign scan_out[1] = out1;", "assign scan_out[1] = d;")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "reaches d instead of scan_in[1]" in result.stdout


def test_loop_fails(tmp_path):
    bad = GOOD.replace(".SI(scan_in[1]), .QN(r0)", ".SI(r1), .QN(r0)")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "loop at net r1" in result.stdout


def test_mixed_domains_fail(tmp_path):
    bad = GOOD.replace("g1 (.CLK(clk2)", "g1 (.CLK(clk)")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "mixed clock domains: clk, clk2" in result.stdout


def test_path_through_logic_fails(tmp_path):
    bad = GOOD.replace("INVx1_ASAP7_75t_R out_inverter (.A(q2), .Y(out0));",
                       "NAND2xp5_ASAP7_75t_R out_gate (.A(q2), .B(d), .Y(out0));")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "scan path passes through NAND2xp5_ASAP7_75t_R out_gate" in result.stdout


def test_unparsed_statement_fails(tmp_path):
    bad = GOOD.replace(" TAPCELL_ASAP7_75t_R tap ();", " parameter WIDTH = 2;")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "cannot trace" in result.stdout
    assert "unparsed statement" in result.stdout


def test_unreadable_text_fails(tmp_path):
    bad = GOOD.replace(" TAPCELL_ASAP7_75t_R tap ();", " always @(posedge clk) hold <= d;")
    result, table = run_trace(tmp_path, bad)
    assert result.returncode == 1, result.stdout
    assert "unreadable text" in result.stdout


def test_missing_netlist_fails(tmp_path):
    command = [sys.executable, str(TRACE), str(tmp_path / "none.v"), "--table", str(tmp_path / "table.svh")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    assert "cannot trace" in result.stdout


def test_missing_scan_output_fails(tmp_path):
    result, table = run_trace(tmp_path, GOOD, chains=3)
    assert result.returncode == 1, result.stdout
    assert "scan_out[2] is not an output of the netlist" in result.stdout


def test_shift_count_by_edge():
    spec = importlib.util.spec_from_file_location("scan_chains", TRACE)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    assert module.shift_count([True] * 5) == 5
    assert module.shift_count([False, False]) == 1
    assert module.shift_count([True, False]) == 1
    assert module.shift_count([False, True]) == 1
