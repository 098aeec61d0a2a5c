"""The ECO layout check must reject a layout that breaks the frozen parts."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "eco_bad"


def run_check(eco, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "eco_compare.py"),
               "--base", str(CASE / "base.def"), "--eco", str(CASE / eco), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_new_flop_on_a_leaf_passes():
    result = run_check("good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "instances: 1 added, 0 removed, 0 moved, 0 resized" in result.stdout
    assert "clock tree: 1 cells, 1 new sinks" in result.stdout


@pytest.mark.parametrize("eco, fault", [
    ("macro_moved.def", "FAULT macro u_ram changed"),
    ("clock_buffer_added.def", "FAULT clock tree cell clkbuf_1 changed"),
    ("clock_buffer_added.def", "FAULT clock sink f0/CLK left net clknet_0"),
    ("grid_changed.def", "FAULT special nets differ in 2 lines"),
    ("sink_moved.def", "FAULT clock sink g0/A joined net clknet_0 and is not a new flop"),
    ("spare_removed.def", "FAULT spare spare_a_inv_0 was removed"),
])
def test_bad_layout_is_rejected(eco, fault):
    result = run_check(eco)
    assert result.returncode == 1, result.stdout + result.stderr
    assert fault in result.stdout, result.stdout


def test_count_over_the_limit_is_rejected():
    result = run_check("cell_moved.def", "--limit", "0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAULT 1 instances added or moved, over the limit of 0" in result.stdout


def test_missing_section_fails():
    result = run_check("no_nets.def")
    assert result.returncode != 0
    assert "no NETS section" in result.stdout + result.stderr


def frozen_case(tmp_path, listed):
    cones = tmp_path / "cones.json"
    cones.write_text('{"new_registers": ["u_ctrl.floor_q[0]$_SDFFE_PP1P_", "u_ctrl.floor_q[1]$_SDFFE_PP1P_"], '
                     '"removed_cells": ["u_ctrl._1597_"]}')
    config = tmp_path / "level.toml"
    config.write_text("[frozen]\nexcept = [%s]\n" % ", ".join('"%s"' % name for name in listed))
    return run_check("good.def", "--frozen", str(config), "--cones", str(cones))


def test_frozen_list_of_the_stage_passes(tmp_path):
    result = frozen_case(tmp_path, ["u_ctrl.floor_q*", "u_ctrl._1597_"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "frozen exceptions: 2 listed, 2 in the stage's list" in result.stdout


@pytest.mark.parametrize("listed, fault", [
    (["u_ctrl.floor_q*"], "FAULT u_ctrl._1597_ is not excepted"),
    (["u_ctrl.floor_q*", "u_ctrl._1597_", "u_ctrl._1599_"],
     "FAULT u_ctrl._1599_ is excepted in"),
])
def test_frozen_list_unlike_the_stage_is_rejected(tmp_path, listed, fault):
    result = frozen_case(tmp_path, listed)
    assert result.returncode == 1, result.stdout + result.stderr
    assert fault in result.stdout, result.stdout
