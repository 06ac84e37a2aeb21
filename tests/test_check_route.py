# ============================================================================
# test_check_route.py : router violations and final slack
# ============================================================================

import os
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BAD_CASE = os.path.join(ROOT, "tests", "cases", "route", "lrx_channel")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_route  # noqa: E402

# Negative figures of the bad case and the values that make it pass
REPAIRS = {
    "slack_func_slow_setup_ns": "0.031",
    "slack_shift_fast_hold_ns": "0.088",
}


def write_figures(folder, changes=None):
    """The bad case's figures with its negative slacks repaired, then changes."""
    values = dict(REPAIRS)
    values.update(changes or {})
    lines = []
    with open(os.path.join(BAD_CASE, "6_final.figures")) as handle:
        for line in handle:
            name = line.split()[0]
            if name in values:
                if values[name] is None:
                    continue
                line = f"{name:<24} {values[name]}\n"
            lines.append(line)
    (folder / "6_final.figures").write_text("".join(lines))


def good_level(tmp_path, name="lrx_channel"):
    folder = tmp_path / name
    folder.mkdir()
    (folder / "5_2_route_drc.rpt").write_text("")
    write_figures(folder)
    return folder


def run(capsys, folders, pending=os.devnull):
    status = check_route.main([str(folder) for folder in folders] + ["--pending", str(pending)])
    states = {}
    for line in capsys.readouterr().out.splitlines():
        words = line.split()
        states[words[0]] = words[1]
    return status, states


def older(path, seconds=100):
    stat = os.stat(path)
    os.utime(path, (stat.st_atime - seconds, stat.st_mtime - seconds))


# ----------------------------------------------------------------------------
# Good and bad layouts
# ----------------------------------------------------------------------------

def test_clean_levels_pass(capsys, tmp_path):
    status, states = run(capsys, [good_level(tmp_path), good_level(tmp_path, "eldana_lrx")])
    assert status == 0, states
    assert set(states.values()) == {"pass"}
    assert len(states) == 2 * (1 + 8)


def test_bad_case_fails_on_violations_and_both_modes(capsys):
    status, states = run(capsys, [BAD_CASE])
    assert status == 1
    failed = sorted(key for key, state in states.items() if state == "FAIL")
    assert failed == ["route/lrx_channel/drc", "route/lrx_channel/func/slow/setup",
                      "route/lrx_channel/shift/fast/hold"]


def test_violations_are_counted():
    assert check_route.read_drc(os.path.join(BAD_CASE, "5_2_route_drc.rpt")) == 3


# ----------------------------------------------------------------------------
# Router reports
# ----------------------------------------------------------------------------

def test_missing_report_fails(capsys, tmp_path):
    folder = good_level(tmp_path)
    os.remove(folder / "5_2_route_drc.rpt")
    status, states = run(capsys, [folder])
    assert status == 1
    assert states["route/lrx_channel/drc"] == "FAIL"


@pytest.mark.parametrize("text", [
    "route done, 0 violations\n",
    "    srcs: net1 net2\n",
    "  violation type: Short\n    srcs: net1 net2\nDRC summary\n",
])
def test_unparsed_report_fails(capsys, tmp_path, text):
    folder = good_level(tmp_path)
    (folder / "5_2_route_drc.rpt").write_text(text)
    status, states = run(capsys, [folder])
    assert status == 1
    assert states["route/lrx_channel/drc"] == "FAIL"


def test_newest_report_counts(capsys, tmp_path):
    folder = good_level(tmp_path)
    shutil.copy(os.path.join(BAD_CASE, "5_2_route_drc.rpt"), folder / "5_3_eco_drc.rpt")

    # The repair's route is the later one, so its violations stand
    older(folder / "5_2_route_drc.rpt")
    status, states = run(capsys, [folder])
    assert status == 1
    assert states["route/lrx_channel/drc"] == "FAIL"

    # A repair report left from an earlier build is older than the route's
    older(folder / "5_3_eco_drc.rpt", 200)
    status, states = run(capsys, [folder])
    assert status == 0
    assert states["route/lrx_channel/drc"] == "pass"


# ----------------------------------------------------------------------------
# Final slack
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name, value", [
    ("slack_func_slow_setup_ns", "-0.001"),
    ("slack_func_slow_hold_ns", "-0.012"),
    ("slack_func_fast_setup_ns", "-1.500"),
    ("slack_func_fast_hold_ns", "-0.030"),
    ("slack_shift_slow_setup_ns", "-0.400"),
    ("slack_shift_slow_hold_ns", "-0.002"),
    ("slack_shift_fast_setup_ns", "-0.100"),
    ("slack_shift_fast_hold_ns", "-0.023"),
    ("slack_shift_fast_hold_ns", "none"),
    ("slack_shift_fast_hold_ns", None),
    ("slack_func_slow_hold_ns", "0.1ns"),
])
def test_slack_failures(capsys, tmp_path, name, value):
    folder = good_level(tmp_path)
    write_figures(folder, {name: value})
    mode, corner, check = check_route.SLACK_FIGURE.match(name).groups()
    status, states = run(capsys, [folder])
    assert status == 1
    key = f"route/lrx_channel/{mode}/{corner}/{check}"
    assert states.get(key, states.get("route/lrx_channel/slack")) == "FAIL"


def test_missing_figures_fail(capsys, tmp_path):
    folder = good_level(tmp_path)
    os.remove(folder / "6_final.figures")
    status, states = run(capsys, [folder])
    assert status == 1
    assert states["route/lrx_channel/slack"] == "FAIL"


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------

def test_listed_miss_passes(capsys, tmp_path):
    folder = good_level(tmp_path)
    write_figures(folder, {"slack_func_slow_setup_ns": "-0.214"})
    pending = tmp_path / "pending"
    pending.write_text("route/lrx_channel/func/slow/setup   -0.214 ns in a test\n")
    status, states = run(capsys, [folder], pending)
    assert status == 0
    assert states["route/lrx_channel/func/slow/setup"] == "pending"


def test_listed_miss_does_not_cover_another(capsys, tmp_path):
    folder = good_level(tmp_path)
    write_figures(folder, {"slack_func_slow_setup_ns": "-0.214", "slack_func_fast_hold_ns": "-0.010"})
    pending = tmp_path / "pending"
    pending.write_text("route/lrx_channel/func/slow/setup   -0.214 ns in a test\n")
    status, states = run(capsys, [folder], pending)
    assert status == 1
    assert states["route/lrx_channel/func/fast/hold"] == "FAIL"


@pytest.mark.parametrize("row", [
    "route/lrx_channel/func/slow/setup   a miss that is mended",
    "route/lrx_channel/func/typ/setup    a corner that is not checked",
])
def test_stale_row_fails(capsys, tmp_path, row):
    pending = tmp_path / "pending"
    pending.write_text(row + "\n")
    status, states = run(capsys, [good_level(tmp_path)], pending)
    assert status == 1
    assert states[row.split()[0]] == "FAIL"


def test_row_of_another_level_is_left_alone(capsys, tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("route/eldana_lrx/drc   a row of the top\n"
                       "check_targets/utilization/eldana_lrx   a row of another check\n")
    status, states = run(capsys, [good_level(tmp_path)], pending)
    assert status == 0
    assert "route/eldana_lrx/drc" not in states


def test_missing_pending_list_fails(capsys, tmp_path):
    status, states = run(capsys, [good_level(tmp_path)], tmp_path / "missing")
    assert status == 1
