# =============================================================================
# test_unit_picture.py : the unit picture refuses incomplete layouts
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "unit_picture.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
        PLATFORM / "lef" / "fakeregfile_128x64.lef",
        PLATFORM / "lef" / "fakeram_256x128.lef"]

# Macros of the floorplan, in um
FIFO_MACROS = [(f"u_port_fifo\\[{port}\\].u_ram_{half}.u_ram", 10 + 20 * index + 60 * (port % 2), 110 if port < 2 else 5)
               for port in range(4) for index, half in enumerate(("low", "high"))]
BANKS = [(f"u_spill.u_bank\\[{bank}\\].u_ram", 150 + 22 * bank, 5) for bank in range(4)]

# One named cell a unit, and unnamed logic between them
CELLS = ["u_ingress\\[0\\].valid_q$_DFF_P_", "u_port_fifo\\[1\\].count_q$_DFF_P_", "u_merge1.state_q$_DFF_P_",
         "u_copy\\[2\\].busy_q$_DFF_P_", "u_run_manager.free_q$_DFF_P_", "u_spill.grant_q$_DFF_P_",
         "u_prefetch.head_q$_DFF_P_", "u_merge2.winner_q$_DFF_P_", "u_streamer.tx_tvalid$_DFF_P_",
         "u_registers.hrdata_q$_DFF_P_", "u_snapshot_rx.toggle_q$_DFF_P_", "_000001_", "hold1"]

PINS = [("rx0_tvalid", 0, 100), ("rx_clk", 0, 90), ("tx_tvalid", 300, 150), ("tx_tready", 300, 140),
        ("ahb_hsel", 150, 200), ("hclk", 160, 200), ("core_clk", 10, 0), ("scan_in[0]", 40, 0)]


def write_layout(path, macros=None, cells=None, pins=None):
    macros = FIFO_MACROS + BANKS if macros is None else macros
    cells = CELLS if cells is None else cells
    pins = PINS if pins is None else pins
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tiny ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 300000 200000 ) ;",
             "ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5000 BY 1 STEP 54 0 ;",
             "ROW ROW_1 asap7sc7p5t 2160 197570 N DO 5000 BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(macros) + len(cells)} ;"]
    for name, x, y in macros:
        master = "fakeram_256x128" if "u_bank" in name else "fakeregfile_128x64"
        lines.append(f"    - {name} {master} + FIXED ( {x * 1000} {y * 1000} ) N ;")
    for index, name in enumerate(cells):
        lines.append(f"    - {name} NAND2xp33_ASAP7_75t_R + PLACED ( {100000 + index * 2000} 100000 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {x * 1000} {y * 1000} ) N ;")
    lines.append("END PINS")
    lines += ["NETS 1 ;", "    - n1 ( _000001_ Y ) ( u_merge2.winner_q$_DFF_P_ A ) ;", "END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def draw(layout, picture):
    if not all(lef.exists() for lef in LEFS):
        pytest.fail(f"platform LEFs missing under {PLATFORM}")
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--lef", *map(str, LEFS),
               "--out", str(picture), "--width", "600"]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_complete_layout_is_drawn(tmp_path):
    picture = tmp_path / "layout.png"
    result = draw(write_layout(tmp_path / "good.def"), picture)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 of 1 unnamed logic cells by their nets" in result.stdout
    data = picture.read_bytes()
    assert data.startswith(b"\x89PNG\r\n\x1a\n")
    assert int.from_bytes(data[16:20], "big") == 600


def test_layout_without_components_fails(tmp_path):
    picture = tmp_path / "layout.png"
    result = draw(write_layout(tmp_path / "empty.def", macros=[], cells=[]), picture)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no components" in result.stdout
    assert not picture.exists()


def test_missing_macro_fails(tmp_path):
    picture = tmp_path / "layout.png"
    result = draw(write_layout(tmp_path / "bank.def", macros=FIFO_MACROS + BANKS[:3]), picture)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "macros missing: u_spill.u_bank[3]" in result.stdout
    assert not picture.exists()


def test_unit_without_cells_fails(tmp_path):
    cells = [name for name in CELLS if not name.startswith("u_prefetch")]
    result = draw(write_layout(tmp_path / "unit.def", cells=cells), tmp_path / "layout.png")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no cell named for the units prefetcher" in result.stdout


def test_pin_of_no_interface_fails(tmp_path):
    result = draw(write_layout(tmp_path / "pin.def", pins=PINS + [("debug_out", 300, 20)]), tmp_path / "layout.png")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pin debug_out belongs to no interface" in result.stdout
