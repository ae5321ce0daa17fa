# Changed cones over more random patterns, alike in every copy of a generated block

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402


def log(text):
    print(f"ECO cones: {text}", flush=True)


def changed_endpoints(report):
    with open(report) as handle:
        return [line.split(" ", 1)[1].strip() for line in handle if line.startswith("changed ") and
                not line.startswith("changed endpoints")]


def check_copies(changed, instances, pattern):
    # Every endpoint changed in one copy must change in every copy that has the same register or macro
    copy = re.compile(pattern)
    groups = {}
    for key in changed:
        kind, name = key.split(" ", 1)
        if kind == "port":
            continue
        instance = name.split("/", 1)[0] if kind == "box" else name
        match = copy.search(instance)
        if match:
            stem = (instance[:match.start(1)], instance[match.end(1):], name[len(instance):])
            groups.setdefault(stem, set()).add(match.group(1))
    uneven = {}
    for (head, tail, pin), found in groups.items():
        present = {match.group(1) for other in instances for match in [copy.search(other)]
                   if match and other[:match.start(1)] == head and other[match.end(1):] == tail}
        if found != present:
            uneven[f"{head}*{tail}{pin}"] = (found, present)
    log(f"{len(groups)} changed endpoints in copies, {len(uneven)} of them not changed in every copy that has them")
    for stem, (found, present) in sorted(uneven.items()):
        log(f"MISS {stem} changed in copies {', '.join(sorted(found))} of {', '.join(sorted(present))}")
    return not uneven


def main():
    parser = argparse.ArgumentParser(description="Run the cone copy with more random patterns and check that copies change alike")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for each endpoint")
    parser.add_argument("--copies", help="regular expression whose group names the copy of a generated block, such as 'g_lane\\[(\\d+)\\]'")
    args, rest = parser.parse_known_args()

    # A changed term that only a rare combination of states reaches can pass 256 patterns unseen.
    eco_cones.PATTERNS = args.patterns
    eco_cones.MASK = (1 << args.patterns) - 1
    log(f"{args.patterns} random patterns")
    sys.argv = [sys.argv[0]] + rest
    eco_cones.main()
    if not args.copies:
        return

    # Read back the changes and the endpoints they were picked from
    cone_args = argparse.ArgumentParser(add_help=False)
    cone_args.add_argument("--eco")
    cone_args.add_argument("--out")
    cone_args.add_argument("--report")
    known, _ = cone_args.parse_known_args(rest)
    netlist = eco_cones.Netlist(known.eco)
    if not check_copies(changed_endpoints(known.report), list(netlist.instances), args.copies):
        for path in (known.out, known.report):
            os.remove(path)
        eco_cones.fail("the copies do not change alike, so some changed endpoints were not seen")


if __name__ == "__main__":
    main()
