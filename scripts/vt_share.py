#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py    Threshold-voltage shares of a gate netlist
# ----------------------------------------------------------------------------
"""Usage: vt_share.py NETLIST.v [LIMIT_PERCENT]

Counts the ASAP7 standard-cell instances of a flat netlist by flavour (_SL,
_L, _R, _SRAM suffix) and fails when SLVT cells exceed LIMIT_PERCENT (35 by
default) of all standard cells. Macros and other cells without a flavour
suffix are counted apart and not shared, and so are fill and tap cells,
which have no logic and would dilute the share. Spare cells (instances
named spare_*) are shared like every other cell, and their count and
flavours are printed.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 35.0
    text = open(sys.argv[1]).read()
    if "module" not in text:
        print(f"vt_share: no module in {sys.argv[1]}")
        return 1

    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    spares = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    other = 0
    physical = 0
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
            if name.lstrip("\\").startswith("spare_"):
                spares[match.group(1)] += 1
        else:
            other += 1

    total = sum(counts.values())
    if total == 0:
        print("vt_share: no standard cell found")
        return 1
    for name, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        print(f"{label:5s} {counts[name]:8d} {100.0 * counts[name] / total:7.2f}%")
    print(f"other {other:8d} (macros and cells without a flavour)")
    print(f"fill  {physical:8d} (fill and tap cells, not shared)")
    flavours = ", ".join(f"{count} {label}" for label, count in
                         (("LVT", spares["L"]), ("SLVT", spares["SL"]), ("RVT", spares["R"])) if count)
    print(f"spare {sum(spares.values()):8d} (included above: {flavours or 'none'})")
    share = 100.0 * counts["SL"] / total
    if share > limit:
        print(f"VT SHARE FAILED: SLVT {share:.2f}% of {total} cells, limit {limit:.0f}%")
        return 1
    print(f"VT SHARE PASSED: SLVT {share:.2f}% of {total} cells, limit {limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
