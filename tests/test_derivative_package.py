"""The derivative's package generator (scripts/derivative_package.py) on the small packages in
tests/cases/derivative_package: it writes a copy that differs in the HYPOTHESES line alone, and fails
on a package without that line, with two, or already at the value, and on a copy that differs
elsewhere."""
import importlib.util
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "derivative_package"
SCRIPT = ROOT / "scripts" / "derivative_package.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def load():
    spec = importlib.util.spec_from_file_location("derivative_package", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_changes_the_one_line(tmp_path):
    out = tmp_path / "pkg.sv"
    result = run(CASES / "good_pkg.sv", "--hypotheses", "16", "-o", out)
    assert result.returncode == 0, result.stderr
    before = (CASES / "good_pkg.sv").read_text().splitlines()
    after = out.read_text().splitlines()
    assert len(before) == len(after)
    changed = [(a, b) for a, b in zip(before, after) if a != b]
    assert len(changed) == 1
    assert changed[0][1].startswith("  localparam int HYPOTHESES = 16;")
    assert "scripts/derivative_package.py" in changed[0][1]


def test_the_released_package_at_16(tmp_path):
    out = tmp_path / "pkg.sv"
    result = run(ROOT / "rtl" / "bms_pkg.sv", "--hypotheses", "16", "-o", out)
    assert result.returncode == 0, result.stderr
    assert "localparam int HYPOTHESES = 16;" in out.read_text()


@pytest.mark.parametrize("case, message", [
    ("no_line_pkg.sv", "0 HYPOTHESES lines found"),
    ("two_lines_pkg.sv", "2 HYPOTHESES lines found"),
    ("already_pkg.sv", "already 16"),
])
def test_fails_on_a_bad_package(tmp_path, case, message):
    out = tmp_path / "pkg.sv"
    result = run(CASES / case, "--hypotheses", "16", "-o", out)
    assert result.returncode != 0
    assert message in result.stderr
    assert not out.exists()


def test_fails_on_a_value_outside_the_plan(tmp_path):
    result = run(CASES / "good_pkg.sv", "--hypotheses", "14", "-o", tmp_path / "pkg.sv")
    assert result.returncode != 0
    assert "not a multiple of 4" in result.stderr


def test_the_check_fails_on_a_copy_that_differs_elsewhere():
    module = load()
    original = (CASES / "good_pkg.sv").read_text()
    derived, _ = module.derive(original, 16)
    with pytest.raises(ValueError, match="2 lines differ"):
        module.check_one_line(original, derived.replace("IDS = 1024", "IDS = 2048"))
    with pytest.raises(ValueError, match="lines became"):
        module.check_one_line(original, derived + "// one more line\n")
    with pytest.raises(ValueError, match="not the HYPOTHESES line"):
        module.check_one_line(original, original.replace("IDS = 1024", "IDS = 2048"))
