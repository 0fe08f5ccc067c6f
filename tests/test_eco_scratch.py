"""Tests of scripts/eco_scratch.py, the routing of the metal-only ECO on M4 and
below, on the small design of tests/cases/eco_scratch: one held net, and one
changed net whose route climbs to M5 between two pieces, which has lost a pin
on a stub and gained one near its lower piece."""
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "eco_scratch")
SCRIPT = os.path.join(ROOT, "scripts", "eco_scratch.py")
LEF = os.path.join(CASE, "tech.lef")
EDIT = os.path.join(CASE, "edit.def")
NETS = os.path.join(CASE, "nets.txt")


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def entry(path, name, section="NETS"):
    text = open(path).read()
    body = text[text.index(f"\n{section} "):]
    match = re.search(r"\n    - " + re.escape(name) + r" .*?;\n", body, re.S)
    assert match, f"{name} not in {section} of {path}"
    return match.group(0)


@pytest.fixture
def scratch(tmp_path):
    out = tmp_path / "scratch.def"
    result = run("scratch", EDIT, NETS, LEF, "--out", str(out), "--report", str(tmp_path / "scratch.rpt"))
    assert result.returncode == 0, result.stderr
    return out, (tmp_path / "scratch.rpt").read_text()


def test_held_net_becomes_special_wiring(scratch):
    out, _ = scratch
    held = entry(out, "held", "SPECIALNETS")
    assert "( u1 A ) ( u2 Y )" in held
    assert "M2 18 ( 1000 1000 9 ) ( 3000 1000 9 )" in held
    assert "+ RECT M2 ( 959 991 ) ( 995 1009 )" in held
    assert held.count("VIA12") == 2
    assert "    - held " not in open(out).read().split("\nNETS ")[1]


def test_lost_pin_is_cut_and_its_stub_pruned(scratch):
    _, report = scratch
    assert "cut changed: M1 ( 6000 4000 ) VIA12" in report
    assert "prune changed: M2 ( 6000 5000 ) ( * 4000 )" in report


def test_route_above_m4_leaves_as_landing_pads(scratch):
    out, report = scratch
    changed = entry(out, "changed")
    assert "M5" not in changed and "VIA45" not in changed
    assert "NEW M4 ( 7000 6000 ) RECT ( -23 -12 23 12 )" in changed
    assert "( PIN eco_landing_pad_0 )" in changed and "( u5 A )" in changed
    pins = open(out).read()
    assert "- eco_landing_pad_0 + NET changed" in pins and "+ FIXED ( 7000 6000 ) N" in pins
    # the upper piece, which the route above M4 already joins, is held
    assert "hold changed: piece 1" in report
    held = entry(out, "changed__held_1", "SPECIALNETS")
    assert "( u4 A )" in held


def routed_copy(scratch_def, tmp_path, move_end=True, above=False):
    """The scratch design as the router might leave it: a new branch to u5,
    the wire to the pad ending 10 short of its centre, the pad patch gone."""
    text = open(scratch_def).read()
    old = entry(scratch_def, "changed")
    new = old.replace("NEW M4 ( 7000 6000 ) RECT ( -23 -12 23 12 )\n", "")
    if move_end:
        new = new.replace("M4 ( 6000 6000 ) ( 7000 * )", "M4 ( 6000 6000 ) ( 6990 * )")
    new = new.replace(" ;\n", "\n      NEW M2 ( 6000 5000 ) ( 6500 * )\n      NEW M1 ( 6500 4500 ) VIA12 ;\n")
    if above:
        new = new.replace(" ;\n", "\n      NEW M5 ( 6500 4500 ) ( 6980 * ) ;\n")
    path = tmp_path / "routed.def"
    path.write_text(text.replace(old, new))
    return path


def test_splice_keeps_the_route_above_m4_and_joins_the_pad(scratch, tmp_path):
    out, _ = scratch
    routed = routed_copy(out, tmp_path)
    final = tmp_path / "final.def"
    result = run("splice", EDIT, str(out), str(routed), NETS, LEF, "--out", str(final))
    assert result.returncode == 0, result.stderr
    changed = entry(final, "changed")
    for shape in ("M5 ( 7000 6000 ) ( * 12000 )", "M4 ( 7000 6000 ) VIA45", "M4 ( 7000 12000 ) VIA45",
                  "M1 ( 9000 13000 ) VIA12", "M2 ( 6000 5000 ) ( 6500 * )", "M4 ( 6990 6000 ) ( 7000 * )"):
        assert shape in changed, shape
    assert "RECT ( -23 -12 23 12 )" not in changed
    assert "( 6000 4000 )" not in changed
    assert entry(final, "held") == entry(EDIT, "held")


def test_splice_refuses_a_wire_above_m4(scratch, tmp_path):
    out, _ = scratch
    routed = routed_copy(out, tmp_path, above=True)
    result = run("splice", EDIT, str(out), str(routed), NETS, LEF, "--out", str(tmp_path / "final.def"))
    assert result.returncode != 0
    assert "drew above M4" in result.stderr


def test_splice_refuses_a_pad_left_open(scratch, tmp_path):
    out, _ = scratch
    routed = routed_copy(out, tmp_path, move_end=False)
    text = routed.read_text().replace("NEW M4 ( 6000 6000 ) ( 7000 * )\n", "")
    routed.write_text(text)
    result = run("splice", EDIT, str(out), str(routed), NETS, LEF, "--out", str(tmp_path / "final.def"))
    assert result.returncode != 0
    assert "landing pad" in result.stderr
