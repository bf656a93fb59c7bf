#!/usr/bin/env python3
"""Choose the best routed ECO round of the slice from its score lines.

Usage: eco_choice.py ROUND=SCORE_FILE ...

Each score file holds one line a mode and corner, written by
scripts/eco_score.tcl:

    score MODE CORNER setup S hold H electrical N

A round without electrical misses comes before one with them; among equals
the round with the larger worst slack (setup or hold, any mode and corner)
wins, and a later round wins a tie. The chosen round's name goes to
standard output as "chosen ROUND", after a table of every round. A missing
file, an unparsed line or a round without six lines stops the script.
"""

import re
import sys

LINE = re.compile(r"^score (\S+) (\S+) setup (\S+) hold (\S+) electrical (\d+)$")
LINES_PER_ROUND = 6


def read_round(path):
    rows = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"eco_choice.py: unparsed line in {path}: {line}")
            mode, corner, setup, hold, electrical = match.groups()
            rows.append((mode, corner, float(setup), float(hold), int(electrical)))
    if len(rows) != LINES_PER_ROUND:
        sys.exit(f"eco_choice.py: {path} has {len(rows)} score lines, not {LINES_PER_ROUND}")
    return rows


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    rounds = []
    for order, argument in enumerate(arguments):
        name, _, path = argument.partition("=")
        if not path:
            sys.exit(f"eco_choice.py: expected ROUND=FILE, got {argument}")
        rows = read_round(path)
        worst = min(min(row[2], row[3]) for row in rows)
        electrical = max(row[4] for row in rows)
        rounds.append((electrical == 0, worst, order, name, rows))

    print(f"{'round':8} {'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'electrical':>10}")
    for _, _, _, name, rows in rounds:
        for mode, corner, setup, hold, electrical in rows:
            print(f"{name:8} {mode:6} {corner:6} {setup:9.4f} {hold:9.4f} {electrical:10d}")
    best = max(rounds)
    print(f"chosen {best[3]}")


if __name__ == "__main__":
    main(sys.argv[1:])
