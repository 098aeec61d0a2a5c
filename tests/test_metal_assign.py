import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import metal_assign  # noqa: E402


def write(tmp_path, body):
    path = tmp_path / "mapped.v"
    path.write_text("module metal_cone (in_0, out_0);\n  input in_0;\n  output out_0;\n" + body + "endmodule\n")
    return str(path)


def test_gates_and_aliases_are_read(tmp_path):
    gates, aliases = metal_assign.read_mapped(write(
        tmp_path, "  wire n_0;\n  INVx1_ASAP7_75t_L _1_ (.A(in_0), .Y(n_0));\n  assign out_0 = n_0;\n"))
    assert gates == [{"name": "_1_", "master": "INVx1_ASAP7_75t_L", "pins": {"A": "in_0", "Y": "n_0"}}]
    assert aliases == [("out_0", "n_0")]


def test_a_constant_output_stops_the_stage(tmp_path):
    with pytest.raises(SystemExit, match="constant"):
        metal_assign.read_mapped(write(tmp_path, "  INVx1_ASAP7_75t_L _1_ (.A(in_0), .Y(n_0));\n"
                                                 "  assign out_0 = 1'b1;\n"))


def test_a_tied_pin_stops_the_stage(tmp_path):
    with pytest.raises(SystemExit, match="constant"):
        metal_assign.read_mapped(write(tmp_path, "  NAND2x1_ASAP7_75t_L _1_ (.A(in_0), .B(1'b0), .Y(out_0));\n"))
