# ============================================================================
# test_activity.py : activity figures of a small design, and bad inputs
# ============================================================================

import csv
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "activity")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import activity  # noqa: E402

CYCLES = 40

RTL = [os.path.join(CASES, "activity_case.sv"), os.path.join(CASES, "activity_quiet.sv")]

CODES = {"clk": "!", "rst_n": "\"", "enable": "#", "data": "$", "count": "%", "hold": "&",
         "slot[0]": "'", "slot[1]": "("}


def header(arrays=True):
    lines = ["$timescale 1 ns $end", "$scope module tb $end", "$scope module dut $end",
             "$var wire 1 ! clk $end", "$var wire 1 \" rst_n $end", "$var wire 1 # enable $end",
             "$var wire 4 $ data [3:0] $end", "$var reg 4 % count [3:0] $end",
             "$var reg 4 & hold [3:0] $end"]
    if arrays:
        lines += ["$var reg 4 ' slot[0] [3:0] $end", "$var reg 4 ( slot[1] [3:0] $end"]
    lines += ["$scope module g_slot[0] $end", "$upscope $end", "$scope module g_slot[1] $end", "$upscope $end",
              "$scope module u_quiet $end", "$var wire 1 ! clk $end", "$upscope $end",
              "$upscope $end", "$upscope $end", "$enddefinitions $end"]
    return lines


def value(name, number):
    return f"b{number:b} {CODES[name]}" if name not in ("clk", "rst_n", "enable") else f"{number}{CODES[name]}"


def waveform(arrays=True):
    """The design's own behaviour: enable before every fourth edge."""
    lines = header(arrays)
    lines += ["#0", "$dumpvars", value("clk", 0), value("rst_n", 0), value("enable", 0), value("data", 0),
              value("count", 0), "bxxxx &"]
    if arrays:
        lines += ["bxxxx '", "bxxxx ("]
    lines += ["$end", "#1", value("rst_n", 1)]
    count, hold, slot = 0, None, [None, None]
    enable, data = 0, 0
    for cycle in range(1, CYCLES + 1):
        lines += [f"#{10 * cycle}", value("clk", 1)]
        if enable:
            hold = data
            lines.append(value("hold", hold))
        if arrays:
            index = count & 1
            if slot[index] != data:
                slot[index] = data
                lines.append(value(f"slot[{index}]", data))
        count = (count + 1) % 16
        lines.append(value("count", count))
        enable = int((cycle + 1) % 4 == 0)
        data = (cycle + 1) % 16
        lines += [f"#{10 * cycle + 5}", value("clk", 0), value("enable", enable), value("data", data)]
    return "\n".join(lines) + "\n"


def run(tmp_path, text=None, clock="clk=clk", top="activity_case", root="tb.dut"):
    path = tmp_path / "case.vcd"
    path.write_text(waveform() if text is None else text)
    out = tmp_path / "out"
    status = activity.main([str(path), "--rtl", *RTL, "--top", top, "--root", root, "--clock", clock,
                            "--out", str(out)])
    rows = {}
    if status == 0:
        with open(out / "banks.csv") as handle:
            rows = {row["bank"]: row for row in csv.DictReader(handle)}
    return status, rows


def test_figures(tmp_path):
    status, rows = run(tmp_path)
    assert status == 0
    assert set(rows) == {"count", "hold", "slot"}

    count = rows["count"]
    assert (count["bits"], count["edges"], count["loads"]) == ("4", str(CYCLES), str(CYCLES))
    assert count["enable"] == "always"
    assert count["class"] == "every cycle"
    assert count["bits_over_50"] == "1"

    hold = rows["hold"]
    assert hold["loads"] == str(CYCLES // 4)
    assert float(hold["enable_rate"]) == 0.25
    assert hold["class"] == "frequent"

    slot = rows["slot"]
    assert slot["bits"] == "8"
    assert float(slot["enable_rate"]) == 1.0
    assert os.path.isfile(tmp_path / "out" / "activity.rst")


def test_unreadable_vcd(tmp_path, capsys):
    text = waveform().replace("#25\n", "#25\nb10 \n")
    status, _ = run(tmp_path, text=text)
    assert status == 1
    assert "cannot read" in capsys.readouterr().err


def test_not_a_vcd(tmp_path, capsys):
    status, _ = run(tmp_path, text="clk,count\n0,1\n")
    assert status == 1
    assert "not a VCD declaration" in capsys.readouterr().err


def test_missing_clock(tmp_path, capsys):
    status, _ = run(tmp_path, clock="clk=clk_missing")
    assert status == 1
    assert "clock clk (tb.dut.clk_missing) is not in the VCD" in capsys.readouterr().err


def test_clock_not_named(tmp_path, capsys):
    status, _ = run(tmp_path, clock="clk=enable")
    assert status == 1
    assert "none of --clock names" in capsys.readouterr().err


def test_arrays_missing(tmp_path, capsys):
    status, _ = run(tmp_path, text=waveform(arrays=False))
    assert status == 1
    assert "slot is not in the VCD" in capsys.readouterr().err


def test_empty_result(tmp_path, capsys):
    status, _ = run(tmp_path, top="activity_quiet", root="tb.dut.u_quiet")
    assert status == 1
    assert "no register" in capsys.readouterr().err
