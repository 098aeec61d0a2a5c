"""The metal-only check must pass a layout that keeps to the spare plan and
reject each way of leaving it, on small layouts written here."""

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_metal.py"

PLAN = """\
mixes standard
cell flop SDFHx1_ASAP7_75t_R 2
cell inv INVx1_ASAP7_75t_L 1
cell ao21 AO21x1_ASAP7_75t_L 2
tie TIELOx1_ASAP7_75t_L 12
reach 50
cluster bus 1 standard u_ctrl.reg_*
"""

SPARE_FLOP = "spare_bus_flop_0"
SPARE_GATE = "spare_bus_ao21_0"
STAGE = "u_sync.stage1$_DFF_P_"


def flop(chain, position):
    if (chain, position) == (1, 0):
        return STAGE
    return f"u_regs.r{chain}\\[{position}\\]$_DFF_P_"


def base_layout():
    """Components {name: [master, x, y]} and nets {name: [(instance, pin)]}."""
    cells = {
        "clkbuf_root": ["BUFx4_ASAP7_75t_R", 1000, 1000],
        "clkbuf_leaf_0_clk": ["BUFx4_ASAP7_75t_R", 2000, 1000],
        "clkbuf_leaf_1_clk": ["BUFx4_ASAP7_75t_R", 9000, 1000],
        "clkbuf_port_0": ["BUFx4_ASAP7_75t_R", 3000, 1000],
        "clkbuf_leaf_0_hclk": ["BUFx4_ASAP7_75t_R", 4000, 1000],
        "u_gate.icg": ["ICGx1_ASAP7_75t_R", 5000, 1000],
        "clkbuf_spares": ["BUFx4_ASAP7_75t_R", 6000, 1000],
        "u_logic.g0": ["INVx1_ASAP7_75t_L", 7000, 2000],
        "u_logic.g1": ["AO21x1_ASAP7_75t_L", 7500, 2000],
        "u_logic.g2": ["INVx1_ASAP7_75t_L", 8000, 2000],
        "spare_bus_tie_0": ["TIELOx1_ASAP7_75t_L", 20000, 5000],
        SPARE_FLOP: ["SDFHx1_ASAP7_75t_R", 20000, 5270],
        "spare_bus_flop_1": ["SDFHx1_ASAP7_75t_R", 21000, 5270],
        "spare_bus_inv_0": ["INVx1_ASAP7_75t_L", 22000, 5270],
        SPARE_GATE: ["AO21x1_ASAP7_75t_L", 23000, 5270],
        "spare_bus_ao21_1": ["AO21x1_ASAP7_75t_L", 24000, 5270],
        "FILLER_0_1": ["FILLER_ASAP7_75t_R", 25000, 5270],
    }
    nets = {
        "clk": [("PIN", "clk"), ("clkbuf_root", "A")],
        "clknet_root": [("clkbuf_root", "Y"), ("clkbuf_leaf_0_clk", "A"), ("clkbuf_leaf_1_clk", "A"),
                        ("clkbuf_port_0", "A"), ("u_gate.icg", "CLK"), ("clkbuf_spares", "A")],
        "clknet_leaf_0_clk": [("clkbuf_leaf_0_clk", "Y")],
        "clknet_leaf_1_clk": [("clkbuf_leaf_1_clk", "Y")],
        "clknet_port_0": [("clkbuf_port_0", "Y")],
        "clknet_gated": [("u_gate.icg", "GCLK")],
        "clknet_spares": [("clkbuf_spares", "Y")],
        "hclk": [("PIN", "hclk"), ("clkbuf_leaf_0_hclk", "A")],
        "clknet_leaf_0_hclk": [("clkbuf_leaf_0_hclk", "Y")],
        "scan_en": [("PIN", "scan_en")],
        "data": [("PIN", "data"), ("u_logic.g0", "A"), ("u_logic.g1", "A1"), ("u_logic.g1", "A2"),
                 ("u_logic.g1", "B")],
        "n_g0": [("u_logic.g0", "Y"), ("u_logic.g2", "A")],
        "n_g1": [("u_logic.g1", "Y")],
        "n_g2": [("u_logic.g2", "Y")],
        "spare_bus_tie_0_net": [("spare_bus_tie_0", "L")],
    }
    for chain in range(8):
        leaf = "clknet_leaf_0_hclk" if chain == 7 else ("clknet_leaf_1_clk" if chain == 2 else "clknet_leaf_0_clk")
        previous = f"scan_in[{chain}]"
        nets[previous] = [("PIN", previous)]
        for position in range(2):
            name = flop(chain, position)
            cells[name] = ["SDFHx1_ASAP7_75t_R", 10000 + 1000 * position, 2000 + 1000 * chain]
            nets[previous].append((name, "SI"))
            nets[leaf].append((name, "CLK"))
            nets["scan_en"].append((name, "SE"))
            nets["n_g1"].append((name, "D"))
            previous = f"q_{chain}_{position}"
            nets[previous] = [(name, "QN")]
        nets[previous].append(("PIN", f"scan_out[{chain}]"))
    nets["q_0_1"].append(("u_logic.g2", "A"))
    nets["n_g0"].remove(("u_logic.g2", "A"))
    for name, (master, _x, _y) in cells.items():
        if name.startswith("spare_") and "_tie_" not in name:
            pins = {"SDFH": ["CLK", "D", "SE", "SI"], "INV": ["A"], "AO21": ["A1", "A2", "B"]}
            for prefix, inputs in pins.items():
                if master.startswith(prefix):
                    nets["spare_bus_tie_0_net"].extend((name, pin) for pin in inputs)
    return cells, nets


def metal_layout():
    """The spare flop after the first flop of chain 0, on its leaf, loaded
    by the spare AO21 as a hold mux; the AO21 takes over g2's output net."""
    cells, nets = base_layout()
    tie = nets["spare_bus_tie_0_net"]
    for pin in ("CLK", "D", "SE", "SI"):
        tie.remove((SPARE_FLOP, pin))
    for pin in ("A1", "A2", "B"):
        tie.remove((SPARE_GATE, pin))
    following = flop(0, 1)
    nets["q_0_0"].remove((following, "SI"))
    nets["q_0_0"].append((SPARE_FLOP, "SI"))
    nets["spare_q"] = [(SPARE_FLOP, "QN"), (following, "SI"), (SPARE_GATE, "A1")]
    nets["clknet_leaf_0_clk"].append((SPARE_FLOP, "CLK"))
    nets["scan_en"].append((SPARE_FLOP, "SE"))
    nets["data"].append((SPARE_GATE, "A2"))
    nets["n_g0"].append((SPARE_GATE, "B"))
    nets["spare_d"] = [(SPARE_GATE, "Y"), (SPARE_FLOP, "D")]
    return cells, nets


def record():
    return {
        "level": "rrb_eco_metal",
        "spares": [{"instance": SPARE_GATE, "function": "ao21", "cluster": "bus",
                    "master": "AO21x1_ASAP7_75t_L", "takes": "eco_cell_1", "distance_um": 3.0}],
        "flops": [{"instance": SPARE_FLOP, "register": "u_ctrl.floor_q[0]", "clock": "clk",
                   "leaf": "clknet_leaf_0_clk", "after": "u_regs.r0[0]",
                   "neighbours": ["u_regs.r0[0]", "u_regs.r0[1]$_DFF_P_"]}],
        "base_changes": [{"instance": "u_regs.r0[1]$_DFF_P_", "pin": "SI", "reason": "chain"}],
        "dead_gates": [],
    }


def arrivals():
    return {"slow": {SPARE_FLOP: 120.0, "u_regs.r0[0]$_DFF_P_": 118.5, "u_regs.r0[1]$_DFF_P_": 126.0},
            "fast": {SPARE_FLOP: 60.0, "u_regs.r0[0]$_DFF_P_": 59.0, "u_regs.r0[1]$_DFF_P_": 64.0}}


def write_def(path, cells, nets, tail="END DESIGN\n"):
    lines = ["VERSION 5.8 ;", "DESIGN rrb ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
    for name, (master, x, y) in cells.items():
        source = "+ SOURCE DIST " if name.startswith("FILLER") else ""
        lines.append(f"    - {name} {master} {source}+ PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER", "      + ROUTED M1 ( 0 0 ) ( 10 0 ) ;",
              "END SPECIALNETS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        connections = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        lines.append(f"    - {name} {connections} + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 100 100 ) ( 200 * )")
        lines.append("      NEW M3 ( 200 100 ) ( * 300 ) ;")
    lines.append("END NETS")
    path.write_text("\n".join(lines) + "\n" + tail)


def run(tmp_path, metal=None, base=None, record_data=None, arrival_data=None, bad=None, frozen=None):
    base_cells, base_nets = base or base_layout()
    metal_cells, metal_nets = metal or metal_layout()
    write_def(tmp_path / "base.def", base_cells, base_nets)
    write_def(tmp_path / "metal.def", metal_cells, metal_nets)
    (tmp_path / "spares.txt").write_text(PLAN)
    (tmp_path / "record.json").write_text(json.dumps(record_data or record()))
    (tmp_path / "arrivals.json").write_text(json.dumps(arrival_data or arrivals()))
    command = [sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.def"),
               "--metal", str(tmp_path / "metal.def"), "--spares", str(tmp_path / "spares.txt"),
               "--record", str(tmp_path / "record.json"), "--arrivals", str(tmp_path / "arrivals.json")]
    if bad:
        (tmp_path / "case.txt").write_text(bad)
        command += ["--bad", str(tmp_path / "case.txt")]
    if frozen is not None:
        (tmp_path / "level.toml").write_text(frozen)
        command += ["--frozen", str(tmp_path / "level.toml")]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_layout_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "metal checks: pass" in result.stdout
    assert "  bus        flop           2     1     1" in result.stdout
    assert "  bus        ao21           2     1     1" in result.stdout
    assert "chain 0: 2 flops in the base, 3 in the metal layout, spares spare_bus_flop_0" in result.stdout
    assert "widest slow 6.0 ps, fast 4.0 ps" in result.stdout


def rewired_base_gate():
    cells, nets = metal_layout()
    nets["n_g2"].remove(("u_logic.g2", "Y"))
    nets["spare_d"].append(("u_logic.g2", "Y"))
    nets["spare_d"].remove((SPARE_GATE, "Y"))
    nets["n_g2"].append((SPARE_GATE, "Y"))
    return cells, nets


def moved_cell():
    cells, nets = metal_layout()
    cells["u_logic.g0"][1] += 54
    return cells, nets


def added_cell():
    cells, nets = metal_layout()
    cells["eco_buf_0"] = ["BUFx2_ASAP7_75t_L", 30000, 5000]
    return cells, nets


def unlisted_spare():
    cells, nets = metal_layout()
    nets["spare_bus_tie_0_net"].remove(("spare_bus_inv_0", "A"))
    nets["n_g1"].append(("spare_bus_inv_0", "A"))
    nets["n_inv"] = [("spare_bus_inv_0", "Y"), ("u_logic.g2", "A")]
    nets["q_0_1"].remove(("u_logic.g2", "A"))
    return cells, nets


def second_driver():
    cells, nets = metal_layout()
    nets["spare_d"].remove((SPARE_GATE, "Y"))
    nets["n_g1"].append((SPARE_GATE, "Y"))
    return cells, nets


def on_leaf(leaf):
    def layout():
        cells, nets = metal_layout()
        nets["clknet_leaf_0_clk"].remove((SPARE_FLOP, "CLK"))
        nets[leaf].append((SPARE_FLOP, "CLK"))
        return cells, nets
    return layout


def with_record(**changes):
    def edited():
        entry = record()
        entry["flops"][0].update(changes)
        return entry
    return edited


def without_arrival(corner, name):
    def edited():
        entry = arrivals()
        del entry[corner][name]
        return entry
    return edited


def off_chain():
    cells, nets = metal_layout()
    following = flop(0, 1)
    nets["spare_q"].remove((following, "SI"))
    nets["q_0_0"].append((following, "SI"))
    nets["q_0_0"].remove((SPARE_FLOP, "SI"))
    nets["scan_en"].append((SPARE_FLOP, "SI"))
    return cells, nets


@pytest.mark.parametrize("metal, record_data, arrival_data, fault", [
    (rewired_base_gate, None, None, "not a spare: u_logic.g2 (INVx1_ASAP7_75t_L) takes Y on spare_d"),
    (moved_cell, None, None, "instance moved or resized: u_logic.g0"),
    (added_cell, None, None, "instance added: eco_buf_0"),
    (unlisted_spare, None, None, "spare spare_bus_inv_0 (INVx1_ASAP7_75t_L) was connected, but the record does not list it"),
    (second_driver, None, None, "net n_g1 has 2 drivers"),
    (None, with_record(leaf="clknet_leaf_1_clk"), None, "is on clknet_leaf_0_clk, not on the record's leaf"),
    (on_leaf("clknet_port_0"), with_record(leaf="clknet_port_0"), None, "a port register's own leaf"),
    (on_leaf("clknet_gated"), with_record(leaf="clknet_gated"), None, "behind the clock gate u_gate.icg"),
    (on_leaf("clknet_spares"), with_record(leaf="clknet_spares"), None, "which clocks spares only"),
    (on_leaf("clknet_leaf_0_hclk"), with_record(leaf="clknet_leaf_0_hclk"), None, "a leaf of hclk, not of clk"),
    (None, with_record(neighbours=[]), None, "has no neighbours in the record"),
    (None, None, without_arrival("fast", "u_regs.r0[1]$_DFF_P_"),
     "no fast arrival at u_regs.r0[1]$_DFF_P_, the neighbour of spare_bus_flop_0"),
    (None, with_record(after="u_regs.r1[1]"), None, "follows u_regs.r0[0]$_DFF_P_, not u_regs.r1[1] of the record"),
    (off_chain, None, None, "spare flop spare_bus_flop_0 is on no chain"),
])
def test_bad_layout_is_rejected(tmp_path, metal, record_data, arrival_data, fault):
    result = run(tmp_path, metal=metal() if metal else None,
                 record_data=record_data() if record_data else None,
                 arrival_data=arrival_data() if arrival_data else None)
    assert result.returncode == 1, result.stdout + result.stderr
    assert fault in result.stdout, result.stdout


@pytest.mark.parametrize("case, fault", [
    ("fault=not_spare\n", "not a spare: u_logic.g1 (AO21x1_ASAP7_75t_L) takes A1 on spare_q"),
    ("fault=leaf\ncorner=fast\nshift=25\n",
     "leaf window: spare_bus_flop_0 on clknet_leaf_0_clk is 26.0 ps from u_regs.r0[0] at fast, over the 15 ps window"),
    ("fault=sync\nstage=u_sync.stage1\n",
     "chain 1: spare spare_bus_flop_0 follows the synchronizer's first stage u_sync.stage1$_DFF_P_"),
])
def test_bad_case_is_rejected(tmp_path, case, fault):
    result = run(tmp_path, bad=case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert fault in result.stdout, result.stdout
    kind = fault.split(":")[0]
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAULT")]
    assert all(line.startswith(f"FAULT {kind}:") for line in faults), result.stdout


def test_unreadable_inputs_fail(tmp_path):
    cells, nets = metal_layout()
    write_def(tmp_path / "cut.def", cells, nets, tail="")
    assert run(tmp_path).returncode == 0
    for argument, value, message in [
        ("--metal", tmp_path / "cut.def", "no END DESIGN"),
        ("--metal", tmp_path / "absent.def", "No such file"),
        ("--arrivals", tmp_path / "absent.json", "No such file"),
        ("--spares", tmp_path / "absent.txt", "No such file"),
    ]:
        command = [sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.def"),
                   "--metal", str(tmp_path / "metal.def"), "--spares", str(tmp_path / "spares.txt"),
                   "--record", str(tmp_path / "record.json"), "--arrivals", str(tmp_path / "arrivals.json")]
        command[command.index(argument) + 1] = str(value)
        result = subprocess.run(command, capture_output=True, text=True)
        assert result.returncode == 2, (argument, result.stdout)
        assert message in result.stdout, result.stdout


def test_unparsed_lines_fail(tmp_path):
    assert run(tmp_path).returncode == 0
    cells, nets = metal_layout()
    text = (tmp_path / "metal.def").read_text()
    variants = {
        "routing": (text.replace("      NEW M3 ( 200 100 ) ( * 300 ) ;", "      ( 200 100 ) ;", 1), "unparsed line"),
        "option": (text.replace("+ USE SIGNAL", "+ GARBLED SIGNAL", 1), "unparsed option"),
        "count": (text.replace(f"COMPONENTS {len(cells)} ;", f"COMPONENTS {len(cells) + 1} ;"), "declares"),
        "place": (text.replace("+ PLACED ( 1000 1000 ) N", "+ PLACED 1000 1000 N", 1), "unparsed"),
    }
    for name, (variant, message) in variants.items():
        path = tmp_path / f"{name}.def"
        path.write_text(variant)
        command = [sys.executable, str(SCRIPT), "--base", str(tmp_path / "metal.def"), "--metal", str(path),
                   "--spares", str(tmp_path / "spares.txt"), "--record", str(tmp_path / "record.json"),
                   "--arrivals", str(tmp_path / "arrivals.json")]
        result = subprocess.run(command, capture_output=True, text=True)
        assert result.returncode == 2, (name, result.stdout)
        assert message in result.stdout, (name, result.stdout)


def test_record_without_a_list_fails(tmp_path):
    entry = record()
    del entry["base_changes"]
    result = run(tmp_path, record_data=entry)
    assert result.returncode == 2, result.stdout
    assert "no base_changes" in result.stdout


def with_dead_gate(layout):
    cells, nets = layout
    cells["u_logic.g3"] = ["INVx1_ASAP7_75t_L", 8500, 2000]
    nets["data"].append(("u_logic.g3", "A"))
    nets["n_g3"] = [("u_logic.g3", "Y")]
    return cells, nets


def test_dead_gate_keeps_its_pins(tmp_path):
    entry = record()
    entry["dead_gates"].append("u_logic.g3")
    base = with_dead_gate(base_layout())
    result = run(tmp_path, base=base, metal=with_dead_gate(metal_layout()), record_data=entry)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 dead gates" in result.stdout

    cells, nets = with_dead_gate(metal_layout())
    nets["n_g3"].remove(("u_logic.g3", "Y"))
    result = run(tmp_path, base=base, metal=(cells, nets), record_data=entry)
    assert result.returncode == 1, result.stdout
    assert "u_logic.g3" in result.stdout

    cells, nets = with_dead_gate(metal_layout())
    nets["n_g3"].append(("u_logic.g2", "A"))
    nets["q_0_1"].remove(("u_logic.g2", "A"))
    result = run(tmp_path, base=base, metal=(cells, nets), record_data=entry)
    assert result.returncode == 1, result.stdout
    assert "dead gate u_logic.g3 still drives u_logic.g2" in result.stdout


def test_frozen_exceptions_name_the_spare_flops(tmp_path):
    result = run(tmp_path, frozen='[frozen]\nexcept = ["%s"]\n' % SPARE_FLOP)
    assert result.returncode == 0, result.stdout + result.stderr
    result = run(tmp_path, frozen='[frozen]\nexcept = ["spare_bus_flop_9"]\n')
    assert result.returncode == 1, result.stdout
    assert "joins a clock leaf and is not excepted" in result.stdout
    assert "is excepted in" in result.stdout
