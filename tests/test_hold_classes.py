# =============================================================================
# test_hold_classes.py : hold-buffer classes of a small layout
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_classes.py"
sys.path.insert(0, str(ROOT / "scripts"))

import hold_classes  # noqa: E402
from check_floorplan import ParseError, read_def, read_lef  # noqa: E402


def lef_macro(name, size, pins, kind="CORE"):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {size[0]} BY {size[1]} ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    return lines + [f"END {name}"]


LEF = "\n".join(["VERSION 5.8 ;"]
                + lef_macro("BUFx2_TEST", (0.5, 0.27), [("A", "INPUT"), ("Y", "OUTPUT")])
                + lef_macro("NAND2_TEST", (0.25, 0.27), [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")])
                + lef_macro("SDFHx1_TEST", (1.0, 0.27), [("CLK", "INPUT"), ("D", "INPUT"), ("SI", "INPUT"),
                                                          ("SE", "INPUT"), ("QN", "OUTPUT")])
                + lef_macro("ram_test", (10.0, 20.0), [("clk", "INPUT"), ("dout", "OUTPUT")], kind="BLOCK")
                + ["END LIBRARY", ""])

COMPONENTS = [
    ("u_copy\\[0\\].walk_q$_DFF_P_", "SDFHx1_TEST"), ("u_run_manager.free_q$_DFF_P_", "SDFHx1_TEST"),
    ("u_streamer.beat_q$_DFF_P_", "SDFHx1_TEST"), ("u_prefetch.slot_q$_DFF_P_", "SDFHx1_TEST"),
    ("u_merge2.winner_q$_DFF_P_", "SDFHx1_TEST"), ("u_spill.u_bank\\[0\\].u_ram", "ram_test"),
    ("_000001_", "NAND2_TEST"), ("rebuffer1", "BUFx2_TEST"),
    ("hold1", "BUFx2_TEST"), ("hold2", "BUFx2_TEST"), ("hold3", "BUFx2_TEST"), ("hold4", "BUFx2_TEST"),
    ("hold5", "BUFx2_TEST"), ("hold6", "BUFx2_TEST"),
]

NETS = [
    # Scan hop through two hold buffers
    ("n1", [("u_copy\\[0\\].walk_q$_DFF_P_", "QN"), ("hold1", "A")]),
    ("n2", [("hold1", "Y"), ("hold2", "A")]),
    ("n3", [("hold2", "Y"), ("u_run_manager.free_q$_DFF_P_", "SI")]),
    # Macro output into a register
    ("n4", [("u_spill.u_bank\\[0\\].u_ram", "dout"), ("hold3", "A")]),
    ("n5", [("hold3", "Y"), ("u_streamer.beat_q$_DFF_P_", "D")]),
    # Functional path from logic, and the first hop from a scan input port
    ("n6", [("_000001_", "Y"), ("hold4", "A")]),
    ("n7", [("hold4", "Y"), ("u_merge2.winner_q$_DFF_P_", "D")]),
    ("scan_in[0]", [("PIN", "scan_in[0]"), ("hold5", "A")]),
    ("n8", [("hold5", "Y"), ("u_copy\\[0\\].walk_q$_DFF_P_", "SI")]),
    # Scan hop behind a buffer of the timing repair
    ("n9", [("u_prefetch.slot_q$_DFF_P_", "QN"), ("rebuffer1", "A")]),
    ("n10", [("rebuffer1", "Y"), ("hold6", "A")]),
    ("n11", [("hold6", "Y"), ("u_merge2.winner_q$_DFF_P_", "SI")]),
]


def write_layout(path, components=None, nets=None, declared=None):
    components = COMPONENTS if components is None else components
    nets = NETS if nets is None else nets
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tiny ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {len(components) if declared is None else declared} ;"]
    for index, (name, master) in enumerate(components):
        lines.append(f"    - {name} {master} + PLACED ( {index * 2000} 0 ) N ;")
    lines += ["END COMPONENTS", "PINS 1 ;",
              "    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;",
              "END PINS", f"NETS {len(nets)} ;"]
    for name, terms in nets:
        joined = " ".join(f"( {inst} {pin} )" for inst, pin in terms)
        lines.append(f"    - {name} {joined} + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def run_script(tmp_path, layout):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_classes_of_good_layout(tmp_path):
    result = run_script(tmp_path, write_layout(tmp_path / "good.def"))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[1].split() == ["scan", "hop", "2", "3", "0.41", "50.0%", "17.14%"]
    assert lines[2].split() == ["macro", "output", "1", "1", "0.14", "16.7%", "5.71%"]
    assert lines[3].split() == ["functional", "2", "2", "0.27", "33.3%", "11.43%"]
    assert lines[4].split() == ["total", "5", "6", "0.81", "100.0%", "34.29%"]
    assert "1 of the functional chains also end at a scan-in pin" in result.stdout
    pairs = lines[lines.index("start             end                 chains   cells") + 1:]
    assert [line.split() for line in pairs] == [["copy", "engines", "run", "manager", "1", "2"],
                                                ["prefetcher", "second", "merge", "1", "1"]]


def test_unknown_master_fails(tmp_path):
    components = COMPONENTS + [("odd", "NOSUCH_TEST")]
    result = run_script(tmp_path, write_layout(tmp_path / "master.def", components=components))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no LEF size for NOSUCH_TEST (odd)" in result.stdout


def test_unread_component_fails(tmp_path):
    result = run_script(tmp_path, write_layout(tmp_path / "count.def", declared=len(COMPONENTS) + 1))
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"COMPONENTS declares {len(COMPONENTS) + 1} entries, {len(COMPONENTS)} were read" in result.stdout


def test_pin_missing_from_master_fails(tmp_path):
    nets = NETS[:-1] + [("n11", [("hold6", "Z"), ("u_merge2.winner_q$_DFF_P_", "SI")])]
    result = run_script(tmp_path, write_layout(tmp_path / "pin.def", nets=nets))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "joins hold6/Z, a pin that BUFx2_TEST does not have" in result.stdout


def test_hold_name_on_logic_fails(tmp_path):
    components = COMPONENTS + [("hold7", "NAND2_TEST")]
    result = run_script(tmp_path, write_layout(tmp_path / "named.def", components=components))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "hold repair cell hold7 is a NAND2_TEST, not a buffer" in result.stdout


def test_undriven_hold_buffer_fails(tmp_path):
    nets = [net for net in NETS if net[0] != "n6"] + [("n6", [("hold4", "A")])]
    result = run_script(tmp_path, write_layout(tmp_path / "undriven.def", nets=nets))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "net n6 into hold4 has no driver" in result.stdout


def test_lost_buffer_breaks_totals(tmp_path, monkeypatch):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    layout = hold_classes.Layout(read_def(write_layout(tmp_path / "good.def")), read_lef([lef]))
    found = hold_classes.chains

    def short_chains(layout, holds):
        chains = found(layout, holds)
        chains[0]["members"] = chains[0]["members"][1:]
        return chains

    monkeypatch.setattr(hold_classes, "chains", short_chains)
    with pytest.raises(ParseError, match="the classes hold 5 hold buffers, the layout 6"):
        hold_classes.measure(layout)
