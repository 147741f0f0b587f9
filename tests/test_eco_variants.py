import importlib.util
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_variants.py"
CASES = ROOT / "tests" / "cases" / "eco_variants"

spec = importlib.util.spec_from_file_location("eco_variants", SCRIPT)
eco_variants = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_variants)

PASS_LOG = "note: reset released\nFIGURE cycles 100\nBENCH PASS\n"
FAIL_LOG = "BENCH FAIL error_summary: lane 2 alone: ERROR_SUMMARY reads 0, expected 4 (core cycle 9)\n" \
           "FIGURE cycles 100\nBENCH FAIL error_summary: 1 checks failed\n"
CRASH_LOG = "rtl/bms_regs.sv:660: error: unknown identifier summary_lat\n"


# BENCH OUTPUT
def test_results_of_every_run_are_read():
    output = "error_summary    pass    1.6 s\nworkload         FAIL   12.0 s  (build/bench/x_workload.log)\n"
    results = eco_variants.parse_results(output, ["error_summary", "workload"])
    assert results == {"error_summary": (True, 1.6), "workload": (False, 12.0)}


def test_a_run_without_a_result_line_is_an_error():
    with pytest.raises(eco_variants.VariantError, match="no result for workload"):
        eco_variants.parse_results("error_summary    pass    1.6 s\n", ["error_summary", "workload"])


def test_two_results_for_one_run_are_an_error():
    with pytest.raises(eco_variants.VariantError, match="two results"):
        eco_variants.parse_results("error_summary pass 1.0 s\nerror_summary FAIL 1.0 s\n", ["error_summary"])


def test_a_passing_run_survives():
    assert eco_variants.judge({"error_summary": (True, 1.0)}, {"error_summary": PASS_LOG}, 0) == ("survived", "")


def test_a_bench_failure_catches():
    verdict, detail = eco_variants.judge({"error_summary": (False, 1.0)}, {"error_summary": FAIL_LOG}, 2)
    assert verdict == "caught"
    assert "lane 2 alone" in detail


def test_a_failure_without_the_bench_verdict_is_an_error():
    with pytest.raises(eco_variants.VariantError, match="without a verdict"):
        eco_variants.judge({"error_summary": (False, 1.0)}, {"error_summary": CRASH_LOG}, 2)


def test_a_pass_whose_log_has_no_verdict_is_an_error():
    with pytest.raises(eco_variants.VariantError, match="without BENCH PASS"):
        eco_variants.judge({"error_summary": (True, 1.0)}, {"error_summary": "FIGURE cycles 100\n"}, 0)


def test_a_missing_log_is_an_error():
    with pytest.raises(eco_variants.VariantError, match="log missing"):
        eco_variants.judge({"error_summary": (True, 1.0)}, {}, 0)


def test_an_exit_code_that_disagrees_with_the_results_is_an_error():
    with pytest.raises(eco_variants.VariantError, match="exited 2"):
        eco_variants.judge({"error_summary": (True, 1.0)}, {"error_summary": PASS_LOG}, 2)


# DECISION
def test_expected_survivors_and_caught_variants_pass():
    verdicts = {"patched": "survived", "sticky": "caught", "command_error_dropped": "survived"}
    assert eco_variants.decide(verdicts, {"command_error_dropped": "no bus command"}) == []


def test_an_unlisted_survivor_fails():
    problems = eco_variants.decide({"patched": "survived", "no_change": "survived"}, {})
    assert problems == ["no_change survived and is not an expected survivor"]


def test_a_listed_survivor_that_is_caught_fails():
    problems = eco_variants.decide({"patched": "survived", "one_cycle_lag": "caught"}, {"one_cycle_lag": "lag"})
    assert problems == ["one_cycle_lag is now caught: take it off survivors.txt"]


def test_a_variant_that_could_not_run_fails_even_when_listed():
    problems = eco_variants.decide({"patched": "survived", "one_cycle_lag": "error"}, {"one_cycle_lag": "lag"})
    assert problems == ["one_cycle_lag could not be run"]


def test_failing_patched_sources_fail():
    problems = eco_variants.decide({"patched": "caught", "sticky": "caught"}, {})
    assert problems == ["the unmodified patched sources did not pass (caught)"]


def test_a_listed_survivor_without_a_variant_fails():
    problems = eco_variants.decide({"patched": "survived"}, {"gone": "reason"})
    assert problems == ["gone is listed in survivors.txt but has no variant"]


# VARIANT FILES
def test_every_committed_variant_has_a_description():
    diffs = sorted(CASES.glob("*.diff"))
    assert len(diffs) >= 10
    for diff in diffs:
        assert eco_variants.read_variant(diff)


def test_every_listed_survivor_has_a_variant():
    survivors = eco_variants.read_survivors(CASES / "survivors.txt")
    assert survivors
    for name in survivors:
        assert (CASES / f"{name}.diff").is_file()


def test_a_diff_without_a_description_is_refused(tmp_path):
    diff = tmp_path / "bare.diff"
    diff.write_text("--- a/rtl/x.sv\n+++ b/rtl/x.sv\n@@ -1 +1 @@\n-a\n+b\n")
    with pytest.raises(eco_variants.VariantError, match="describe"):
        eco_variants.read_variant(diff)


def test_an_empty_variant_is_refused(tmp_path):
    diff = tmp_path / "empty.diff"
    diff.write_text("Changes nothing.\n")
    with pytest.raises(eco_variants.VariantError, match="no hunk"):
        eco_variants.read_variant(diff)


def test_a_survivor_without_a_reason_is_refused(tmp_path):
    listed = tmp_path / "survivors.txt"
    listed.write_text("# comment\nsticky\n")
    with pytest.raises(eco_variants.VariantError, match="no reason"):
        eco_variants.read_survivors(listed)


# WHOLE SCRIPT ON A STAND-IN BENCH
# The stand-in fails where the RTL holds the word BROKEN, and prints its table as bench.mk does.
STAND_IN = """
import pathlib, sys
runs = [arg.split("=", 1)[1].split() for arg in sys.argv if arg.startswith("BENCH_RUNS=")][0]
broken = "BROKEN" in pathlib.Path("rtl/unit.sv").read_text()
pathlib.Path("build/bench").mkdir(parents=True, exist_ok=True)
for run in runs:
    log = "BENCH FAIL " + run + ": broken\\n" if broken else "BENCH PASS\\n"
    pathlib.Path("build/bench/sim_" + run + ".log").write_text(log)
    print(f"{run:16s} {'FAIL' if broken else 'pass'}    0.1 s")
sys.exit(1 if broken else 0)
"""

BROKEN = ("Breaks the unit.", " // unit\n-assign y = a;\n+assign y = BROKEN;\n")


def make_case(tmp_path, variants, survivors=""):
    source = tmp_path / "src"
    for folder in ("rtl", "tb", "tests"):
        (source / folder).mkdir(parents=True)
    (source / "rtl" / "unit.sv").write_text("// unit\nassign y = a;\n")
    folder = tmp_path / "variants"
    folder.mkdir()
    for name, (description, hunk) in variants.items():
        (folder / f"{name}.diff").write_text(
            f"{description}\n--- a/rtl/unit.sv\n+++ b/rtl/unit.sv\n@@ -1,2 +1,2 @@\n{hunk}")
    (folder / "survivors.txt").write_text(survivors)
    stand_in = tmp_path / "bench.py"
    stand_in.write_text(STAND_IN)
    return source, folder, stand_in


def run_script(tmp_path, source, folder, stand_in, bench=True):
    environment = dict(os.environ)
    environment.pop("ECO_VARIANT_BENCH", None)
    if bench:
        environment["ECO_VARIANT_BENCH"] = f"{sys.executable} {stand_in}"
        environment["ECO_VARIANT_LOG"] = "build/bench/sim_{run}.log"
    return subprocess.run([sys.executable, str(SCRIPT), "--source", str(source), "--variants", str(folder),
                           "--work", str(tmp_path / "work"), "--runs", "error_summary"],
                          capture_output=True, text=True, env=environment)


def test_script_passes_when_every_variant_is_caught(tmp_path):
    case = make_case(tmp_path, {"broken": BROKEN})
    result = run_script(tmp_path, *case)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ECO VARIANTS PASS" in result.stdout
    assert "caught 1, survived 0" in result.stdout


def test_script_fails_on_a_variant_that_changes_nothing(tmp_path):
    comment_only = ("Rewords the comment.", "-// unit\n+// the unit\n assign y = a;\n")
    case = make_case(tmp_path, {"broken": BROKEN, "comment_only": comment_only})
    result = run_script(tmp_path, *case)
    assert result.returncode == 1
    assert "comment_only survived and is not an expected survivor" in result.stdout


def test_script_fails_when_the_variant_does_not_apply(tmp_path):
    case = make_case(tmp_path, {"stale": ("Edits a line that is gone.", " // unit\n-assign y = b;\n+assign y = c;\n")})
    result = run_script(tmp_path, *case)
    assert result.returncode == 1
    assert "stale could not be run" in result.stdout


def test_script_fails_without_a_bench_command(tmp_path):
    case = make_case(tmp_path, {"broken": BROKEN})
    result = run_script(tmp_path, *case, bench=False)
    assert result.returncode == 1
    assert "ECO_VARIANT_BENCH is not set" in result.stderr
