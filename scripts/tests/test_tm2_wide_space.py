# Space beside wide TopMetal2 lines, on layouts drawn here

import json
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parent.parent / "tm2_wide_space.py"


def draw(path, boxes):
    """A cell 'top' with TopMetal2 boxes given in um as (x1, y1, x2, y2)."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layer = layout.layer(134, 0)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


def run(tmp_path, boxes, rules=None):
    gds = tmp_path / "top.gds"
    draw(gds, boxes)
    table = tmp_path / "rules.json"
    table.write_text(json.dumps(rules if rules is not None else
                                {"drc_rules": {"TM2_bR": 5.0, "TM2_bR_w": 5.0, "TM2_bR_cr": 50.0}}))
    done = subprocess.run([sys.executable, str(SCRIPT), str(gds), "--top", "top", "--rules", str(table)],
                          capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr


def test_two_wide_lines_four_apart_fail(tmp_path):
    # the core ring's sides as they were: 10 um lines, 4 um apart
    code, out = run(tmp_path, [(0, 0, 300, 10), (0, 14, 300, 24)])
    assert code == 1, out
    assert "FAIL, 1 markers" in out
    assert "marker at (150.00, 12.00)" in out


def test_two_wide_lines_five_apart_pass(tmp_path):
    code, out = run(tmp_path, [(0, 0, 300, 10), (0, 15, 300, 25)])
    assert code == 0, out
    assert "PASS, 0 markers" in out


def test_narrow_line_beside_wide_line_fails(tmp_path):
    code, out = run(tmp_path, [(0, 0, 300, 10), (0, 13, 300, 15.2)])
    assert code == 1, out


def test_short_run_passes(tmp_path):
    code, out = run(tmp_path, [(0, 0, 300, 10), (0, 14, 50, 24)])
    assert code == 0, out


def test_narrow_lines_pass(tmp_path):
    code, out = run(tmp_path, [(0, 0, 300, 4), (0, 7, 300, 11), (0, 14, 300, 18)])
    assert code == 2, out
    assert "nothing to check" in out


def test_rule_table_without_values_fails(tmp_path):
    code, out = run(tmp_path, [(0, 0, 300, 10), (0, 15, 300, 25)], rules={"drc_rules": {"TM2_b": 2.0}})
    assert code == 2, out
    assert "no TM2_bR" in out
