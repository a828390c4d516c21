#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py    Power breakdown of a sign-off run
# ----------------------------------------------------------------------------

import glob
import json
import os
import re
import sys

TOLERANCE = 0.005
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|DHH)")
CLOCK_NAME = re.compile(r"^(clkbuf_|sram_clock_)|root_delay")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")


def fail(message):
    sys.exit(f"power_report: FAIL: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def ruled(title):
    print("\n" + "=" * 78 + "\n" + title + "\n" + "=" * 78)


def mw(watts):
    return f"{watts * 1e3:10.3f}"


def kind_of(name, cell):
    if cell.startswith("ICG") or ("." not in name and CLOCK_NAME.search(name)):
        return "clock"
    return "flop" if SEQUENTIAL.match(cell) else "comb"


def unit_of(name):
    parts = name.split(".")
    if name.startswith("spare_"):
        return "spare cells"
    if len(parts) == 1:
        return "top/flat"
    if parts[0] == "u_ray_store" and parts[1].startswith("g_bank["):
        return ".".join(parts[:2])
    return parts[0]


# Fields 0 to 2 of a bank share one chip enable and field 3 has its own, so
# each group would take one gate. The two node queue macros share one enable.
def enable_group(name):
    bank = re.match(r"u_ray_store\.(g_bank\[\d+\])\.g_field\[(\d+)\]", name)
    if bank:
        return bank.group(1) + (" field 3" if bank.group(2) == "3" else " fields 0-2")
    return name.split(".")[0]


if len(sys.argv) not in (2, 3):
    sys.exit("usage: power_report.py RUN_FOLDER [NETLIST]")
run = sys.argv[1]
netlist_path = sys.argv[2] if len(sys.argv) == 3 else None

# Run figures
report = json.loads(read_text(os.path.join(run, "report.json")))
figures = report.get("figures", {})
for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
    if not isinstance(figures.get(key), (int, float)):
        fail(f"report.json has no figure {key}")

# Instance power
instances = []
tsv_path = os.path.join(run, "power", "instances.tsv")
lines = read_text(tsv_path).split("\n")
if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{tsv_path}:1: unexpected header")
if lines[-1] == "":
    lines.pop()
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        internal, switching, leakage, total = map(float, fields[2:])
    except ValueError:
        fail(f"{tsv_path}:{number}: unparsed line: {line[:100]!r}")
    if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
        fail(f"{tsv_path}:{number}: columns do not add up to total_w")
    instances.append((fields[0], fields[1], internal, switching, leakage, total))

# Activity
activity = {}
activity_path = os.path.join(run, "activity", "activity.tcl")
pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
for number, line in enumerate(read_text(activity_path).splitlines(), 1):
    # The table ends in the loop that applies it to pins and ports
    if line.startswith("foreach {objects setter}"):
        break
    match = pattern.match(line)
    try:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    except (AttributeError, ValueError):
        fail(f"{activity_path}:{number}: unparsed line: {line[:100]!r}")

# Macro clock pin energy
clock_energy = {}
for lib in sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))):
    text = read_text(lib)
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    pin = re.search(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock\s*:\s*true(.*?)(?=\n\s*(pin|bus)\s*\()", text, re.S)
    if not cell or not pin:
        fail(f"{lib}: no cell or clock pin found")
    tables = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin.group(2))
    if {side for side, _ in tables} != {"rise", "fall"}:
        fail(f"{lib}: clock pin {pin.group(1)} has no rise and fall energy")
    means = [sum(map(float, values.split(","))) / len(values.split(",")) for _, values in tables]
    clock_energy[cell.group(1)] = (pin.group(1), sum(means) / len(means) * 1e-12)

# Macros and their per-instance adder
macros = [row for row in instances if "_ASAP7_" not in row[1]]
if not macros:
    fail("no macro instances in instances.tsv")
macro_names = {row[0] for row in macros}
tsv_macro = sum(row[5] for row in macros)
adder_total = figures["macro_power_mw"] * 1e-3 - tsv_macro
macro_mw = adder_total / len(macros) * 1e3

# Macro clock pins and duty
macro_rows = []
for name, cell, internal, switching, leakage, total in macros:
    if cell not in clock_energy:
        fail(f"no Liberty file with a clock pin for macro {name} ({cell})")
    pin, energy = clock_energy[cell]
    for key in (f"{name}.ce_in", f"{name}.{pin}"):
        if key not in activity:
            fail(f"no activity for {key}, so no enable duty or clock rate")
    clock_pin = energy * activity[f"{name}.{pin}"][0]
    # The other pins (ce_in, we_in) add about 5 uW at most.
    if clock_pin > 1.01 * internal or internal - clock_pin > max(0.01 * internal, 1e-5):
        fail(f"{name}: internal {internal:.4e} W is not clock-pin energy x edges {clock_pin:.4e} W")
    if "clk" not in activity:
        fail("no activity for the clk port")
    clock_duty = activity[f"{name}.{pin}"][0] / activity["clk"][0]
    macro_rows.append((name, cell, internal, clock_pin, total - clock_pin, activity[f"{name}.ce_in"][1],
                       energy * activity["clk"][0], clock_duty))

# Netlist
cell_of, output_net, clock_source, leaf_nets, tree_cells = {}, {}, {}, set(), set()
if netlist_path:
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    driver, clock_pin_net = {}, {}
    for text in read_text(netlist_path).split(";"):
        match = statement.match(text)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name, cell = match.group(2).lstrip("\\"), match.group(1)
        pins = dict(connection.findall(match.group(3)))
        cell_of[name] = cell
        if BUFFER.match(cell) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = (name, pins["A"])
            output_net[name] = pins["Y"]
        elif cell.startswith("ICG") and "GCLK" in pins:
            driver[pins["GCLK"]] = (name, None)
        for pin in ("CLK", "clk"):
            if pin in pins and (SEQUENTIAL.match(cell) or cell.startswith("ICG") or "_ASAP7_" not in cell):
                clock_pin_net[name] = pins[pin]

    # Clock pins back to a gate, a clock port or logic
    for name, net in clock_pin_net.items():
        leaf_nets.add(net)
        source = "tree"
        while net in driver:
            upstream, net = driver[net]
            tree_cells.add(upstream)
            if net is None:
                source = "gated"
                break
        else:
            if net not in ("clk", "clk_reg"):
                source = "other"
        clock_source[name] = source

# Kinds and units
kinds = {"flop": 0.0, "clock": 0.0, "comb": 0.0}
units, named_clock = {}, set()
for name, cell, internal, switching, leakage, total in instances:
    kind = "macro" if name in macro_names else kind_of(name, cell)
    if kind != "macro":
        kinds[kind] += total
    if kind == "clock":
        named_clock.add(name)
    unit = "clock tree" if kind == "clock" else unit_of(name)
    column = "comb" if kind == "clock" else kind
    units.setdefault(unit, {"flop": 0.0, "comb": 0.0, "macro": 0.0})[column] += total
clock_pins = sum(row[3] for row in macro_rows)
macro_other = sum(row[4] for row in macro_rows)
total = clock_pins + macro_other + adder_total + sum(kinds.values())
leakage_all = sum(row[4] for row in instances)
leakage_logic = leakage_all - sum(row[4] for row in macros)

ruled(f"Run {report.get('name', run)}: instances.tsv against report.json (mW)")
print(f"{'figure':<26}{'tsv':>10}{'report':>10}")
for key, column in (("internal_power_mw", 2), ("switching_power_mw", 3), ("leakage_power_mw", 4)):
    value = sum(row[column] for row in instances) * 1e3
    print(f"{key:<26}{value:10.3f}{figures[key]:10.3f}")
    if abs(value - figures[key]) > TOLERANCE * figures[key]:
        fail(f"instances.tsv {key} {value:.3f} differs from report.json {figures[key]:.3f}")
print(f"{'power_mw':<26}{mw(sum(row[5] for row in instances))}{figures['power_mw']:10.3f}")
print(f"{'macro_power_mw':<26}{mw(tsv_macro)}{figures['macro_power_mw']:10.3f}")
print(f"The per-macro power is not in instances.tsv. It is macro_power_mw less the\ntsv macro total,"
      f" {adder_total * 1e3:.3f} mW, or {macro_mw:.3f} mW on each of {len(macros)} macros.")
for cell, (pin, energy) in sorted(clock_energy.items()):
    name, _, internal, clock_pin = next(row[:4] for row in macro_rows if row[1] == cell)
    print(f"{cell}: {pin} {energy * 1e12:.3f} pJ x {activity[name + '.' + pin][0]:.4e} edges/s"
          f" = {clock_pin * 1e3:.3f} mW,\n    {100 * clock_pin / internal:.2f} % of internal_w"
          f" {internal * 1e3:.3f} mW (rest: ce_in, we_in)")

ruled("1  Power by kind (mW)")
rows = [("macro clock pins", clock_pins, None), ("macro other (data pins, leakage)", macro_other, None),
        (f"macro adder ({len(macros)} x {macro_mw:.2f})", adder_total, None),
        ("flops", kinds["flop"], "sequential_power_mw"),
        ("clock tree (buffers, ICG)", kinds["clock"], "clock_power_mw"),
        ("combinational and other", kinds["comb"], "combinational_power_mw")]
print(f"{'kind':<36}{'mW':>10}{'share':>8}{'report':>10}")
for label, value, key in rows:
    print(f"{label:<36}{mw(value)}{100 * value / total:7.1f}%" + (f"{figures[key]:10.3f}" if key else ""))
print("-" * 64)
print(f"{'total':<36}{mw(total)}{'':8}{figures['power_mw']:10.3f}")
print(f"{'leakage, all cells':<36}{mw(leakage_all)}\n{'leakage, logic only':<36}{mw(leakage_logic)}")
macro_total = clock_pins + macro_other + adder_total
print(f"{'macro rows together':<36}{mw(macro_total)}{'':8}{figures['macro_power_mw']:10.3f}")
flop_cells = sorted({re.sub(r"_ASAP7.*", "", row[1]) for row in instances
                     if row[0] not in macro_names and kind_of(*row[:2]) == "flop"})
print(f"Flop cells: {', '.join(flop_cells)}. No latch cells apart from the ICGs.")
if abs(total * 1e3 - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
    fail(f"kinds add up to {total * 1e3:.3f} mW, run power_mw is {figures['power_mw']:.3f} mW")
if netlist_path:
    traced = {name for name in tree_cells if not cell_of[name].startswith("ICG")}
    named = {name for name in named_clock if not cell_of.get(name, "ICG").startswith("ICG")}
    print(f"Clock buffers by name {len(named)}, traced from clock pins in the netlist {len(traced)},"
          f"\n    by name only {len(named - traced)}, traced only {len(traced - named)}")

ruled("2  Power by unit (mW)")
print(f"{'unit':<24}{'flops':>10}{'comb':>10}{'macro':>10}{'total':>10}")
for unit in sorted(units, key=lambda key: -sum(units[key].values())):
    parts = units[unit]
    print(f"{unit:<24}{mw(parts['flop'])}{mw(parts['comb'])}{mw(parts['macro'])}{mw(sum(parts.values()))}")
print(f"The clock tree row holds the tree buffers and every ICG. Macro power\nexcludes the"
      f" {macro_mw:.2f} mW adder. Synthesis flattens logic names, so\ncombinational cells fall in top/flat.")

ruled("3  Macro enable duty")
print(f"{'macro':<46}{'ce_in':>7}{'clk':>7}{'clk pin':>10}{'ungated':>10}{'by ce':>10}")
saving, groups = 0.0, {}
for name, cell, internal, clock_pin, other, duty, ungated, clock_duty in macro_rows:
    print(f"{name:<46}{duty:7.4f}{clock_duty:7.4f}{mw(clock_pin)}{mw(ungated)}{mw(ungated * duty)}")
    saving += clock_pin - ungated * duty
    groups.setdefault(enable_group(name), set()).add(duty)
print("ce_in and clk are the shares of cycles with the enable set and of clock edges\n"
      "at the macro pin; ungated is the clock-pin power at every edge of clk, and by ce\n"
      "the clock-pin power if the pin pulsed only in enabled cycles.")
print(f"Saving left if each macro clock pulsed only when enabled: {saving * 1e3:.3f} mW")
print(f"{'enable group':<32}{'ce_in duty':>12}")
for group, duties in groups.items():
    print(f"{group:<32}" + "".join(f"{duty:12.4f}" for duty in sorted(duties)))

ruled("4  Estimates of further measures (mW)")
gates = [row[5] for row in instances if row[1].startswith("ICG")]
buffers = [row[5] for row in instances if row[0].startswith("sram_clock_buffer")]
if not gates or not buffers:
    fail("no ICG or sram_clock_buffer cells to price the macro clock gates")
gate_cost = len(groups) * sum(gates) / len(gates)
buffer_cost = len(macros) * sum(buffers) / len(buffers)
print("(a) Macro clock gating")
for label, value in (("clock-pin saving", saving), (f"{len(groups)} gates at mean ICG power", -gate_cost),
                     (f"{len(macros)} buffers at mean sram_clock_buffer", -buffer_cost),
                     ("net saving", saving - gate_cost - buffer_cost)):
    print(f"    {label:<40}{mw(value)}")
print("    The buffers are priced at their present, ungated power.")

print("(b) Flop internal power by clock source")
if not netlist_path:
    print("    not run: needs the netlist argument")
else:
    table = {}
    for name, cell, internal, *_ in instances:
        if name in macro_names or kind_of(name, cell) != "flop":
            continue
        if name not in clock_source:
            fail(f"flop {name} has no clock pin in {netlist_path}")
        entry = table.setdefault(unit_of(name), {"tree": [0, 0.0], "gated": [0, 0.0], "other": [0, 0.0]})
        entry[clock_source[name]][0] += 1
        entry[clock_source[name]][1] += internal
    table["all"] = {source: [sum(entry[source][i] for entry in table.values()) for i in (0, 1)]
                    for source in ("tree", "gated", "other")}
    print(f"    {'unit':<24}{'tree n':>8}{'tree':>10}{'gated n':>9}{'gated':>10}{'other n':>9}")
    for unit in sorted(table, key=lambda key: (key == "all", -table[key]["tree"][1])):
        entry = table[unit]
        print(f"    {unit:<24}{entry['tree'][0]:8d}{mw(entry['tree'][1])}{entry['gated'][0]:9d}"
              f"{mw(entry['gated'][1])}{entry['other'][0]:9d}")
    print("    Tree flops are clocked straight from the tree, gated ones through an ICG,\n"
          "    and other flops from logic. Power is each flop's whole internal power.")

print("(c) Clock tree own power")
parts = {"leaf buffers": [0, 0.0], "trunk buffers": [0, 0.0], "clock gates": [0, 0.0]}
for name, cell, internal, switching, leakage, total in instances:
    if name in macro_names or kind_of(name, cell) != "clock":
        continue
    if cell.startswith("ICG"):
        part = "clock gates"
    elif netlist_path:
        part = "leaf buffers" if output_net.get(name) in leaf_nets else "trunk buffers"
    else:
        part = "leaf buffers" if name.startswith(("clkbuf_leaf", "sram_clock_buffer")) else "trunk buffers"
    parts[part][0] += 1
    parts[part][1] += total
for part, (count, value) in parts.items():
    print(f"    {part:<16}{count:6d}{mw(value)}")
print("    Leaf buffers drive a flop, ICG or macro clock pin (by name without a netlist).")
