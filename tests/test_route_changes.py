import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

HEAD = "VERSION 5.8 ;\nCOMPONENTS 1 ;\n- u1 INVx1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nSPECIALNETS 1 ;\n- VDD ( * VDD ) + USE POWER ;\nEND SPECIALNETS\n"


def write(path, nets):
    path.write_text(HEAD + "NETS %d ;\n%sEND NETS\nEND DESIGN\n" % (len(nets), "".join(nets)))


def test_counts_each_kind_of_change(tmp_path):
    write(tmp_path / "base.def", [
        "- a ( u1 A ) ( u2 Y ) + USE SIGNAL\n  + ROUTED M2 ( 0 0 ) ( 10 0 ) ;\n",
        "- b ( u1 Y ) ( u3 A ) + USE SIGNAL\n  + ROUTED M2 ( 0 0 ) ( 0 10 ) ;\n",
        "- c ( u4 Y ) ( u5 A ) + USE SIGNAL\n  + ROUTED M3 ( 0 0 ) ( 0 20 ) ;\n"])
    write(tmp_path / "revision.def", [
        "- a ( u1 A ) ( u2 Y ) + USE SIGNAL\n  + ROUTED M2 ( 0 0 ) ( 10 0 ) ;\n",
        "- b ( u1 Y ) ( u6 A ) + USE SIGNAL\n  + ROUTED M2 ( 0 0 ) ( 0 10 ) ;\n",
        "- c ( u4 Y ) ( u5 A ) + USE SIGNAL\n  + ROUTED M4 ( 0 0 ) ( 0 20 ) ;\n",
        "- d ( u7 Y ) ( u8 A ) + USE SIGNAL ;\n"])
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "route_changes.py"), str(tmp_path / "base.def"),
                             str(tmp_path / "revision.def"), "--list"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "new 1, removed 0, pins changed 1, wires alone changed 1" in result.stdout
    assert "wires alone: c" in result.stdout


def test_a_def_without_nets_fails(tmp_path):
    (tmp_path / "base.def").write_text(HEAD + "END DESIGN\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "route_changes.py"), str(tmp_path / "base.def"),
                             str(tmp_path / "base.def")], capture_output=True, text=True)
    assert result.returncode != 0
