"""Tests of scripts/compare_models.py on the hand-written models of
tests/cases: a load index that doubles and hides a delay 20 ps later, and a
change of indices alone."""
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "compare_models.py")
BAD = os.path.join(ROOT, "tests", "cases", "compare_models_bad")
INDICES = os.path.join(ROOT, "tests", "cases", "compare_models_indices")
OUTPUT_ARC = "status_cycles[1] from core_clk (rising_edge, -)"


def run(case, *args, other=None):
    other = other or os.path.join(case, "eco.lib")
    return subprocess.run([sys.executable, SCRIPT, os.path.join(case, "base.lib"), other, *args],
                          capture_output=True, text=True)


def largest(output):
    return float(re.search(r"largest change of any arc value (\S+),", output.splitlines()[-1]).group(1))


def test_hidden_change_fails_the_limit():
    result = run(BAD, "--limit", "5")
    assert result.returncode == 1, result.stdout
    assert f"     20.00  {OUTPUT_ARC} cell_rise at index_1 11.52" in result.stdout
    assert "FAIL a value changed by 20.00, over the limit of 5.0" in result.stdout
    assert result.stdout.splitlines()[-1] == \
        "compare_models: FAIL, largest change of any arc value 20.00, tables with changed indices 4"


def test_hidden_change_lists_the_index_change():
    result = run(BAD)
    assert result.returncode == 0, result.stdout
    assert f"  {OUTPUT_ARC} cell_rise cell_fall rise_transition fall_transition: " \
        "index_1 (total_output_net_capacitance) 1.44 2.88 5.76 11.52 -> 2.88 5.76 11.52 23.04" in result.stdout
    assert "base points outside the other table's indices, not compared 4" in result.stdout


def test_index_change_alone_passes_the_limit():
    result = run(INDICES, "--limit", "5")
    assert result.returncode == 0, result.stdout
    assert largest(result.stdout) <= 0.01
    assert result.stdout.splitlines()[-1].startswith("compare_models: PASS")


def test_index_change_alone_is_listed():
    result = run(INDICES)
    assert f"  {OUTPUT_ARC} cell_rise cell_fall rise_transition fall_transition: " \
        "index_1 (total_output_net_capacitance) 5.76 -> 11.52, 11.52 -> 23.04" in result.stdout
    assert "  s_axis_tvalid from core_clk (setup_rising, -) rise_constraint fall_constraint: " \
        "index_1 (related_pin_transition) 10 40 160 -> 10 80 160 320; " \
        "index_2 (constrained_pin_transition) 10 40 160 -> 20 160" in result.stdout
    assert "tables with changed indices 6" in result.stdout
    assert "base points outside the other table's indices, not compared 6" in result.stdout
    assert "tables with another number of indices, not compared 0" in result.stdout


def test_report_file_holds_the_output(tmp_path):
    report = tmp_path / "models.rpt"
    result = run(BAD, "--report", str(report))
    assert report.read_text() == result.stdout


def test_renamed_pin_fails(tmp_path):
    renamed = tmp_path / "renamed.lib"
    text = open(os.path.join(BAD, "base.lib")).read()
    renamed.write_text(text.replace('pin("s_axis_tvalid")', 'pin("s_axis_tvalid_0")'))
    result = run(BAD, other=str(renamed))
    assert result.returncode == 1
    assert "FAIL pin s_axis_tvalid is in the base model alone" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("compare_models: FAIL")


def test_unreadable_file_fails(tmp_path):
    result = run(BAD, other=str(tmp_path / "missing.lib"))
    assert result.returncode == 2
    assert result.stdout.startswith("compare_models: FAIL")


def test_table_whose_values_do_not_fit_its_indices_fails(tmp_path):
    short = tmp_path / "short.lib"
    text = open(os.path.join(BAD, "eco.lib")).read()
    values = 'values("35.76000,41.52000,73.04000,76.08000")'
    short.write_text(text.replace(values, values.replace(",76.08000", "")))
    result = run(BAD, other=str(short))
    assert result.returncode == 2
    assert "cell_rise has 3 values for indices of 4 points" in result.stdout
