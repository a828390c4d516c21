#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare_netlist.py    Netlist copy for the equivalence check
# ----------------------------------------------------------------------------
"""Usage: prepare_netlist.py TOP IN.v OUT.v [--port NAME]... [--cell PATTERN]...

--port NAME     the output leaves the port list of TOP and its declaration
                becomes a wire, so the logic behind it stays uncompared
--cell PATTERN  instances of matching cells (fnmatch) are removed; for tap,
                fill and decap cells, which have no logic function
"""

import fnmatch
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"(\bmodule\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    found = header.search(text)
    if not found:
        sys.exit("prepare_netlist: module %s not found" % top)

    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("prepare_netlist: %s not a port of %s" % (", ".join(missing), top))
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = found.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit("prepare_netlist: module %s has no end" % top)

    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        body, count = declaration.subn(r"wire\1%s;" % port, body)
        if count != 1:
            sys.exit("prepare_netlist: no single output declaration of %s" % port)

    return text[:found.start()] + found.group(1) + kept + found.group(3) + body + text[body_end:]


def drop_cells(text, patterns):
    instance = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+|[A-Za-z_][\w$\[\].]*)[ \t]*\((?:[^;]|\n)*?\)[ \t]*;[ \t]*\n", re.M)
    removed = 0

    def keep_or_drop(match):
        nonlocal removed
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            removed += 1
            return ""
        return match.group(0)

    return instance.sub(keep_or_drop, text), removed


def main():
    words = sys.argv[1:]
    if len(words) < 3:
        sys.exit(__doc__)
    top, source, target = words[:3]
    ports = []
    cells = []
    rest = words[3:]
    while rest:
        option = rest.pop(0)
        if option not in ("--port", "--cell") or not rest:
            sys.exit(__doc__)
        (ports if option == "--port" else cells).append(rest.pop(0))

    with open(source) as handle:
        text = handle.read()
    if cells:
        text, removed = drop_cells(text, cells)
        print("prepare_netlist: %d instances of %s removed" % (removed, ", ".join(cells)))
    if ports:
        text = drop_ports(text, top, ports)
        print("prepare_netlist: %s no longer compared" % ", ".join(ports))
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
