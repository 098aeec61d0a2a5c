"""The floorplan check must reject a layout that breaks the plan."""

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
LEF_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
]


USED_CASE = ROOT / "tests" / "cases" / "floorplan_used_bad"


def run_check(case=CASE, *arguments):
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--floorplan", str(CASE / "floorplan.def"),
        "--placed", str(case / "placed.def"), "--legal",
        "--config", str(CASE / "config.mk"),
        "--pdn", str(ROOT / "flow" / "pdn.tcl"),
        "--spares", str(case / "spares.txt"),
        "--lef", *[str(LEF_DIR / name) for name in LEFS],
        *arguments,
    ]
    return subprocess.run(command, capture_output=True, text=True)


def spare_faults(result, names=("spare_north_flop_0", "spare_north_flop_1", "spare_north_inv_0",
                                "spare_north_inv_1")):
    return [line for line in result.stdout.splitlines()
            if line.startswith("FAULT") and any(name in line for name in names)]


def write_record(path, spares, flops=None):
    entries = [{"instance": name, "function": name.split("_")[2], "cluster": name.split("_")[1]} for name in spares]
    if flops is None:
        flops = [name for name in spares if "_flop_" in name]
    path.write_text(json.dumps({"spares": entries, "flops": [{"instance": name} for name in flops]}))
    return path


def test_bad_floorplan_is_rejected():
    result = run_check()
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "die is 0.000 0.000 104.320 104.320 um, not DIE_AREA",
        "rows cover 2.160 2.160 102.168 102.060 um, not CORE_AREA",
        "utilization at the floorplan",
        "core outline is 1.00:1",
        "macro u_bank_b has a halo of None",
        "macro u_steer has a halo of [0.5, 0.5, 0.5, 0.5]",
        "a row at y = 50.22 um enters the keep-out of macro u_bank_a",
        "cell u_flop lies in the keep-out",
        "2 buffer banks, not 16",
        "pin ing_meta_valid is on the south edge, not the north",
        "signal pin clk is on M8",
        "MAX_ROUTING_LAYER is M9",
        "supply pin VDD is not on M9 alone",
        "supply net VDD has no M8 straps",
        "scan chain 0 is not stitched",
        "1 scan flops are in no chain",
        "spare cluster north holds 0 flop, not 1",
        "spare spare_north_inv_0 drives u_flop D from Y",
        "input A of spare spare_north_inv_1 is not tied by a tie cell of north",
        "from every spare cluster, over 10.0 um",
        "tie spare_north_tie_0 holds 1 pins, over 0",
    ]
    for text in expected:
        assert text in result.stdout, f"missing fault: {text}\n{result.stdout}"


def test_grade_settings_start_from_the_base():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan

    base = check_floorplan.read_config(str(ROOT / "flow" / "config.mk"))
    grade = check_floorplan.read_config(str(ROOT / "flow" / "rrb_900" / "config.mk"))
    assert grade["DIE_AREA"] == base["DIE_AREA"]
    assert grade["CORE_AREA"] == base["CORE_AREA"]
    assert grade["SDC_FILE"].endswith("constraints/rrb_900_func.sdc")
    assert base["SDC_FILE"].endswith("constraints/rrb_func.sdc")


def test_missing_included_settings_fail(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan

    config = tmp_path / "level" / "config.mk"
    config.parent.mkdir()
    config.write_text("include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk\n")
    try:
        check_floorplan.read_config(str(config))
    except FileNotFoundError:
        return
    raise AssertionError("an include of a missing file was read as empty settings")


def test_record_short_of_used_spares_is_rejected():
    # the record lists one flop and one inverter, and leaves out the other two that the layout wires in
    result = run_check(USED_CASE, "--used", str(USED_CASE / "record.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "used spares: the record lists 2, 2 of them in the layout" in result.stdout
    assert "scan chain 0: 2 flops, 1 used spare among them" in result.stdout
    faults = spare_faults(result)
    expected = [
        "scan chain 0 holds the spare spare_north_flop_1, which the record does not list",
        "spare spare_north_flop_1 drives PIN scan_out[0] from QN",
        "input SI of spare spare_north_flop_1 is not tied by a tie cell of north",
        "input CLK of spare spare_north_flop_1 is not tied by a tie cell of north",
        "spare flop spare_north_flop_1 is on a clock net clk",
        "spare spare_north_inv_1 drives u_flop D from Y",
    ]
    for text in expected:
        assert any(text in line for line in faults), f"missing fault: {text}\n{result.stdout}"
    listed = spare_faults(result, ("spare_north_flop_0", "spare_north_inv_0"))
    assert not listed, listed


def test_used_spares_without_record_are_rejected():
    result = run_check(USED_CASE)
    assert result.returncode == 1
    faults = spare_faults(result)
    assert any("scan chain 0 holds the spare spare_north_flop_0" in line for line in faults), result.stdout
    assert any("spare spare_north_inv_0 drives spare_north_flop_0 D from Y" in line for line in faults), result.stdout
    assert any("spare flop spare_north_flop_0 is on a clock net clk" in line for line in faults), result.stdout


def test_full_record_accepts_the_used_spares(tmp_path):
    record = write_record(tmp_path / "record.json", ["spare_north_flop_0", "spare_north_flop_1",
                                                     "spare_north_inv_0", "spare_north_inv_1"])
    result = run_check(USED_CASE, "--used", str(record))
    assert "scan chain 0: 3 flops, 2 used spares among them" in result.stdout
    assert not spare_faults(result), result.stdout
    assert "scan chain 0 does not end" not in result.stdout


def test_used_spare_that_drives_nothing_is_rejected(tmp_path):
    record = write_record(tmp_path / "record.json", ["spare_north_flop_0", "spare_north_flop_1",
                                                     "spare_north_inv_0", "spare_north_inv_1"])
    placed = (USED_CASE / "placed.def").read_text().replace("( spare_north_inv_1 Y ) ", "")
    case = tmp_path / "case"
    case.mkdir()
    (case / "placed.def").write_text(placed)
    (case / "spares.txt").write_text((USED_CASE / "spares.txt").read_text())
    result = run_check(case, "--used", str(record))
    assert result.returncode == 1
    assert "FAULT: the used spare spare_north_inv_1 drives nothing" in result.stdout


def test_used_spare_with_an_undriven_input_is_rejected(tmp_path):
    record = write_record(tmp_path / "record.json", ["spare_north_flop_0", "spare_north_flop_1",
                                                     "spare_north_inv_0", "spare_north_inv_1"])
    placed = (USED_CASE / "placed.def").read_text().replace("( spare_north_tie_0 L ) ", "")
    placed = placed.replace("( spare_north_flop_0 SE ) ", "")
    case = tmp_path / "case"
    case.mkdir()
    (case / "placed.def").write_text(placed)
    (case / "spares.txt").write_text((USED_CASE / "spares.txt").read_text())
    result = run_check(case, "--used", str(record))
    assert result.returncode == 1
    assert "FAULT: input A of the used spare spare_north_inv_1 has no driver" in result.stdout
    assert "FAULT: input SE of the used spare spare_north_flop_0 has no driver" in result.stdout
    driven = [line for line in result.stdout.splitlines() if "has no driver" in line]
    assert len(driven) == 2, result.stdout


def test_used_flop_off_the_chains_is_rejected(tmp_path):
    record = write_record(tmp_path / "record.json", ["spare_north_flop_0", "spare_north_flop_1",
                                                     "spare_north_inv_0", "spare_north_inv_1"])
    placed = (USED_CASE / "placed.def").read_text()
    placed = placed.replace("( spare_north_flop_1 SI ) ( spare_north_inv_0 A )", "( spare_north_inv_0 A ) ( PIN scan_out[0] )")
    placed = placed.replace("- scan_out[0] ( spare_north_flop_1 QN ) ( PIN scan_out[0] )",
                            "- flop_qn ( spare_north_flop_1 QN ) ( spare_north_flop_1 SI )")
    case = tmp_path / "case"
    case.mkdir()
    (case / "placed.def").write_text(placed)
    (case / "spares.txt").write_text((USED_CASE / "spares.txt").read_text())
    result = run_check(case, "--used", str(record))
    assert result.returncode == 1
    assert "scan chain 0: 2 flops, 1 used spare among them" in result.stdout
    assert "FAULT: 1 scan flops are in no chain, such as spare_north_flop_1" in result.stdout


def test_record_of_names_that_are_no_used_spares_is_rejected(tmp_path):
    record = tmp_path / "record.json"
    record.write_text(json.dumps({"spares": [
        {"instance": "spare_north_flop_0", "function": "flop", "cluster": "north"},
        {"instance": "spare_north_inv_0", "function": "inv", "cluster": "south"},
        {"instance": "spare_north_nand2_0", "function": "nand2", "cluster": "north"},
        {"instance": "u_flop", "function": "flop", "cluster": "north"},
        {"instance": "spare_north_tie_0", "function": "tie", "cluster": "north"},
    ], "flops": [{"instance": "spare_north_flop_0"}, {"instance": "u_flop"}]}))
    result = run_check(USED_CASE, "--used", str(record))
    assert result.returncode == 1
    for text in [
        "the record gives spare_north_inv_0 as inv of south",
        "the record lists spare_north_nand2_0, which the layout does not hold",
        "the record lists u_flop, which is not a spare",
        "the record lists spare_north_tie_0, which is not a spare",
    ]:
        assert f"FAULT: {text}" in result.stdout, f"missing fault: {text}\n{result.stdout}"


def test_unreadable_record_fails(tmp_path):
    broken = tmp_path / "broken.json"
    broken.write_text('{"spares": [')
    no_flops = write_record(tmp_path / "no_flops.json", ["spare_north_flop_0"], flops=[])
    stray_flop = write_record(tmp_path / "stray_flop.json", ["spare_north_inv_0"], flops=["spare_north_inv_0"])
    twice = write_record(tmp_path / "twice.json", ["spare_north_inv_0", "spare_north_inv_0"])
    no_cluster = tmp_path / "no_cluster.json"
    no_cluster.write_text(json.dumps({"spares": [{"instance": "spare_north_inv_0", "function": "inv"}], "flops": []}))
    cases = {
        tmp_path / "missing.json": "cannot be read",
        broken: "cannot be read",
        no_flops: "spare flop spare_north_flop_0 has no entry in its flops list",
        stray_flop: "flop spare_north_inv_0 is not a flop of its spares list",
        twice: "lists spare_north_inv_0 twice",
        no_cluster: "needs an instance, a function and a cluster",
    }
    for path, text in cases.items():
        result = run_check(USED_CASE, "--used", str(path))
        assert result.returncode == 1
        assert any(line.startswith("FAULT: record") and text in line
                   for line in result.stdout.splitlines()), result.stdout
