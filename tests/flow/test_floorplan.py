# ----------------------------------------------------------------------------
# test_floorplan.py  Floorplan pin rows against the device database
# ----------------------------------------------------------------------------

import ast
import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import check_pins  # noqa: E402

FLOORPLAN = ROOT / "flow" / "floorplan.py"
LPF = ROOT / "constraints" / "fhs.lpf"
DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
IODB = os.path.join(DATABASE, "ECP5", "LFE5U-85F", "iodb.json")


def link_pin_rows(text):
    for node in ast.parse(text).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id == "LINK_PIN_ROWS":
                return ast.literal_eval(node.value)
    raise AssertionError("LINK_PIN_ROWS not found in the floorplan")


def mismatches(text):
    rows = link_pin_rows(text)
    locate, _, _, _ = check_pins.parse_lpf(str(LPF))
    sites = check_pins.load_package(IODB, "CABGA554")
    errors = []

    # Both pins of a link share the row of the table
    for link in range(12):
        for way in ("rx", "tx"):
            row = sites[locate["link_%s[%d]" % (way, link)]]["row"]
            if row != rows[link]:
                errors.append("link_%s[%d] is on row %d, table says %d" % (way, link, row, rows[link]))
    return errors


def test_rows_match_pins():
    assert mismatches(FLOORPLAN.read_text()) == []


def test_moved_row_fails():
    text = FLOORPLAN.read_text().replace("LINK_PIN_ROWS = [53,", "LINK_PIN_ROWS = [52,", 1)
    assert "LINK_PIN_ROWS = [52," in text
    assert any("link_rx[0]" in error for error in mismatches(text))


def test_missing_table_fails():
    text = FLOORPLAN.read_text().replace("LINK_PIN_ROWS =", "LINK_ROWS_TABLE =", 1)
    with pytest.raises(AssertionError):
        mismatches(text)
