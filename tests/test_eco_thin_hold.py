"""The hold guard's list (scripts/eco_thin_hold.py) on small timing tables in tests/cases/thin_hold."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "thin_hold"
SCRIPT = ROOT / "scripts" / "eco_thin_hold.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_lists_the_hold_ends_within_the_window(tmp_path):
    out = tmp_path / "thin.txt"
    result = run("--window", "0.0025", "--run", "rX", "-o", out, CASES / "func.tsv")
    assert result.returncode == 0, result.stderr
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
    assert lines == ["u_a/D 0.002000", "u_c/D 0.003000"]


def test_fails_on_a_table_without_hold_rows(tmp_path):
    result = run("--window", "0.0025", "--run", "rX", "-o", tmp_path / "thin.txt", CASES / "setup_only.tsv")
    assert result.returncode != 0
    assert "no hold slack rows" in result.stderr
