"""The ECO's net tools (scripts/def_nets.py) on small DEFs in tests/cases/def_nets."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "def_nets"
SCRIPT = ROOT / "scripts" / "def_nets.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True)


def test_compare_passes_when_only_rerouted_nets_change():
    result = run("compare", "--rerouted", CASES / "rerouted.txt",
                 CASES / "release.def", CASES / "eco_rerouted.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "kept as routed 2, routed again 1" in result.stdout


def test_compare_fails_on_a_kept_net_that_moved():
    result = run("compare", "--rerouted", CASES / "rerouted.txt",
                 CASES / "release.def", CASES / "eco_moved.def")
    assert result.returncode != 0
    assert "differs: b" in result.stdout


def test_compare_passes_when_the_moved_net_is_listed():
    result = run("compare", "--rerouted", CASES / "rerouted_both.txt",
                 CASES / "release.def", CASES / "eco_moved.def")
    assert result.returncode == 0, result.stdout + result.stderr


def test_compare_fails_on_a_def_without_nets(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text("VERSION 5.8 ;\nDESIGN small ;\nEND DESIGN\n")
    result = run("compare", "--rerouted", CASES / "rerouted.txt", CASES / "release.def", broken)
    assert result.returncode != 0
    assert "no complete NETS section" in result.stderr


def test_changed_lists_the_nets_that_differ(tmp_path):
    out = tmp_path / "changed.txt"
    result = run("changed", "--output", out, CASES / "release.def", CASES / "eco_rerouted.def")
    assert result.returncode == 0, result.stderr
    assert out.read_text() == "c\n"
