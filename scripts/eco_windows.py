#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_windows.py    DRC windows over the nets an ECO rerouted
# ----------------------------------------------------------------------------
"""Usage: eco_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM ECO_REPORT CHANGED.def BASE.def RUN_FOLDER...

Takes the nets of the ECO report's "nets routed again" list, finds every
DRC window that their wiring touches in the changed DEF or touched in the
base DEF, and tells for each window the first sign-off run folder whose
passing DRC check covered it. Needs the klayout module.

Exits 1 if a changed window is not covered, and 2 on a missing file, a line
of the report or DEF that is not understood, or a window that cannot be
located.
"""
import collections
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# Wires and LEF vias are grown by this much before they are matched to
# windows, because the DEF holds only their centres. It covers half the widest
# ASAP7 signal wire (0.04 um on M8 and M9) and the largest LEF via (VIA9Pad,
# 0.1 um square). Vias of the DEF VIAS section use their own size.
HALO_UM = 0.05

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "DO", "BY", "STEP",
            "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "+", ";", "(", ")", "*"}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "XTALK": 1, "FREQUENCY": 1,
               "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "SHIELDNET": 1, "FIXEDBUMP": 0}
NAME = re.compile(r"^[A-Za-z_][^\s()*;]*$")

Shape = collections.namedtuple("Shape", "kind layer x1 y1 x2 y2 grow")


class InputError(Exception):
    pass


# ============================================================================
# ECO report
# ============================================================================

def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"no ECO report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()

    def section(title):
        starts = [index for index, line in enumerate(lines) if re.match(rf"^{title}:( \d+)?\s*$", line)]
        if len(starts) != 1:
            raise InputError(f"{path}: {len(starts)} sections '{title}:', expected one")
        header = lines[starts[0]]
        entries = []
        for line in lines[starts[0] + 1:]:
            if not line.startswith(" "):
                break
            entries.append(line)
        expected = re.search(r"(\d+)\s*$", header)
        if expected and int(expected.group(1)) != len(entries):
            raise InputError(f"{path}: '{header}' is followed by {len(entries)} lines")
        if not entries:
            raise InputError(f"{path}: section '{title}:' is empty")
        return entries

    rerouted = []
    for line in section("nets routed again"):
        match = re.match(r"^\s+(\S+)(?:\s+\(([^()]*)\))?\s*$", line)
        if not match:
            raise InputError(f"{path}: rerouted net line not understood: {line.strip()}")
        rerouted.append((match.group(1), match.group(2) or ""))
    if len({name for name, _ in rerouted}) != len(rerouted):
        raise InputError(f"{path}: a rerouted net is listed twice")

    spares = []
    for line in section("spares used"):
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}: spare line not understood: {line.strip()}")
        spares.append(tuple(words))

    # The nets that a spare output drives did not exist before the ECO
    created = set()
    for line in section("connections"):
        match = re.match(r"^\s+(\S+)/(\S+)\s+->\s+(\S+)/(\S+)\s+net\s+(\S+)\s*$", line)
        if match:
            if match.group(1) in {name for name, _ in spares}:
                created.add(match.group(5))
        elif not re.match(r"^\s+net \S+ broken at \S+\s*$", line):
            raise InputError(f"{path}: connection line not understood: {line.strip()}")
    summary = [re.match(r"^\d+ spares, \d+ connections, (\d+) new nets\s*$", line) for line in lines]
    summary = [match for match in summary if match]
    if len(summary) != 1 or int(summary[0].group(1)) != len(created):
        raise InputError(f"{path}: {len(created)} nets driven by spares, the summary line does not agree")
    return rerouted, spares, created


# ============================================================================
# DEF wiring
# ============================================================================

def number(token, previous, where):
    if token == "*":
        if previous is None:
            raise InputError(f"{where}: '*' with no earlier point")
        return previous
    if not re.match(r"^-?\d+$", token):
        raise InputError(f"{where}: '{token}' is not a DEF coordinate")
    return int(token)


def via_sizes(tokens, where):
    """Half sizes of the vias of a DEF VIAS section, from VIARULE or RECT."""
    sizes = {}
    statements = []
    for token in tokens:
        if token == "-":
            statements.append([])
        elif not statements:
            raise InputError(f"{where}: VIAS section starts with '{token}'")
        else:
            statements[-1].append(token)
    for statement in statements:
        if not statement or statement[-1] != ";" or statement.count(";") != 1:
            raise InputError(f"{where}: VIAS statement not understood: {' '.join(statement)}")
        name, words = statement[0], statement[1:-1]
        fields = {}
        reach = 0
        position = 0
        while position < len(words):
            if words[position] != "+":
                raise InputError(f"{where}: via {name}: '{words[position]}' not understood")
            keyword = words[position + 1]
            position += 2
            if keyword in ("RECT", "POLYGON"):
                position += 1
                if words[position] == "+" and words[position + 1] == "MASK":
                    position += 3
                while position < len(words) and words[position] == "(":
                    x, y = int(words[position + 1]), int(words[position + 2])
                    if words[position + 3] != ")":
                        raise InputError(f"{where}: via {name}: point not closed")
                    reach = max(reach, abs(x), abs(y))
                    position += 4
            elif keyword in ("VIARULE", "LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                             "ORIGIN", "OFFSET", "PATTERN"):
                values = []
                while position < len(words) and words[position] != "+":
                    values.append(words[position])
                    position += 1
                fields[keyword] = values
            else:
                raise InputError(f"{where}: via {name}: + {keyword} not understood")
        if "VIARULE" in fields:
            try:
                cut_x, cut_y = map(int, fields["CUTSIZE"])
                space_x, space_y = map(int, fields["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
                rows, columns = map(int, fields["ROWCOL"])
                origin = [abs(int(value)) for value in fields.get("ORIGIN", ["0", "0"])]
                offset = [abs(int(value)) for value in fields.get("OFFSET", ["0"] * 4)]
            except (KeyError, ValueError):
                raise InputError(f"{where}: via {name}: VIARULE fields not understood")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(bottom_x, top_x)
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(bottom_y, top_y)
            reach = max(reach, half_x + origin[0] + max(offset[0], offset[2]),
                        half_y + origin[1] + max(offset[1], offset[3]))
        if reach == 0:
            raise InputError(f"{where}: via {name} has no shape")
        sizes[name] = reach
    return sizes


def parse_wiring(tokens, position, halo, vias, shapes, where):
    """Reads one ROUTED, FIXED, COVER or NOSHIELD statement with its NEW parts."""
    while True:
        layer = tokens[position]
        if layer in KEYWORDS or not NAME.match(layer):
            raise InputError(f"{where}: '{layer}' is not a layer name")
        position += 1
        if tokens[position] == "TAPER":
            position += 1
        elif tokens[position] == "TAPERRULE":
            position += 2
        if tokens[position] == "STYLE":
            raise InputError(f"{where}: STYLE wiring is not supported")
        if tokens[position] != "(":
            raise InputError(f"{where}: wiring on {layer} does not start with a point")

        current = None
        start_grow = halo
        first_shape = len(shapes)
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            token = tokens[position]
            if token == "MASK":
                if not re.match(r"^\d+$", tokens[position + 1]):
                    raise InputError(f"{where}: MASK '{tokens[position + 1]}' not understood")
                position += 2
            elif token == "(":
                close = position + 3 if tokens[position + 3] == ")" else position + 4
                if tokens[close] != ")":
                    raise InputError(f"{where}: point not closed: {' '.join(tokens[position:close + 1])}")
                x = number(tokens[position + 1], current and current[0], where)
                y = number(tokens[position + 2], current and current[1], where)
                grow = halo
                if close == position + 4:
                    grow = max(halo, number(tokens[position + 3], None, where))
                if current is not None:
                    shapes.append(Shape("wire", layer, current[0], current[1], x, y, max(grow, start_grow)))
                current, start_grow = (x, y), grow
                position = close + 1
            elif token == "VIRTUAL":
                if current is None or tokens[position + 1] != "(" or tokens[position + 4] != ")":
                    raise InputError(f"{where}: VIRTUAL point not understood")
                current = (number(tokens[position + 2], current[0], where),
                           number(tokens[position + 3], current[1], where))
                position += 5
            elif token == "RECT":
                if current is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise InputError(f"{where}: RECT not understood")
                x1, y1, x2, y2 = (number(value, None, where) for value in tokens[position + 2:position + 6])
                shapes.append(Shape("rect", layer, current[0] + x1, current[1] + y1,
                                    current[0] + x2, current[1] + y2, 0))
                position += 7
            elif token in KEYWORDS or not NAME.match(token):
                raise InputError(f"{where}: '{token}' not understood in wiring on {layer}")
            else:
                if current is None:
                    raise InputError(f"{where}: via {token} with no point")
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTS:
                    position += 1
                last_x, last_y = current
                if position < len(tokens) and tokens[position] == "DO":
                    if tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                        raise InputError(f"{where}: via array of {token} not understood")
                    count_x, count_y, step_x, step_y = (number(tokens[position + index], None, where)
                                                        for index in (1, 3, 5, 6))
                    last_x += (count_x - 1) * step_x
                    last_y += (count_y - 1) * step_y
                    position += 7
                shapes.append(Shape("via", token, current[0], current[1], last_x, last_y,
                                    vias.get(token, halo)))

        # A lone point still marks metal, the wire end of its default extension
        if len(shapes) == first_shape:
            shapes.append(Shape("point", layer, current[0], current[1], current[0], current[1], start_grow))
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position


def parse_net(tokens, halo, vias, where):
    position = 0
    while position < len(tokens) and tokens[position] != "+":
        if tokens[position] == "MUSTJOIN":
            position += 1
        if tokens[position] != "(" or ")" not in tokens[position:]:
            raise InputError(f"{where}: connection not understood at '{tokens[position]}'")
        position = tokens.index(")", position) + 1
    shapes = []
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise InputError(f"{where}: '{tokens[position]}' not understood")
        keyword = tokens[position + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position = parse_wiring(tokens, position + 2, halo, vias, shapes, where)
        elif keyword in NET_OPTIONS:
            position += 2 + NET_OPTIONS[keyword]
        elif keyword == "PROPERTY":
            position += 2
            while position < len(tokens) and tokens[position] != "+":
                position += 1
        else:
            raise InputError(f"{where}: + {keyword} not understood")
    return shapes


def read_def(path, names=None):
    """Units, die box and the wiring of the named nets (of every net if None)."""
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    units = die = None
    vias = {}
    nets = {}
    section = None
    via_tokens = []
    statement = None
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path}:{number_of_line}"
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise InputError(f"{where}: only a rectangular die area is supported")
                    die = values
                elif line.startswith("VIAS "):
                    section = "VIAS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if section == "VIAS":
                if line.startswith("END VIAS"):
                    try:
                        vias = via_sizes(via_tokens, where)
                    except (IndexError, ValueError):
                        raise InputError(f"{where}: VIAS section not understood")
                    section = None
                else:
                    via_tokens.extend(line.split())
                continue
            if line.startswith("END NETS"):
                if statement is not None:
                    raise InputError(f"{where}: last net statement has no ';'")
                break
            words = line.split()
            if not words:
                continue
            ended = words[-1] == ";"
            if statement is None:
                if words[0] != "-" or len(words) < 2:
                    raise InputError(f"{where}: net statement expected, got: {line.strip()[:60]}")
                name = words[1]
                statement = [] if names is None or name in names else False
                start = number_of_line
                words = words[2:]
            if statement is not False:
                statement.extend(words)
            if ended:
                if statement is not False:
                    label = f"{path}:{start} net {name}"
                    if statement.count(";") != 1:
                        raise InputError(f"{label}: more than one ';'")
                    if name in nets:
                        raise InputError(f"{label}: written twice")
                    try:
                        nets[name] = parse_net(statement[:-1], HALO_UM * units, vias, label)
                    except IndexError:
                        raise InputError(f"{label}: statement ends early")
                statement = None
        else:
            raise InputError(f"{path}: no END NETS")
    if not units or not die:
        raise InputError(f"{path}: no units or die area")
    return units, die, nets


# ============================================================================
# Run folders
# ============================================================================

def drc_result(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{folder}: no report.json")
    try:
        report = json.load(open(path))
        check = report["checks"]["drc"]
        status = check["status"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{folder}: report.json holds no drc result")
    violations = check.get("figures", {}).get("drc_violations", {}).get("value")
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".gds")]
    return status, violations, layouts


def read_markers(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        raise InputError(f"{folder}: no drc/violations.txt")
    markers = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            try:
                if len(words) != 5:
                    raise ValueError
                markers.append((words[0], *map(float, words[1:])))
            except ValueError:
                raise InputError(f"{path}: marker line not understood: {line.strip()}")
    return markers


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)

    # klayout is needed only here, so the readers above serve plain Python too
    from drc_windows import WINDOW_UM, window_place

    width, height = float(sys.argv[1]), float(sys.argv[2])
    report_path, changed_path, base_path = sys.argv[3:6]
    folders = sys.argv[6:]
    columns, rows = math.ceil(width / WINDOW_UM - 1e-9), math.ceil(height / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = width / columns, height / rows
    print(f"die {width} x {height} um: {columns} x {rows} = {columns * rows} windows of "
          f"{pitch_x:.3f} x {pitch_y:.3f} um")

    # Changed nets, old and new wiring
    rerouted, _, created = read_report(report_path)
    names = {name for name, _ in rerouted}
    print(f"{report_path}: {len(rerouted)} nets routed again, {len(created)} of them made by the ECO")
    units, die, changed = read_def(changed_path, names)
    missing = sorted(names - set(changed))
    if missing:
        raise InputError(f"{changed_path}: {len(missing)} rerouted nets not in NETS: {' '.join(missing[:5])}")
    unwired = sorted(name for name in names if not changed[name])
    if unwired:
        raise InputError(f"{changed_path}: {len(unwired)} rerouted nets have no wiring: {' '.join(unwired[:5])}")
    base_units, base_die, base = read_def(base_path, names)
    if (base_units, base_die) != (units, die):
        raise InputError(f"{base_path}: units or die area differ from {changed_path}")
    if abs((die[2] - die[0]) / units - width) > 1e-3 or abs((die[3] - die[1]) / units - height) > 1e-3:
        raise InputError(f"{changed_path}: die is {(die[2] - die[0]) / units} x {(die[3] - die[1]) / units} um")
    print(f"{changed_path}: {sum(len(changed[name]) for name in names)} shapes")
    print(f"{base_path}: {len(base)} of the nets, {sum(len(shapes) for shapes in base.values())} shapes, "
          f"{len(names - set(base))} nets not there")
    stale = sorted((names - set(base)) - created)
    if stale:
        print(f"note: not in {base_path} although no spare drives them: {' '.join(stale[:5])}")

    # Windows each net touches
    crossing = collections.defaultdict(set)
    for nets in (changed, base):
        for name, shapes in nets.items():
            for shape in shapes:
                x1 = (min(shape.x1, shape.x2) - shape.grow - die[0]) / units
                x2 = (max(shape.x1, shape.x2) + shape.grow - die[0]) / units
                y1 = (min(shape.y1, shape.y2) - shape.grow - die[1]) / units
                y2 = (max(shape.y1, shape.y2) + shape.grow - die[1]) / units
                if x2 < 0 or y2 < 0 or x1 > width or y1 > height:
                    raise InputError(f"net {name}: {shape.kind} at ({x1:.3f}, {y1:.3f}) um is off the die")
                for column in range(max(math.floor(x1 / pitch_x), 0), min(math.floor(x2 / pitch_x), columns - 1) + 1):
                    for row in range(max(math.floor(y1 / pitch_y), 0), min(math.floor(y2 / pitch_y), rows - 1) + 1):
                        crossing[(column, row)].add(name)

    # Windows each run checked
    checker = {}
    failing = {}
    markers_in = collections.Counter()
    for folder in folders:
        label = os.path.basename(folder.rstrip("/"))
        status, violations, layouts = drc_result(folder)
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            raise InputError(f"{folder}: no window layouts")
        places = []
        for path in files:
            place = window_place(path, pitch_x, pitch_y, columns, rows)
            if place is None:
                raise InputError(f"{folder}: cannot locate {os.path.basename(path)}")
            places.append(place)
        if len(set(places)) != len(places):
            raise InputError(f"{folder}: two window layouts fall on one place")
        markers = read_markers(folder)
        inside = collections.Counter()
        for place in sorted(set(places) & set(crossing)):
            left, bottom = place[0] * pitch_x, place[1] * pitch_y
            for rule, x1, y1, x2, y2 in markers:
                if x1 <= left + pitch_x and x2 >= left and y1 <= bottom + pitch_y and y2 >= bottom:
                    inside[rule] += 1
                    if status == "pass" and place not in checker:
                        markers_in[place] += 1
            if status == "pass" and place not in checker:
                checker[place] = label
            elif status != "pass":
                failing.setdefault(place, f"{label} {status}")
        ignored = "" if status == "pass" else ", not counted as checked"
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(inside.items())) or "none"
        print(f"{label}: drc {status}{ignored}, {violations} judged violations, layout {' '.join(layouts) or 'unknown'}, "
              f"{len(places)} windows, {len(set(places) & set(crossing))} of them changed, "
              f"{len(markers)} markers, in changed windows: {rules}")

    # Table
    print()
    print(f"{'window':<8} {'box (um)':<32} {'nets':>4}  {'names':<52} {'checked by':<14} markers")
    for place in sorted(crossing):
        column, row = place
        box = f"{column * pitch_x:7.3f} {row * pitch_y:7.3f} {(column + 1) * pitch_x:7.3f} {(row + 1) * pitch_y:7.3f}"
        nets = sorted(crossing[place])
        shown = " ".join(nets[:3]) + (f" +{len(nets) - 3}" if len(nets) > 3 else "")
        first = checker.get(place) or failing.get(place) or "not checked"
        count = markers_in[place] if place in checker else "-"
        print(f"{column:>2},{row:<5} {box:<32} {len(nets):>4}  {shown:<52} {first:<14} {count}")

    total = len(crossing)
    unchecked = total - len(checker)
    print()
    print(f"changed windows   {total}")
    print(f"checked           {len(checker)}")
    print(f"not checked       {unchecked}")
    if unchecked:
        print(f"ECO WINDOWS: {unchecked} of {total} not checked")
        return 1
    print(f"ECO WINDOWS: all {total} checked")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"eco_windows: {error}")
        sys.exit(2)
