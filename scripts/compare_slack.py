"""Slack of the worst endpoints in a reference list against another list.

python3 scripts/compare_slack.py REFERENCE.tsv OTHER.tsv [--count 100]
Each file is either from scripts/endpoint_slack.tcl or a sign-off session's
sta.tsv (its slack rows). For setup and for hold, the worst endpoints of the
reference are looked up in the other file, and the difference (other minus
reference) is summarized. An endpoint missing from the other file, or a file
with no endpoints, fails.
"""

import argparse
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if path.endswith("sta.tsv"):
                if fields[0] != "slack":
                    continue
                if len(fields) < 6 or fields[1] not in ("max", "min"):
                    sys.exit(f"compare_slack: FAIL {path}:{number}: unreadable slack row")
                setup, hold = table.get(fields[5], (float("inf"), float("inf")))
                try:
                    value = float(fields[4])
                except ValueError:
                    sys.exit(f"compare_slack: FAIL {path}:{number}: unreadable slack")
                table[fields[5]] = (min(setup, value), hold) if fields[1] == "max" else (setup, min(hold, value))
                continue
            if len(fields) != 3:
                sys.exit(f"compare_slack: FAIL {path}:{number}: expected 3 fields")
            name, setup, hold = fields
            try:
                table[name] = (float(setup), float(hold))
            except ValueError:
                sys.exit(f"compare_slack: FAIL {path}:{number}: unreadable slack")
    if not table:
        sys.exit(f"compare_slack: FAIL {path} holds no endpoint")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--count", type=int, default=100)
    args = parser.parse_args()
    reference = read(args.reference)
    other = read(args.other)

    failed = False
    for index, check in enumerate(("setup", "hold")):
        finite = [(slacks[index], name) for name, slacks in reference.items() if abs(slacks[index]) < 1e20]
        worst = sorted(finite)[:args.count]
        missing = [name for _, name in worst if name not in other]
        if missing:
            print(f"{check}: FAIL {len(missing)} endpoints missing from {args.other}, first {missing[0]}")
            failed = True
            continue
        deltas = [other[name][index] - slack for slack, name in worst]
        largest = max(deltas, key=abs)
        mean = sum(deltas) / len(deltas)
        print(f"{check}: {len(worst)} worst endpoints, reference {worst[0][0]:+.3f} to {worst[-1][0]:+.3f} ns, "
              f"other minus reference: mean {mean:+.4f} ns, largest {largest:+.4f} ns, "
              f"other's worst {min(other[name][index] for _, name in worst):+.3f} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
