#!/usr/bin/env python3
"""Groups the timed endpoints of a sign-off timing run by register group.

Reads the sta.tsv that `signoff run` writes for one mode and corner (its
'slack' rows: path kind, check, endpoint, startpoint, slack) and prints, for
each pair of start and end groups with a slack below the bound, the count of
endpoints and the worst slack in ps. A group is the register or port name
with its bit indices and the flop suffix taken off.

    scripts/slack_groups.py STA_TSV max|min [BOUND_PS]
"""
import re
import sys
from collections import defaultdict


def group(name):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"_q\b", "", name)
    return name


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[2] not in ("max", "min"):
        sys.exit(__doc__)
    path, side = sys.argv[1], sys.argv[2]
    bound = float(sys.argv[3]) if len(sys.argv) == 4 else 0.0
    groups = defaultdict(list)
    rows = 0
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL unparsed slack row: {line.strip()}")
            rows += 1
            if fields[1] != side:
                continue
            slack_ps = float(fields[4]) * 1e3
            if slack_ps < bound:
                groups[(group(fields[6]), group(fields[5]))].append(slack_ps)
    if rows == 0:
        sys.exit(f"FAIL no slack rows in {path}")
    total = sum(len(v) for v in groups.values())
    print(f"{side}: {total} endpoints below {bound:g} ps in {len(groups)} groups ({path})")
    print("count\tworst_ps\ttotal_ps\tstart\tend")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{len(slacks)}\t{min(slacks):.1f}\t{sum(slacks):.1f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
