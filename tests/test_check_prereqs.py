# ============================================================================
# test_check_prereqs.py : the prerequisite check, against cases that must fail
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_prereqs.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), "--target", "case", *args],
                          capture_output=True, text=True)


def test_present_items_pass():
    result = run("--command", "sh", "--module", "os", "--folder", f"ROOT={SCRIPT.parent}")
    assert result.returncode == 0, result.stdout
    assert "all 3 prerequisites present" in result.stdout


def test_missing_command_fails_and_is_named():
    result = run("--command", "sh", "--command", "no-such-command-lrx")
    assert result.returncode == 1
    assert "no-such-command-lrx" in result.stdout


def test_missing_module_fails_and_names_the_install_step():
    result = run("--module", "no_such_module_lrx")
    assert result.returncode == 1
    assert "no_such_module_lrx" in result.stdout
    assert "requirements-model.txt" in result.stdout


def test_missing_folder_fails():
    result = run("--folder", "KIT=/no/such/folder")
    assert result.returncode == 1
    assert "/no/such/folder" in result.stdout


def test_nothing_to_check_fails():
    assert run().returncode == 1
