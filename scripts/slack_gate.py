#!/usr/bin/env python3
# ============================================================================
# slack_gate.py    Worst slack of the layout stages against the open items
# ============================================================================

import argparse
import re
import sys

SECTION = re.compile(r"^(\w+): (slow|fast) corner, (max|min) paths$")
ROW = re.compile(r"^(\S.*?)\s+(-?[0-9]+(?:\.[0-9]+)?)$")
HEADER = re.compile(r"^(Group\s+Slack|-+)$")
CORNERS = [("slow", "max"), ("fast", "max"), ("slow", "min"), ("fast", "min")]


def corner_slacks(path, stages):
    """Group slacks of each corner section of the given stages in a log."""
    found = {}
    section = None
    with open(path) as log:
        for number, line in enumerate(log, 1):
            text = line.strip()
            head = SECTION.match(text)
            if head:
                section = head.groups() if head.group(1) in stages else None
                if section:
                    found[section] = []
                continue
            if section is None:
                continue
            if not text:
                section = None
                continue
            row = ROW.match(text)
            if row:
                found[section].append((row.group(1), float(row.group(2))))
            elif not HEADER.match(text):
                sys.exit(f"slack_gate: FAIL, {path}:{number}: cannot read '{text}'")
    return found


def listed_slack(path, key):
    """Worst slack that a row of the open items lets stand, or None."""
    figure = None
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            words = line.split(None, 1)
            if not words or words[0] != key:
                continue
            found = re.match(r"worst (-[0-9]+(?:\.[0-9]+)?) ps: \S", words[1].strip() if len(words) > 1 else "")
            if not found or figure is not None:
                sys.exit(f"slack_gate: FAIL, {path}:{number}: cannot read the row as "
                         f"'{key}    worst -S ps: reason', one row")
            figure = float(found.group(1))
    return figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="stages whose sections are judged")
    parser.add_argument("log", nargs="+")
    args = parser.parse_args()

    allowed = listed_slack(args.pending, args.key)
    worst = None
    missing = []
    for path in args.log:
        sections = corner_slacks(path, args.stages)
        stages = sorted({stage for stage, _, _ in sections})
        if not stages:
            missing.append(path)
        for stage in stages:
            for corner, delay in CORNERS:
                rows = sections.get((stage, corner, delay), [])
                if not rows:
                    missing.append(f"{stage} {corner} {delay}")
                for group, slack in rows:
                    print(f"{stage} {corner} {delay}, {group} {slack:g}")
                    worst = slack if worst is None else min(worst, slack)
    if missing or worst is None:
        print(f"slack_gate: FAIL, no slack read for {', '.join(missing) or 'any corner'}")
        sys.exit(1)
    if worst >= 0 and allowed is not None:
        print(f"slack_gate: FAIL, worst slack {worst:g} ps, so the {args.key} row stands under nothing and must go")
        sys.exit(1)
    if worst >= 0:
        print(f"slack_gate: PASS, worst slack {worst:g} ps")
        return
    if allowed is not None and worst >= allowed:
        print(f"slack_gate: OPEN, worst slack {worst:g} ps, within the {allowed:g} ps of the {args.key} row")
        return
    print(f"slack_gate: FAIL, worst slack {worst:g} ps"
          + (f", worse than the {allowed:g} ps of the {args.key} row" if allowed is not None else ", not listed"))
    sys.exit(1)


if __name__ == "__main__":
    main()
