"""The scan shift check must hold every spare flop that a record does not list off the chains."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift  # noqa: E402

# chain 0 runs through a base flop and two spare flops; a third spare flop is tied
NETLIST = """module rrb (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire hop_0;
  wire hop_1;
  wire used_d;

  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(hop_0));
  SDFHx1_ASAP7_75t_R spare_north_flop_0 (.CLK(clk), .D(used_d), .SE(scan_en), .SI(hop_0), .QN(hop_1));
  SDFHx1_ASAP7_75t_R spare_north_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hop_1), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R spare_north_flop_2 (.CLK(spare_north_tie_0_net), .D(spare_north_tie_0_net),
    .SE(spare_north_tie_0_net), .SI(spare_north_tie_0_net));
  INVx1_ASAP7_75t_L spare_north_inv_0 (.A(hop_1), .Y(used_d));
  TIELOx1_ASAP7_75t_L spare_north_tie_0 (.L(spare_north_tie_0_net));
endmodule
"""


def record(names):
    return {name: {"instance": name, "function": name.split("_")[2], "cluster": name.split("_")[1]}
            for name in names}


def check(tmp_path, used):
    path = tmp_path / "rrb.v"
    path.write_text(NETLIST)
    _, _, instances, assigns = scan_shift.read_netlist(path)
    chains = scan_shift.trace_chains(instances, assigns)
    return scan_shift.check_spares(chains, instances, used)


def test_spares_on_a_chain_without_record(tmp_path):
    faults, scan_flops = check(tmp_path, None)
    assert faults == ["chain 0 holds the spare flop spare_north_flop_0",
                      "chain 0 holds the spare flop spare_north_flop_1"]
    assert scan_flops == 1


def test_record_short_of_a_chained_spare(tmp_path, capsys):
    faults, scan_flops = check(tmp_path, record(["spare_north_flop_0", "spare_north_inv_0"]))
    assert faults == ["chain 0 holds the spare flop spare_north_flop_1, which the record does not list"]
    assert scan_flops == 2
    output = capsys.readouterr().out
    assert "the record lists 2 spares, 2 of them in the netlist, 1 of them spare flops" in output
    assert "used spare flops on chains: chain 0 (1)" in output


def test_full_record(tmp_path, capsys):
    faults, scan_flops = check(tmp_path, record(["spare_north_flop_0", "spare_north_flop_1", "spare_north_inv_0"]))
    assert faults == []
    assert scan_flops == 3
    assert "used spare flops on chains: chain 0 (2)" in capsys.readouterr().out


def test_used_flop_on_no_chain(tmp_path):
    faults, scan_flops = check(tmp_path, record(["spare_north_flop_0", "spare_north_flop_1", "spare_north_flop_2"]))
    assert faults == ["the used spare flop spare_north_flop_2 is on no chain"]
    assert scan_flops == 4


def test_listed_names_that_are_no_spares(tmp_path):
    used = record(["spare_north_flop_0", "spare_north_flop_1", "spare_south_inv_3", "spare_north_tie_0"])
    used["u_flop"] = {"instance": "u_flop", "function": "flop", "cluster": "north"}
    faults, _ = check(tmp_path, used)
    assert sorted(faults) == ["the record lists spare_north_tie_0, which is not a spare",
                              "the record lists spare_south_inv_3, which the layout does not hold",
                              "the record lists u_flop, which is not a spare"]


def test_unreadable_record_fails_before_the_simulation(tmp_path):
    netlist = tmp_path / "rrb.v"
    netlist.write_text(NETLIST)
    broken = tmp_path / "broken.json"
    broken.write_text(json.dumps({"spares": [{"instance": "spare_north_flop_0", "function": "flop",
                                              "cluster": "north"}]}))
    marker = tmp_path / "simulated"
    simulator = f"{sys.executable} -c \"open('{marker}', 'w')\""
    for path, text in [(broken, "has no spares and flops lists"), (tmp_path / "missing.json", "cannot be read")]:
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--netlist", str(netlist),
                                 "--work", str(tmp_path / "work"), "--simulator", simulator, "--used", str(path)],
                                capture_output=True, text=True)
        assert result.returncode == 1
        assert text in result.stdout, result.stdout
        assert not marker.exists()
