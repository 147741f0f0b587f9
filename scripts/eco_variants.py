#!/usr/bin/env python3
"""Runs the patched bench on variants of the patched RTL and checks which ones it catches."""
import argparse
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

BASELINE = "patched"
SURVIVOR_LIST = "survivors.txt"
RESULT_LINE = re.compile(r"^(\S+)\s+(pass|FAIL)\s+([0-9.]+) s\b")
BENCH_VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.MULTILINE)
BENCH_FAILURE = re.compile(r"^BENCH FAIL .*$", re.MULTILINE)


class VariantError(Exception):
    pass


# VARIANTS AND THE SURVIVOR LIST
def read_variant(path):
    text = pathlib.Path(path).read_text()
    lines = text.splitlines()
    description = lines[0].strip() if lines else ""
    if not description or description.startswith(("---", "+++", "@@", "diff ")):
        raise VariantError(f"{path}: the first line must describe the change")
    if not any(line.startswith("@@") for line in lines):
        raise VariantError(f"{path}: no hunk")
    return description


def read_survivors(path):
    survivors = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            raise VariantError(f"{path}:{number}: {name} has no reason")
        if name in survivors:
            raise VariantError(f"{path}:{number}: {name} listed twice")
        survivors[name] = reason.strip()
    return survivors


# BENCH OUTPUT
def parse_results(output, runs):
    """Returns {run: (passed, seconds)} for the runs asked for, or raises on a gap."""
    results = {}
    for line in output.splitlines():
        match = RESULT_LINE.match(line)
        if not match or match.group(1) not in runs:
            continue
        run = match.group(1)
        if run in results:
            raise VariantError(f"two results for {run}")
        results[run] = (match.group(2) == "pass", float(match.group(3)))
    missing = [run for run in runs if run not in results]
    if missing:
        raise VariantError(f"no result for {' '.join(missing)}")
    return results


def judge(results, logs, returncode):
    """Verdict of one variant from its parsed results and the text of each run's log.

    A failed run counts as caught only where the bench itself reports the failure. A run
    that stopped before its verdict (a compile error or a crash) makes the variant an error.
    """
    failures = []
    for run, (passed, _) in results.items():
        log = logs.get(run)
        if log is None:
            raise VariantError(f"{run}: log missing")
        verdicts = BENCH_VERDICT.findall(log)
        if passed:
            if verdicts != ["PASS"]:
                raise VariantError(f"{run}: reported as passed, but its log ends without BENCH PASS")
            continue
        failure = BENCH_FAILURE.search(log)
        if not failure:
            raise VariantError(f"{run}: failed without a verdict of the bench")
        failures.append(failure.group(0))
    all_passed = not failures
    if all_passed != (returncode == 0):
        raise VariantError(f"bench command exited {returncode} with {len(failures)} failed runs")
    if failures:
        return "caught", failures[0]
    return "survived", ""


def decide(verdicts, survivors):
    """Problems that fail the check, from {name: verdict} and the survivor list."""
    problems = []
    baseline = verdicts.get(BASELINE)
    if baseline != "survived":
        problems.append(f"the unmodified patched sources did not pass ({baseline})")
    for name, verdict in verdicts.items():
        if name == BASELINE:
            continue
        if verdict == "error":
            problems.append(f"{name} could not be run")
        elif verdict == "survived" and name not in survivors:
            problems.append(f"{name} survived and is not an expected survivor")
        elif verdict == "caught" and name in survivors:
            problems.append(f"{name} is now caught: take it off {SURVIVOR_LIST}")
    for name in survivors:
        if name not in verdicts:
            problems.append(f"{name} is listed in {SURVIVOR_LIST} but has no variant")
    return problems


# ONE RUN
def copy_sources(source, work):
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(source, work, ignore=shutil.ignore_patterns("build", "__pycache__", ".pytest_cache"))


def apply_variant(diff, work):
    with open(diff) as stream:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(work)],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        raise VariantError(f"patch failed: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")


def run_bench(bench, work, runs, timeout):
    command, log_pattern = bench
    process = subprocess.Popen(command + [f"BENCH_RUNS={' '.join(runs)}"], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise VariantError(f"no result after {timeout:.0f} s")
    (work / "bench.out").write_text(output)
    results = parse_results(output, runs)
    logs = {}
    for run in results:
        path = work / log_pattern.format(run=run)
        if path.is_file():
            logs[run] = path.read_text(errors="replace")
    return judge(results, logs, process.returncode)


def run_variant(name, diff, args, bench):
    work = args.work / name
    start = time.monotonic()
    try:
        copy_sources(args.source, work)
        if diff:
            apply_variant(diff, work)
        verdict, detail = run_bench(bench, work, args.runs, args.timeout)
    except (VariantError, OSError) as error:
        verdict, detail = "error", str(error)
    return verdict, time.monotonic() - start, detail


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", type=pathlib.Path, required=True, help="patched sources (build/eco/src)")
    parser.add_argument("--variants", type=pathlib.Path, required=True, help="folder of *.diff and survivors.txt")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="folder for one work folder a variant")
    parser.add_argument("--runs", required=True, help="bench runs, separated by spaces")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for the runs of one variant")
    parser.add_argument("--report", type=pathlib.Path, help="file for the table")
    args = parser.parse_args()
    args.runs = args.runs.split()
    args.source = args.source.resolve()
    args.work = args.work.resolve()

    # The bench command and the place of each run's log come from tools/.
    command = shlex.split(os.environ.get("ECO_VARIANT_BENCH", ""))
    log_pattern = os.environ.get("ECO_VARIANT_LOG", "")
    problems = []
    if not command:
        problems.append("ECO_VARIANT_BENCH is not set")
    if "{run}" not in log_pattern:
        problems.append("ECO_VARIANT_LOG is not set or has no {run}")
    elif not shutil.which(command[0]):
        problems.append(f"{command[0]} not found")
    if not shutil.which("patch"):
        problems.append("patch not found")
    for folder in ("rtl", "tb", "tests"):
        if not (args.source / folder).is_dir():
            problems.append(f"{args.source / folder} not found; run make eco-src first")
    if not args.runs:
        problems.append("no bench run named")
    variants = {}
    survivors = {}
    try:
        for diff in sorted(args.variants.glob("*.diff")):
            variants[diff.stem] = (diff, read_variant(diff))
        survivors = read_survivors(args.variants / SURVIVOR_LIST)
    except (VariantError, OSError) as error:
        problems.append(str(error))
    if not variants:
        problems.append(f"no variant in {args.variants}")
    if BASELINE in variants:
        problems.append(f"a variant may not be named {BASELINE}")
    if problems:
        for problem in problems:
            print(f"ECO VARIANTS ERROR: {problem}", file=sys.stderr)
        return 1

    rows = []
    verdicts = {}
    for name, (diff, description) in [(BASELINE, (None, "unmodified patched sources"))] + list(variants.items()):
        verdict, seconds, detail = run_variant(name, diff, args, (command, log_pattern))
        verdicts[name] = verdict
        note = survivors.get(name, "") if verdict == "survived" else detail
        shown = {"survived": "passed", "caught": "failed"}.get(verdict, verdict) if name == BASELINE else verdict
        rows.append((name, shown, seconds, note or description))
        print(f"{name:28s} {shown:8s} {seconds:7.1f} s  {note or description}", flush=True)

    problems = decide(verdicts, survivors)
    counts = {verdict: sum(1 for name, value in verdicts.items() if value == verdict and name != BASELINE)
              for verdict in ("caught", "survived", "error")}
    summary = (f"variants {len(variants)}: caught {counts['caught']}, survived {counts['survived']} "
               f"({len(survivors)} expected), errors {counts['error']}")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(f"{'variant':28s} {'result':8s} {'seconds':>9s}  note\n")
            for name, verdict, seconds, note in rows:
                stream.write(f"{name:28s} {verdict:8s} {seconds:7.1f} s  {note}\n")
            stream.write(summary + "\n")
    print(summary)
    for problem in problems:
        print(f"ECO VARIANTS FAIL: {problem}")
    if not problems:
        print("ECO VARIANTS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
