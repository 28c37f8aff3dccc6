"""The top's SPEF merge (flow/iora_pue/hooks/shared_spef_merge.py) on the cases of
tests/cases/spef_merge: a net whose pins are the ones its extraction saw keeps the extracted
network in the estimate's units, an edited or new net takes the estimate, a net in neither file
is counted, the nets that did not keep their extracted network are listed, and a file without
units stops the merge."""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "iora_pue" / "hooks" / "shared_spef_merge.py"
CASES = ROOT / "tests" / "cases" / "spef_merge"


def merge(tmp_path, estimate="estimate.spef", edited=None):
    out = tmp_path / "merged.spef"
    extra = [str(edited)] if edited else []
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(CASES / "extracted.spef"), str(CASES / estimate),
         str(CASES / "pins.txt"), str(out)] + extra,
        capture_output=True, text=True)
    return result, out


def net_block(text, name):
    match = re.search(r"^\*D_NET %s .*?^\*END" % re.escape(name), text, re.S | re.M)
    assert match, "no D_NET %s in the merged file" % name
    return match.group(0)


def test_kept_edited_new_and_missing(tmp_path):
    result, out = merge(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "1 nets keep their extracted parasitics, 2 take the estimate, 1 have neither" in result.stdout
    text = out.read_text()
    kept = net_block(text, "n_kept")
    # 0.002 pF is 2 fF, 150 ohm is 0.15 kohm, and the mapped names are written out.
    assert kept.splitlines()[0] == "*D_NET n_kept 2"
    assert "1 drv_a:Y load_a:A 0.15" in kept
    assert "2 load_a:A 1" in kept
    edited = net_block(text, "n_edited")
    assert edited.splitlines()[0] == "*D_NET n_edited 4"
    assert "pad_0:A" in edited and "load_b" not in edited
    assert net_block(text, "n_new").splitlines()[0] == "*D_NET n_new 0.5"
    assert "n_lone" not in text
    assert "*C_UNIT 1 FF" in text and "*R_UNIT 1 KOHM" in text


def test_edited_nets_listed(tmp_path):
    edited = tmp_path / "edited.txt"
    result, _ = merge(tmp_path, edited=edited)
    assert result.returncode == 0, result.stderr
    assert edited.read_text().split() == ["n_edited", "n_new", "n_lone"]


def test_file_without_units_fails(tmp_path):
    result, out = merge(tmp_path, "estimate_no_units.spef")
    assert result.returncode != 0
    assert "has no C_UNIT" in result.stderr
