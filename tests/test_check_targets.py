# ============================================================================
# test_check_targets.py : each target check fails once on a bad input
# ============================================================================

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "targets")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_targets  # noqa: E402


def case(name):
    return os.path.join(CASES, name)


def run(capsys, tmp_path, timing_edit=None, trees_edit=None, **changes):
    inputs = {
        "top_def": case("top.def"),
        "partition_def": case("partition.def"),
        "top_report": case("top_report.json"),
        "partition_report": case("partition_report.json"),
        "flat_timing": case("flat_timing.txt"),
        "reset_trees": case("reset_trees.txt"),
    }
    inputs.update(changes)

    # Flat timing variants are edits of the good reports
    for name, edit in (("flat_timing", timing_edit), ("reset_trees", trees_edit)):
        if edit is None:
            continue
        with open(inputs[name]) as handle:
            text = handle.read()
        edited = edit(text)
        assert edited != text
        inputs[name] = str(tmp_path / f"{name}.txt")
        with open(inputs[name], "w") as handle:
            handle.write(edited)

    argv = ["--lef", case("cells.lef"), "--pending", os.devnull]
    for key, value in inputs.items():
        argv += ["--" + key.replace("_", "-"), value]
    status = check_targets.main(argv)

    states = {}
    for line in capsys.readouterr().out.splitlines():
        words = line.split()
        states[words[0]] = words[1]
    return status, states


def replace(key, value):
    def edit(text):
        lines = []
        for line in text.splitlines(keepends=True):
            if line.split()[0] == key:
                line = f"{key:<48} {value}\n"
            lines.append(line)
        return "".join(lines)
    return edit


def drop(key):
    return lambda text: "".join(line for line in text.splitlines(keepends=True) if not line.startswith(key))


def tree_row(mode, corner, tree, recovery=None, removal=None, remove=False):
    """Edit of one row of the reset tree table."""
    def edit(text):
        lines = []
        for line in text.splitlines(keepends=True):
            words = line.split()
            if words[:3] == [mode, corner, tree]:
                if remove:
                    continue
                words[4] = recovery if recovery is not None else words[4]
                words[5] = removal if removal is not None else words[5]
                line = f"{words[0]:<6} {words[1]:<6} {words[2]:<20} {words[3]:>9} {words[4]:>12} {words[5]:>12}\n"
            lines.append(line)
        return "".join(lines)
    return edit


# ----------------------------------------------------------------------------
# Good inputs
# ----------------------------------------------------------------------------

def test_good_inputs_pass(capsys, tmp_path):
    status, states = run(capsys, tmp_path)
    failed = {key: state for key, state in states.items() if state != "pass"}
    assert status == 0, failed
    assert failed == {}
    assert "check_targets/utilization/lrx_channel" in states
    assert "check_targets/flat/func/fast/removal" in states


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("changes, key", [
    ({"partition_def": case("partition_crowded.def")}, "check_targets/utilization/lrx_channel"),
    ({"top_def": case("top_wide_channel.def")}, "check_targets/partition_channels"),
    ({"top_def": case("top_unplaced.def")}, "check_targets/partition_channels"),
    ({"top_def": case("top_aspect.def")}, "check_targets/outline/aspect"),
    ({"top_def": case("top_large.def")}, "check_targets/outline/area"),
    ({"top_def": case("missing.def")}, "check_targets/layout"),
])
def test_layout_failures(capsys, tmp_path, changes, key):
    status, states = run(capsys, tmp_path, **changes)
    assert status == 1
    assert states[key] == "FAIL"


def test_top_utilization_is_taken_over_the_strip(capsys, tmp_path):
    top = check_targets.read_def(case("top.def"))
    partition = check_targets.read_def(case("partition.def"))
    sizes = check_targets.read_lef_sizes([case("cells.lef")])
    sizes["lrx_channel"] = (75.0, 80.0)
    value = check_targets.utilization(top, sizes, {"lrx_channel"})
    assert value == pytest.approx(100.0 * 8700.0 / (360.0 * (120.0 - 80.0)))
    assert check_targets.utilization(partition, sizes, set()) == pytest.approx(60.0)


# ----------------------------------------------------------------------------
# Utilization band
# ----------------------------------------------------------------------------

def edited_def(tmp_path, name, added=0, removed=()):
    """A layout case with cells of 6 um2 added or cells taken out."""
    lines = []
    with open(case(name)) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["-"] and words[1] in removed:
                continue
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) + added - len(removed)} ;\n"
            if words[:2] == ["END", "COMPONENTS"]:
                for index in range(added):
                    x, y = index % 100 * 600, 20000 + index // 100 * 10000
                    lines.append(f"    - u_trim{index} logic_6 + PLACED ( {x} {y} ) N ;\n")
            lines.append(line)
    path = tmp_path / name
    path.write_text("".join(lines))
    return str(path)


def partition_with(tmp_path, added=0, removed=()):
    """The partition case (60.0%) with steps of 0.1% added or logic taken out."""
    return edited_def(tmp_path, "partition.def", added, removed)


@pytest.mark.parametrize("added, removed, figure, state", [
    (0, (), "60.0", "pass"),
    (20, (), "62.0", "pass"),
    (21, (), "62.1", "FAIL"),
    (49, ("u_logic3",), "59.9", "FAIL"),
])
def test_utilization_band_edges(capsys, tmp_path, added, removed, figure, state):
    path = partition_with(tmp_path, added, removed)
    sizes = check_targets.read_lef_sizes([case("cells.lef")])
    assert f"{check_targets.utilization(check_targets.read_def(path), sizes, set()):.1f}" == figure
    status, states = run(capsys, tmp_path, partition_def=path)
    assert states["check_targets/utilization/lrx_channel"] == state
    assert status == (0 if state == "pass" else 1)


def test_utilization_figure_is_printed(capsys, tmp_path):
    check_targets.main(["--lef", case("cells.lef"), "--pending", os.devnull,
                        "--top-def", case("top.def"), "--partition-def", partition_with(tmp_path, 21),
                        "--top-report", case("top_report.json"), "--partition-report", case("partition_report.json"),
                        "--flat-timing", case("flat_timing.txt"), "--reset-trees", case("reset_trees.txt")])
    rows = [line for line in capsys.readouterr().out.splitlines() if "utilization" in line]
    assert "62.1 %" in rows[0] and "60 to 62 %" in rows[0]


# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("changes, keys", [
    ({"partition_report": case("partition_report_drop.json")},
     ["check_targets/ir_drop/partition", "check_targets/ir_drop/sum"]),
    ({"top_report": case("top_report_no_drop.json")},
     ["check_targets/ir_drop/top", "check_targets/ir_drop/sum"]),
    ({"top_report": case("missing_report.json")},
     ["check_targets/ir_drop/top", "check_targets/ir_drop/sum"]),
])
def test_ir_drop_failures(capsys, tmp_path, changes, keys):
    status, states = run(capsys, tmp_path, **changes)
    assert status == 1
    for key in keys:
        assert states[key] == "FAIL"


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("edit, key", [
    (replace("func.slow.insertion_ns.clk_core.u_channel2", "5.320"), "check_targets/clock/clk_core/insertion/u_channel2"),
    (replace("func.slow.skew_ns.clk_core.partitions", "0.845"), "check_targets/clock/clk_core/skew"),
    (replace("func.slow.insertion_ns.clk_cfg", "5.150"), "check_targets/clock/clk_cfg/insertion"),
    (replace("func.slow.insertion_ns.clk_rx2", "3.610"), "check_targets/clock/clk_rx2/insertion"),
    (replace("func.slow.skew_ns.clk_rx1", "0.520"), "check_targets/clock/clk_rx1/skew"),
    (drop("func.slow.skew_ns.clk_rx3"), "check_targets/clock/clk_rx3/skew"),
    (replace("func.fast.hold_wns_ns.clk_cfg", "-0.012"), "check_targets/flat/func/fast/hold"),
    (replace("shift.fast.hold_wns_ns.clk_rx2", "none"), "check_targets/flat/shift/fast/hold"),
    (replace("shift.slow.setup_wns_ns.clk_core", "-0.210"), "check_targets/flat/shift/slow/setup"),
    (replace("func.fast.unannotated_drivers", "12"), "check_targets/flat/func/fast/parasitics"),
    (drop("shift.fast."), "check_targets/flat/shift/fast"),
])
def test_flat_timing_failures(capsys, tmp_path, edit, key):
    status, states = run(capsys, tmp_path, timing_edit=edit)
    assert status == 1
    assert states[key] == "FAIL"


# Recovery and removal, from the reset tree table
@pytest.mark.parametrize("edit, key", [
    (tree_row("func", "fast", "top.clk_core", recovery="-0.031"), "check_targets/flat/func/fast/recovery"),
    (tree_row("func", "slow", "u_channel2.clk_core", recovery="-0.050"), "check_targets/flat/func/slow/recovery"),
    (tree_row("shift", "slow", "u_channel0.clk_rx", removal="-0.004"), "check_targets/flat/shift/slow/removal"),
    (tree_row("shift", "fast", "top.clk_cfg", removal="-0.005"), "check_targets/flat/shift/fast/removal"),
    (tree_row("func", "slow", "u_channel3.clk_rx", removal="none"), "check_targets/flat/func/slow/removal"),
    (tree_row("shift", "fast", "top.clk_core", recovery="none", removal="none"), "check_targets/flat/shift/fast/recovery"),
    (tree_row("shift", "slow", "u_channel1.clk_rx", remove=True), "check_targets/flat/shift/slow/removal"),
    (drop("func   fast   top.clk_cfg"), "check_targets/flat/func/fast/recovery"),
    (lambda text: text + "func   slow   top.clk_cfg 266 1.0 0.2\n", "check_targets/flat/reset_trees"),
    (lambda text: text + "shift  fast   top.clk_core 1937 1.0\n", "check_targets/flat/reset_trees"),
])
def test_reset_tree_failures(capsys, tmp_path, edit, key):
    status, states = run(capsys, tmp_path, trees_edit=edit)
    assert status == 1
    assert states[key] == "FAIL"


def test_missing_reset_trees_fail(capsys, tmp_path):
    status, states = run(capsys, tmp_path, reset_trees=case("missing_reset_trees.txt"))
    assert status == 1
    assert states["check_targets/flat/reset_trees"] == "FAIL"


def test_unparsed_line_fails(capsys, tmp_path):
    status, states = run(capsys, tmp_path, timing_edit=lambda text: text + "func.slow.skew_ns.clk_rx0 0.3 ns\n")
    assert status == 1
    assert states["check_targets/flat"] == "FAIL"


def test_missing_flat_timing_fails(capsys, tmp_path):
    status, states = run(capsys, tmp_path, flat_timing=case("missing_flat_timing.txt"))
    assert status == 1
    assert states["check_targets/flat"] == "FAIL"


def run_listed(capsys, tmp_path, rows, **changes):
    pending = tmp_path / "pending"
    pending.write_text("".join(row + "\n" for row in rows))
    inputs = {
        "top_def": case("top.def"),
        "partition_def": case("partition.def"),
        "top_report": case("top_report.json"),
        "partition_report": case("partition_report.json"),
        "flat_timing": case("flat_timing.txt"),
        "reset_trees": case("reset_trees.txt"),
    }
    inputs.update(changes)
    argv = ["--lef", case("cells.lef"), "--pending", str(pending)]
    for key, value in inputs.items():
        argv += ["--" + key.replace("_", "-"), value]
    status = check_targets.main(argv)
    states = {line.split()[0]: line.split()[1] for line in capsys.readouterr().out.splitlines()}
    return status, states


def test_pending_miss_does_not_fail(capsys, tmp_path):
    status, states = run_listed(capsys, tmp_path, ["check_targets/utilization/lrx_channel   70.0% in a test"],
                                partition_def=case("partition_crowded.def"))
    assert status == 0
    assert states["check_targets/utilization/lrx_channel"] == "pending"


def test_listed_miss_under_the_band(capsys, tmp_path):
    # The top's strip without one of its cells, 58.3%
    top = edited_def(tmp_path, "top.def", removed=("u_stage1/u_logic11",))
    status, states = run(capsys, tmp_path, top_def=top)
    assert status == 1
    assert states["check_targets/utilization/eldana_lrx"] == "FAIL"
    status, states = run_listed(capsys, tmp_path, ["check_targets/utilization/eldana_lrx   58.3% in a test"],
                                top_def=top)
    assert status == 0
    assert states["check_targets/utilization/eldana_lrx"] == "pending"


@pytest.mark.parametrize("row", [
    "check_targets/utilization/lrx_channel   a miss that is mended",
    "check_targets/utilization/lrx_chanel    a level that does not exist",
])
def test_stale_pending_row_fails(capsys, tmp_path, row):
    status, states = run_listed(capsys, tmp_path, [row])
    assert status == 1
    assert states[row.split()[0]] == "FAIL"


def test_rows_of_other_checks_are_left_alone(capsys, tmp_path):
    status, states = run_listed(capsys, tmp_path, ["spares/eldana_lrx/reach/bridge   a row of the spare report",
                                                   "route/eldana_lrx/drc   a row of the route check",
                                                   "eldana_lrx:slack   a row of sign-off"])
    assert status == 0
    assert set(states.values()) == {"pass"}

