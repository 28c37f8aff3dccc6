import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "slvt_share.py"
CASES = ROOT / "tests" / "cases" / "slvt_share"


def share(partition="partition.v", top="top.v", copies=4, limit=32):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--limit", str(limit), "--copies", str(copies),
         "--partition", str(CASES / partition), "--top", str(CASES / top)],
        capture_output=True, text=True)
    figures = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] != "netlist":
            figures[fields[0], fields[1]] = fields[2]
    return result, figures


def expect(figures, scope, lvt, rvt, slvt, percent):
    assert figures["lvt_cells", scope] == str(lvt)
    assert figures["rvt_cells", scope] == str(rvt)
    assert figures["slvt_cells", scope] == str(slvt)
    assert figures["cells", scope] == str(lvt + rvt + slvt)
    assert figures["slvt_share_pct", scope] == percent


# The partition's tap and filler cells are left out, the top's two lanes count twice, and
# the partition is counted once per copy.
def test_under_limit():
    result, figures = share()
    assert result.returncode == 0, result.stderr
    expect(figures, "pue_carrier", 3, 6, 1, "10.0")
    expect(figures, "iora_pue", 4, 10, 6, "30.0")
    expect(figures, "design", 16, 34, 10, "16.7")
    assert figures["physical_cells", "pue_carrier"] == "3"
    assert figures["macros", "pue_carrier"] == "1"
    assert figures["macros", "iora_pue"] == "1"


def test_partition_over_limit():
    result, figures = share("partition_over.v")
    assert result.returncode == 1
    expect(figures, "pue_carrier", 3, 3, 4, "40.0")
    expect(figures, "design", 16, 22, 22, "36.7")
    assert "pue_carrier 40.0%, design 36.7%" in result.stderr


def test_limit_is_inclusive():
    assert share(limit=30)[0].returncode == 0
    result, _ = share(limit=29.9)
    assert result.returncode == 1
    assert "over 29.9%: iora_pue 30.0%" in result.stderr


def test_unmapped_cell_fails():
    result, figures = share("partition_unmapped.v")
    assert result.returncode == 2
    assert "cannot tell the flavour of $_NOR_ (1)" in result.stderr
    assert not figures


def test_top_without_cells_fails():
    result, figures = share(top="top_without_cells.v")
    assert result.returncode == 2
    assert "module iora_pue holds no standard cell" in result.stderr
    assert not figures


def test_wrong_copies_fail():
    result, _ = share(copies=8)
    assert result.returncode == 2
    assert "holds 4 instances of pue_carrier, not 8" in result.stderr


def test_missing_and_empty_files_fail(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("\n")
    result, _ = share(top=empty)
    assert result.returncode == 2
    assert "is empty" in result.stderr
    result, _ = share(partition=tmp_path / "missing.v")
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_unclosed_module_fails(tmp_path):
    cut = tmp_path / "cut.v"
    cut.write_text((CASES / "partition.v").read_text().replace("endmodule", ""))
    result, _ = share(partition=cut)
    assert result.returncode == 2
    assert "has no endmodule" in result.stderr
