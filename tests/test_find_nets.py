# ============================================================================
# test_find_nets.py : nets found by function, and wrong queries
# ============================================================================

import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "eco"))

from netlist_functions import Netlist, QueryError  # noqa: E402

LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
NAMES = {f"a{bit}": f"a[{bit}]" for bit in range(4)} | {"b": "b"}
DECODE = "~a3 & a2 & a1 & ~a0"


@pytest.fixture(scope="module")
def netlist():
    if not LIBERTY.is_file():
        pytest.fail(f"{LIBERTY} is missing")
    return Netlist(str(ROOT / "tests/cases/eco/decode.v"), str(LIBERTY))


def test_decode_found_and_proved(netlist):
    equal, complement = netlist.find(netlist.evaluate(DECODE, NAMES), set(netlist.driver))
    assert "n3" in equal and "z" in equal
    assert netlist.prove("n3", DECODE, NAMES)
    equal, complement = netlist.find(netlist.evaluate(f"~({DECODE} & b)", NAMES), set(netlist.driver))
    assert equal == ["y"]


def test_wrong_function_is_not_proved(netlist):
    assert not netlist.prove("n3", "~a3 & a2 & a1", NAMES)


def test_input_outside_the_query_stops_the_proof(netlist):
    names = {key: value for key, value in NAMES.items() if key != "b"}
    with pytest.raises(QueryError):
        netlist.prove("y", f"~({DECODE})", names)
