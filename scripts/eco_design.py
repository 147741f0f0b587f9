#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources, with its paths in that copy."""

import argparse
import json
import os


def moved(path, source_dir):
    copy = os.path.join(source_dir, path)
    return copy if os.path.exists(copy) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source-dir", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--design", required=True, help="design description inside the copy")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.source_dir) for path in design["files"]]
    design["inc"] = [moved(path, args.source_dir) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source_dir) for path in bench["files"]]
    bench["inc"] = [moved(path, args.source_dir) for path in bench["inc"]]
    design["model"] = moved(design["model"], args.source_dir)
    for path in design["files"] + bench["files"]:
        if not os.path.exists(path):
            raise SystemExit(f"{path} is missing")
    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
