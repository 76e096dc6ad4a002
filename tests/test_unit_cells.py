# =============================================================================
# test_unit_cells.py : unit cell table from a small netlist
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "unit_cells.py"
sys.path.insert(0, str(ROOT / "scripts"))

import unit_cells  # noqa: E402
from check_floorplan import ParseError  # noqa: E402

LEF = """\
VERSION 5.8 ;
MACRO NAND2_TEST
  CLASS CORE ;
  SIZE 0.25 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2_TEST
MACRO DFFHQN_TEST
  CLASS CORE ;
  SIZE 1.00 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQN_TEST
MACRO ram_test
  CLASS BLOCK ;
  SIZE 10.0 BY 20.0 ;
END ram_test
END LIBRARY
"""

# One register a unit, the flat names that synthesis gives them
REGISTERS = ["u_ingress[0].valid_q", "u_port_fifo[1].count_q", "u_merge1.state_q", "u_copy[2].busy_q",
             "u_run_manager.free_q", "u_spill.grant_q", "u_prefetch.head_q", "u_merge2.winner_q",
             "u_streamer.tx_tvalid", "u_registers.hrdata_q", "u_snapshot_rx.toggle_q"]


def netlist_text(extra=""):
    lines = ["/* synthetic */", "module tiny(clk, a,", "    y);", "  input clk;", "  input [1:0] a;",
             "  output y;", "  wire _000001_;", "  wire [1:0] _000009_;",
             "  ram_test \\u_spill.u_bank[0].u_ram  (", "    .clk(clk),",
             "    .dout({ _000009_[1], _000009_[0] })", "  );"]
    for index, name in enumerate(REGISTERS):
        lines += [f"  DFFHQN_TEST \\{name}$_DFF_P_  (", "    .CLK(clk),",
                  f"    .D(_00010{index}_),", f"    .QN(_00020{index}_)", "  );"]

    # The merge register's logic, one cell fed by it and one joined to ports only
    lines += ["  NAND2_TEST _000001_ (", "    .A(_000207_),", "    .B(1'b0),", "    .Y(_000107_)", "  );",
              "  NAND2_TEST _000002_ (", "    .A(a[0]),", "    .B(a[1]),", "    .Y(y)", "  );"]
    lines += [extra, "endmodule", ""]
    return "\n".join(lines)


def run_script(tmp_path, text):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    netlist = tmp_path / "tiny.v"
    netlist.write_text(text)
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_table_of_good_netlist(tmp_path):
    result = run_script(tmp_path, netlist_text())
    assert result.returncode == 0, result.stdout + result.stderr
    out = result.stdout
    assert out.startswith(".. list-table::")
    assert "   * - second merge\n     - 2\n     - 1\n     - 0.3\n" in out
    assert "   * - other\n     - 1\n     - 0\n     - 0.1\n" in out
    assert "   * - total\n     - 13\n     - 11\n     - 3.1\n     - 100.0 %" in out
    assert "tiny: 13 standard cells and 1 macros" in out
    assert "11 cells placed in a unit by name, 1 of 2 unnamed cells by their nets" in out
    assert "1 cells stayed other (0 named outside every unit, 1 unnamed" in out


def test_unreadable_line_fails(tmp_path):
    result = run_script(tmp_path, netlist_text("  assign y = a[0];"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "tiny.v:" in result.stdout and "cannot read 'assign y = a[0];'" in result.stdout
    assert "list-table" not in result.stdout


def test_bad_connection_fails(tmp_path):
    text = netlist_text().replace(".B(1'b0)", ".B(a[0] & a[1])")
    result = run_script(tmp_path, text)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cannot read the connection 'a[0] & a[1]'" in result.stdout


def test_cell_missing_from_lef_fails(tmp_path):
    text = netlist_text().replace("NAND2_TEST _000002_", "NOR2_TEST _000002_")
    result = run_script(tmp_path, text)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no LEF size for NOR2_TEST (_000002_)" in result.stdout


def test_missing_unit_fails(tmp_path):
    text = netlist_text().replace("u_prefetch.head_q", "u_debug.head_q")
    result = run_script(tmp_path, text)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no cell named for the units prefetcher" in result.stdout


def test_cell_without_row_breaks_totals(tmp_path):
    netlist = tmp_path / "tiny.v"
    netlist.write_text(netlist_text())
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    masters = unit_cells.read_lef([lef])
    design = unit_cells.read_netlist(netlist)
    kinds = unit_cells.classify(design, masters)
    with pytest.raises(ParseError, match="the units hold 11 cells, the netlist 13"):
        unit_cells.tally(design, masters, kinds)
