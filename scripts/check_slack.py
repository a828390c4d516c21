#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slack.py    Routed slack against zero and the open items
# ----------------------------------------------------------------------------
"""Usage: check_slack.py TIMING_REPORT PENDING

Reads the 'worst slack max' (setup) and 'worst slack min' (hold) lines that
the routed stage's report prints over its corners, and fails on a negative
one unless the open-item list has a row for it (route_setup_slack or
route_hold_slack). A missing report, a missing line or a line that does not
parse fails too.
"""
import re
import sys

KEYS = {"max": "route_setup_slack", "min": "route_hold_slack"}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"check_slack: {error}")
        return 1
    try:
        listed = {line.split()[0] for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")}
    except OSError:
        listed = set()

    failed = False
    for kind, key in KEYS.items():
        found = re.findall(rf"^worst slack {kind} (\S+)\s*$", text, re.M)
        if len(found) != 1:
            print(f"check_slack: expected one 'worst slack {kind}' line, found {len(found)}")
            failed = True
            continue
        try:
            slack = float(found[0])
        except ValueError:
            print(f"check_slack: cannot read 'worst slack {kind} {found[0]}'")
            failed = True
            continue
        if slack >= 0:
            print(f"{key:18s} {slack:+8.2f} ps  met")
        elif key in listed:
            print(f"{key:18s} {slack:+8.2f} ps  negative, listed as open")
        else:
            print(f"{key:18s} {slack:+8.2f} ps  NEGATIVE and not listed")
            failed = True
    print("SLACK CHECK FAILED" if failed else "SLACK CHECK PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
