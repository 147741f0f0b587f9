#!/usr/bin/env python3
"""Writes the derivative's copy of the sizing package with another HYPOTHESES.

The copy must differ from the package in exactly one line, the HYPOTHESES line,
and in nothing else: a package without that line, with more than one, or with
the value already set, fails, and so does a written copy that differs
elsewhere.
"""

import argparse
import difflib
import re
import sys

LINE = re.compile(r"^(\s*localparam\s+int\s+HYPOTHESES\s*=\s*)(\d+)(\s*;.*)$")
# The changed line says that the copy is generated, so that no other line changes.
MARK = " (this copy made by scripts/derivative_package.py; edit the generator, not this file)"


def derive(text, value):
    """The package with HYPOTHESES set to value, and the number of that line."""
    lines = text.splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if LINE.match(line.rstrip("\n"))]
    if len(found) != 1:
        raise ValueError(f"{len(found)} HYPOTHESES lines found, one expected")
    number = found[0]
    match = LINE.match(lines[number].rstrip("\n"))
    if int(match.group(2)) == value:
        raise ValueError(f"HYPOTHESES is already {value}, so the copy would not differ")
    ending = lines[number][len(lines[number].rstrip("\n")):]
    changed = list(lines)
    changed[number] = f"{match.group(1)}{value}{match.group(3)}{MARK}{ending}"
    return "".join(changed), number


def check_one_line(original, derived):
    """Fails unless the two texts differ in exactly one line, the HYPOTHESES line."""
    before = original.splitlines()
    after = derived.splitlines()
    if len(before) != len(after):
        raise ValueError(f"{len(before)} lines became {len(after)}")
    differing = [n for n, (a, b) in enumerate(zip(before, after)) if a != b]
    if len(differing) != 1:
        diff = "".join(difflib.unified_diff(original.splitlines(True), derived.splitlines(True), n=0))
        raise ValueError(f"{len(differing)} lines differ, one expected:\n{diff}")
    number = differing[0]
    if not (LINE.match(before[number]) and LINE.match(after[number])):
        raise ValueError(f"line {number + 1} differs and is not the HYPOTHESES line")
    return number


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("package", help="the released sizing package")
    parser.add_argument("--hypotheses", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.hypotheses % 4 or not 12 <= args.hypotheses <= 24:
        sys.exit(f"HYPOTHESES = {args.hypotheses} is not a multiple of 4 from 12 to 24")
    original = open(args.package).read()
    try:
        derived, number = derive(original, args.hypotheses)
        check_one_line(original, derived)
    except ValueError as error:
        sys.exit(f"{args.package}: {error}")
    with open(args.output, "w") as output:
        output.write(derived)
    # The written file is read back and held to the package once more.
    written = open(args.output).read()
    try:
        check_one_line(original, written)
    except ValueError as error:
        sys.exit(f"{args.output}: {error}")
    print(f"{args.output}: line {number + 1} of {args.package} set to HYPOTHESES = {args.hypotheses}, no other line changed")


if __name__ == "__main__":
    main()
