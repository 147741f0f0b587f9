#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

OPEN = re.compile(r'\b(?:open|openat|openat2)\((?:[^,"]*, )?"((?:[^"\\]|\\.)*)"(.*)$')
RESULT = re.compile(r"= (-?\d+)")
SYSTEM = ("/etc/", "/lib/", "/lib64/", "/usr/", "/proc/", "/sys/", "/dev/")
SUMMARY = re.compile(r"setup wns\s+(\S+) tns\s+(\S+)\s+hold wns\s+(\S+) tns\s+(\S+)")
FIGURES = ("setup wns", "setup tns", "hold wns", "hold tns")


def under(path, root):
    return path == root or path.startswith(root.rstrip("/") + "/")


# FILES READ BY A SESSION
def check_files(args):
    trace = Path(args.trace)
    if not trace.is_file() or trace.stat().st_size == 0:
        sys.exit(f"no file trace at {trace}, so the session's reads cannot be checked")
    root = os.path.realpath(args.root)
    library = os.path.realpath(args.library)
    forbidden = [os.path.realpath(path) for path in args.forbid]
    opened = set()
    refused = []
    for line in trace.read_text().splitlines():
        match = OPEN.search(line)
        if not match:
            continue
        path, rest = match.groups()
        result = RESULT.search(rest)
        found = result is None or int(result.group(1)) >= 0
        absolute = os.path.realpath(path) if path.startswith("/") else os.path.realpath(os.path.join(root, path))
        if any(under(absolute, other) for other in forbidden) and not under(absolute, root):
            refused.append(f"{path} (tried)" if not found else path)
            continue
        if not found:
            continue
        opened.add(path if path.startswith("/") else os.path.normpath(path))
        if path.startswith("/"):
            if not (under(absolute, root) or under(absolute, library) or path.startswith(SYSTEM)):
                refused.append(path)
        elif ".." in Path(path).parts:
            refused.append(path)
    missing = [name for name in args.expect if name not in opened]
    if missing:
        sys.exit(f"{trace}: the trace shows no read of {', '.join(missing)}, so it did not follow the session")
    if refused:
        print(f"{trace}: read outside the hand-off copy and the cell libraries:")
        for path in sorted(set(refused)):
            print(f"    {path}")
        sys.exit(1)
    print(f"{trace.name}: {len(opened)} files, all in the hand-off copy, the cell libraries or the system")


# FIGURES
def read_summary(path):
    if not path.is_file():
        sys.exit(f"missing timing summary {path}")
    match = SUMMARY.search(path.read_text())
    if not match:
        sys.exit(f"no slack figures in {path}")
    return dict(zip(FIGURES, (float(value) for value in match.groups())))


def read_signoff(path, inputs):
    if not path.is_file():
        sys.exit(f"missing sign-off report {path}")
    report = json.loads(path.read_text())
    recorded = report.get("inputs", {})
    for name in inputs:
        digest = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        if recorded.get(name) != digest:
            sys.exit(f"the sign-off report {path} was not made from the present {name}")
    return report.get("figures", {})


def constraint_lines(path):
    if not path.is_file():
        sys.exit(f"missing constraints {path}")
    text = path.read_text().replace("\\\n", " ")
    return sorted(line for line in text.splitlines() if line.strip() and not line.startswith("#"))


def difference(left, right):
    if left is None or right is None:
        return None
    return round(left - right, 1)


def cell(value, width):
    text = "-" if value is None else f"{value:.1f}"
    return f"{text:>{width}}"


def compare(args):
    check_dir = Path(args.check_dir)
    flat_dir = Path(args.flat_dir)
    sdc_dir = Path(args.sdc_dir)
    signoff = read_signoff(Path(args.signoff), args.inputs)
    tolerance = args.tolerance
    lines = []
    failed = []

    lines.append(f"Hand-off timing against sign-off, tolerance {tolerance:.1f} ps")
    lines.append("The top view reads the lanes as their Liberty views and is held to sign-off. The flat view")
    lines.append("reads them as netlists with their SPEF; it is shown beside the project's flat timing, which")
    lines.append("times the router's own extraction, and is not held to it.")
    lines.append("")
    header = (f"{'mode':<6}{'corner':<7}{'figure':<11}{'top view':>10}{'sign-off':>10}{'diff':>7}"
              f"{'flat view':>11}{'flat':>10}{'diff':>7}  verdict")
    lines.append(header)
    for mode in args.modes:
        for corner in args.corners:
            top = read_summary(check_dir / f"summary_top_{mode}_{corner}.rpt")
            flat_view = read_summary(check_dir / f"summary_flat_{mode}_{corner}.rpt")
            flat = read_summary(flat_dir / f"summary_{mode}_{corner}.rpt")
            for figure in FIGURES:
                reference = None
                if figure.endswith("wns"):
                    key = f"{figure.split()[0]}_slack_{mode}_{corner}_ns"
                    if key not in signoff:
                        sys.exit(f"the sign-off report has no {key}")
                    reference = round(signoff[key] * 1000, 1)
                to_signoff = difference(top[figure], reference)
                to_flat = difference(flat_view[figure], flat[figure])
                verdict = "PASS"
                if to_signoff is not None and abs(to_signoff) > tolerance + 1e-9:
                    verdict = "FAIL"
                    failed.append(f"{mode} {corner} {figure}")
                lines.append(f"{mode:<6}{corner:<7}{figure:<11}{cell(top[figure], 10)}{cell(reference, 10)}"
                             f"{cell(to_signoff, 7)}{cell(flat_view[figure], 11)}{cell(flat[figure], 10)}"
                             f"{cell(to_flat, 7)}  {verdict}")

    # The constraints each fresh session held, as the timer writes them, against those the writing
    # session held with the helper.
    lines.append("")
    lines.append("Constraints read back against those resolved with the helper:")
    for mode in args.modes:
        for corner in args.corners:
            resolved = constraint_lines(sdc_dir / f"bms_top.{mode}.{corner}.resolved")
            for view in ("top", "flat"):
                read = constraint_lines(check_dir / f"read_{view}_{mode}_{corner}.sdc")
                if read == resolved:
                    lines.append(f"  {view:<5}{mode:<6}{corner:<3} identical, {len(read)} lines")
                    continue
                extra = sorted(set(read) - set(resolved))
                lost = sorted(set(resolved) - set(read))
                failed.append(f"{view} {mode} {corner} constraints")
                lines.append(f"  {view:<5}{mode:<6}{corner:<3} FAIL, {len(extra)} lines added and {len(lost)} lost")
                for line in (["+ " + line for line in extra] + ["- " + line for line in lost])[:6]:
                    lines.append(f"      {line}")

    lines.append("")
    if failed:
        lines.append(f"verdict: FAIL, {len(failed)} items: {', '.join(failed)}")
    else:
        lines.append("verdict: PASS")
    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off timing sessions.")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="fails if a traced session read outside the hand-off copy")
    files.add_argument("trace", help="strace output of the session")
    files.add_argument("--root", required=True, help="the hand-off copy the session ran in")
    files.add_argument("--library", required=True, help="folder of the cell and SRAM libraries")
    files.add_argument("--forbid", nargs="+", default=[], help="folders never to be read, not even tried")
    files.add_argument("--expect", nargs="+", default=[], help="files that the session must have read")

    figures = commands.add_parser("compare", help="writes the side-by-side table and its verdict")
    figures.add_argument("--signoff", required=True, help="report.json of the top's whole sign-off")
    figures.add_argument("--inputs", nargs="+", default=[], help="files whose hash the sign-off report must hold")
    figures.add_argument("--flat-dir", required=True)
    figures.add_argument("--check-dir", required=True)
    figures.add_argument("--sdc-dir", required=True)
    figures.add_argument("--modes", nargs="+", required=True)
    figures.add_argument("--corners", nargs="+", required=True)
    figures.add_argument("--tolerance", type=float, required=True, help="in ps")
    figures.add_argument("--output", required=True)

    args = parser.parse_args()
    if args.command == "files":
        check_files(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
