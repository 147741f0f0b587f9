#!/usr/bin/env python3
"""Regular nets of a DEF, for the functional ECO's routing.

changed: lists the nets whose connections or wiring differ between two DEFs
of one design.

compare: checks that every net of the release's DEF that the ECO did not
route again has the same connections and wiring in the ECO's DEF. It prints
the counts and fails on any difference, on a rerouted name that is no net of
the ECO's DEF, and on a DEF whose NETS section cannot be read.
"""
import argparse
import re
import sys


def read_nets(path):
    """Returns {name: text} of the NETS section."""
    nets = {}
    declared = None
    current = None
    in_nets = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                match = re.match(r"^NETS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                if current in nets:
                    raise SystemExit(f"{path}: net {current} is written twice")
                nets[current] = [line]
            elif current is not None:
                nets[current].append(line)
            elif stripped:
                raise SystemExit(f"{path}: line outside any net: {stripped[:80]}")
    if declared is None or not ended:
        raise SystemExit(f"{path}: no complete NETS section")
    if declared != len(nets):
        raise SystemExit(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return {name: "".join(lines) for name, lines in nets.items()}


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def compare(args):
    release = read_nets(args.release)
    eco = read_nets(args.eco)
    rerouted = set(read_names(args.rerouted))
    unknown = sorted(rerouted - set(eco))
    if unknown:
        raise SystemExit(f"rerouted nets that the ECO's DEF lacks: {' '.join(unknown[:10])}")
    kept = changed = removed = 0
    differ = []
    for name, text in release.items():
        if name not in eco:
            removed += 1
        elif name in rerouted:
            changed += 1
        elif eco[name] == text:
            kept += 1
        else:
            differ.append(name)
    added = sum(1 for name in eco if name not in release)
    print(f"release nets {len(release)}: kept as routed {kept}, routed again {changed}, "
          f"removed {removed}; new nets {added}; kept nets that differ {len(differ)}")
    for name in differ[:20]:
        print(f"  differs: {name}")
    if differ:
        sys.exit(1)


def changed(args):
    before = read_nets(args.before)
    after = read_nets(args.after)
    names = sorted(name for name in after if before.get(name) != after[name])
    with open(args.output, "w") as handle:
        handle.write("".join(name + "\n" for name in names))
    print(f"{len(names)} nets changed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    two = sub.add_parser("compare")
    two.add_argument("--rerouted", required=True, help="file with one net name a line")
    two.add_argument("release")
    two.add_argument("eco")
    three = sub.add_parser("changed")
    three.add_argument("--output", required=True, help="file for the names, one a line")
    three.add_argument("before")
    three.add_argument("after")
    args = parser.parse_args()
    {"compare": compare, "changed": changed}[args.command](args)


if __name__ == "__main__":
    main()
