# ----------------------------------------------------------------------------
# test_area_table.py  Per-unit table of a hierarchical stat report
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "area_table.py"

REPORT = """\
=== router ===

        +----------Local Count, excluding submodules.
        | 
      276 wires
      819 cells
       48   CCU2C
        1   DP16KD
      308   LUT4
        4   TRELLIS_DPR16X4
      458   TRELLIS_FF
        1 submodules
        1   secded_dec

=== secded_dec ===

        +----------Local Count, excluding submodules.
        | 
       10 cells
       10   LUT4

=== fhs_core ===

        +----------Local Count, excluding submodules.
        | 
      141 cells
       52   LUT4
       89   TRELLIS_FF
       12 submodules
       12   router

=== fhs_top ===

        +----------Local Count, excluding submodules.
        | 
        2 cells
        1   $_TBUF_
        1   LUT4
        1 submodules
        1   fhs_core

=== design hierarchy ===

   106851 fhs_top
"""


def run(tmp_path, text):
    report = tmp_path / "utilization.txt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(report)], capture_output=True, text=True)


def rows(output):
    return {line[:16].strip(): line[16:].split() for line in output.splitlines()[1:]}


def test_units_count_every_copy_and_submodule(tmp_path):
    result = run(tmp_path, REPORT)
    assert result.returncode == 0, result.stdout + result.stderr
    table = rows(result.stdout)
    assert table["router"] == [str(12 * (308 + 10 + 2 * 48)), str(12 * 458), "12"]
    assert table["fhs_core glue"] == ["52", "89", "0"]
    assert table["Total"] == [str(12 * 414 + 52 + 1), str(12 * 458 + 89), "12"]


def test_flat_report_fails(tmp_path):
    flat = REPORT.split("=== fhs_core ===")[0] + "=== fhs_top ===\n\n      819 cells\n      819   LUT4\n"
    assert run(tmp_path, flat).returncode != 0


def test_unread_cell_line_fails(tmp_path):
    assert run(tmp_path, REPORT.replace("      308   LUT4", "      308   LUT4 (area 308)")).returncode != 0


def test_empty_report_fails(tmp_path):
    assert run(tmp_path, "").returncode != 0
