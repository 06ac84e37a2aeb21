# ============================================================================
# test_check_pins.py : the pin order check, against cases that must fail
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_pins.py"
FRAME = ["--pair", "in=out", "--chain", "in,side"]


def run(path, *args):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *args], capture_output=True, text=True)


# A 20 x 10 um outline: a three-bit bus and its one-bit sequel on the west
# edge, the paired outputs on the east edge, a four-bit bus on the north edge
def table(tmp_path, changes=None):
    rows = {f"in[{bit}]": ["Metal3", 0.36, 2.0 + bit, 0.72, 0.2] for bit in range(3)}
    rows["side[0]"] = ["Metal3", 0.36, 5.0, 0.72, 0.2]
    rows.update({f"out[{bit}]": ["Metal3", 19.64, 2.0 + bit, 0.72, 0.2] for bit in range(3)})
    rows.update({f"bus[{bit}]": ["Metal4", 4.0 + 0.96 * bit, 9.64, 0.2, 0.72] for bit in range(4)})
    rows["clock"] = ["Metal4", 12.0, 9.64, 0.2, 0.72]
    for name, (column, value) in (changes or {}).items():
        rows[name][column] = value
    path = tmp_path / "pins.txt"
    path.write_text("# case\n" + "".join(f"{name} {' '.join(str(v) for v in row)}\n" for name, row in rows.items()))
    return path


def test_ordered_table_passes(tmp_path):
    result = run(table(tmp_path), *FRAME)
    assert result.returncode == 0, result.stdout
    assert "0 failures" in result.stdout


def test_step_the_wrong_way_fails(tmp_path):
    result = run(table(tmp_path, {"bus[2]": (1, 4.0 + 0.96 * 3), "bus[3]": (1, 4.0 + 0.96 * 2)}), *FRAME)
    assert result.returncode == 1
    assert "bus: 1 of 3 steps from bit i to bit i + 1 do not go east" in result.stdout


def test_uneven_pitch_fails(tmp_path):
    result = run(table(tmp_path, {"bus[3]": (1, 4.0 + 0.96 * 4)}), *FRAME)
    assert result.returncode == 1
    assert "bus: pitch runs from 0.96 to 1.92 um" in result.stdout


def test_pair_at_two_y_fails(tmp_path):
    result = run(table(tmp_path, {"out[1]": (2, 3.42)}), *FRAME)
    assert result.returncode == 1
    assert "in=out: 1 of 3 bits stand at two y, up to 0.42 um apart" in result.stdout


def test_chain_out_of_order_fails(tmp_path):
    result = run(table(tmp_path, {"side[0]": (2, 1.0)}), *FRAME)
    assert result.returncode == 1
    assert "in,side: 1 of 3 steps" in result.stdout


def test_missing_pair_bus_fails(tmp_path):
    result = run(table(tmp_path), "--pair", "in=nothing")
    assert result.returncode == 1
    assert "no bus nothing" in result.stdout


def test_unreadable_table_fails(tmp_path):
    assert run(tmp_path / "absent.txt").returncode == 1
    path = tmp_path / "bad.txt"
    path.write_text("in[0] Metal3 0.36\n")
    assert run(path).returncode == 1


def test_release_1_2_table_fails():
    result = run(ROOT / "tests" / "cases" / "pins" / "eldana_lrx_release_1_2.txt",
                 "--pair", "fb_in_data=fb_out_data")
    assert result.returncode == 1
    assert "fb_in_data: 52 of 127 steps" in result.stdout
    assert "fb_in_data=fb_out_data: 95 of 128 bits stand at two y, up to 4.20 um apart" in result.stdout
