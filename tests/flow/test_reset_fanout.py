import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "reset_fanout.py"
CASES = ROOT / "tests" / "cases" / "reset_fanout"


def fanout(netlist):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist)], capture_output=True, text=True)
    return result, result.stdout.splitlines()


def edited(tmp_path, old, new, case="good.v"):
    text = (CASES / case).read_text()
    assert text.count(old) == 1
    netlist = tmp_path / case
    netlist.write_text(text.replace(old, new))
    return netlist


# The synchronizer's output reaches flop D pins through an inverter and a buffer, and the
# partition takes its reset from a column flop, which the trace does not follow.
def test_synchronizer_into_d_pins():
    result, lines = fanout(CASES / "good.v")
    assert result.returncode == 0, result.stderr
    assert lines == ["reset_fanout iora_pue: 2 asynchronous flops, 4 loads, 0 violations"]


def test_old_axi_slave_fails():
    result, lines = fanout(CASES / "axi_slave_old.v")
    assert result.returncode == 1, result.stderr
    assert lines == [
        "reset_fanout: axi_reset_n_reg -> AND2x2_ASAP7_75t_R _13_/A",
        "reset_fanout: axi_reset_n_reg -> NAND2x1_ASAP7_75t_R _14_/B",
        "reset_fanout iora_pue: 2 asynchronous flops, 1 load, 2 violations",
    ]


@pytest.mark.parametrize("old, new, load", [
    ("assign carrier_ready = \\carrier_ready[0] ;", "assign carrier_ready = _03_;",
     "output port carrier_ready"),
    (".rst_n(column_reset_n[0])", ".rst_n(_03_)", "pue_carrier u_carrier0/rst_n"),
    ("tap_data[1], tap_data[0]", "_03_, tap_data[0]", "pue_carrier u_carrier0/tap_data[1]"),
    (".CLK(clk),\n    .D(core_reset_sync_n)", ".CLK(core_reset_sync_n),\n    .D(core_reset_sync_n)",
     "DFFHQNx1_ASAP7_75t_L core_reset_stage_n_reg/CLK"),
])
def test_other_loads_fail(tmp_path, old, new, load):
    result, lines = fanout(edited(tmp_path, old, new))
    assert result.returncode == 1, result.stderr
    assert lines[0] == f"reset_fanout: core_reset_sync_n_reg -> {load}"
    assert len(lines) == 2
    assert lines[-1].endswith(", 1 violation")


def test_without_asynchronous_flop_fails():
    result, lines = fanout(CASES / "no_async.v")
    assert result.returncode == 2
    assert "holds no asynchronously cleared or set flop" in result.stderr
    assert not lines


def test_unknown_pin_fails():
    result, lines = fanout(CASES / "unknown_pin.v")
    assert result.returncode == 2
    assert "cannot tell whether pin CLR of DFFHQNx1_ASAP7_75t_L is an input or an output" in result.stderr
    assert not lines


def test_unknown_cell_fails(tmp_path):
    netlist = edited(tmp_path, "DFFHQNx1_ASAP7_75t_L core_reset_stage_n_reg", "\\$_DFF_P_  core_reset_stage_n_reg")
    result, lines = fanout(netlist)
    assert result.returncode == 2
    assert "cell $_DFF_P_ is neither an ASAP7 cell nor a macro or partition" in result.stderr
    assert not lines


def test_missing_empty_and_cut_files_fail(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("\n")
    result, _ = fanout(empty)
    assert result.returncode == 2
    assert "is empty" in result.stderr
    result, _ = fanout(tmp_path / "missing.v")
    assert result.returncode == 2
    assert "cannot read" in result.stderr
    cut = tmp_path / "cut.v"
    cut.write_text((CASES / "good.v").read_text().split("pue_carrier u_carrier0")[0])
    result, lines = fanout(cut)
    assert result.returncode == 2
    assert "has no endmodule" in result.stderr
    assert not lines
