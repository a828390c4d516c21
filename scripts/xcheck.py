#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py    Set-up and result check of the reset X test
# ----------------------------------------------------------------------------
"""Usage:
  xcheck.py prepare NETLIST DIR
  xcheck.py check DIR
  xcheck.py break NETLIST OUT.v
"""
import json
import os
import re
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
import gate_netlist  # noqa: E402

MACROS = [os.path.join(ROOT, "macros", name) for name in ("fakeram7_64x256.v", "fakeram_256x64.v")]
CONTROLS = ("node_ready", "ray_ready", "tmax_ready", "res_valid", "reg_ack")

# Output whose register loses its reset in the faulty netlist, and the port
# reset of its domain.
BREAK_OUTPUT = "reg_ack"
BREAK_RESET = "rst_reg_n"
CONE_DEPTH = 6


# ============================================================================
# Set-up
# ============================================================================

def prepare(netlist_path, directory):
    os.makedirs(directory, exist_ok=True)
    (netlist_path,) = gate_netlist.snapshot(directory, netlist_path)
    netlist = gate_netlist.Netlist(netlist_path)
    cells = os.path.join(directory, "cells.v")
    gate_netlist.write_cell_wrappers(netlist.masters(), cells)
    sources = [os.path.abspath(netlist_path), os.path.abspath(cells)] + gate_netlist.kit_model_files() \
        + MACROS + [os.path.join(SCRIPTS, "xcheck_tb.sv")]
    with open(os.path.join(directory, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(directory, "inputs.json"), "w") as handle:
        json.dump({"netlist": netlist_path, "instances": len(netlist.instances)}, handle)
    print(f"xcheck: {netlist_path}, {len(netlist.instances)} instances")
    return 0


# ============================================================================
# Result check
# ============================================================================

OUTPUT_LINE = re.compile(r"^OUTPUT (\w+)\s+(clk|clk_reg) samples (\d+) unknown (\d+) high (\d+) "
                         r"first_x (-?[\d.]+) final (\S+)$", re.M)


def check(directory):
    with open(os.path.join(directory, "inputs.json")) as handle:
        inputs = json.load(handle)
    with open(os.path.join(directory, "sim.log")) as handle:
        log = handle.read()
    misses = []
    status = gate_netlist.read_status(directory)
    if status != 0:
        misses.append(f"simulator exit status {status}")
    rows = {match[0]: match for match in OUTPUT_LINE.findall(log)}

    print(f"xcheck: {inputs['netlist']}")
    print(f"{'output':<11} {'clock':<8} {'samples':>8} {'unknown':>8} {'high':>8} {'first X ns':>11} "
          f"{'final':>5}  result")
    for name in CONTROLS:
        if name not in rows:
            misses.append(f"{name}: no testbench line")
            print(f"{name:<11} {'-':<8} {'-':>8} {'-':>8} {'-':>8} {'-':>11} {'-':>5}  MISS")
            continue
        _, clock, samples, unknown, high, first_x, final = rows[name]
        problems = []
        if int(samples) == 0:
            problems.append("never sampled")
        if int(unknown) != 0:
            problems.append(f"unknown in {unknown} of {samples} samples, first at {first_x} ns")
        misses += [f"{name}: {problem}" for problem in problems]
        first_text = first_x if int(unknown) else "-"
        print(f"{name:<11} {clock:<8} {samples:>8} {unknown:>8} {high:>8} {first_text:>11} {final:>5}  "
              f"{'MISS' if problems else 'ok'}")
    edges = re.search(r"^EDGES clk (\d+) clk_reg (\d+) armed after (\d+) rises$", log, re.M)
    if edges:
        print(f"clk {edges.group(1)} and clk_reg {edges.group(2)} rising edges, "
              f"sampled at every edge after rise {edges.group(3)}")
    else:
        misses.append("no edge count in the log")
    if not re.search(r"^XCHECK PASS ", log, re.M):
        misses.append("the testbench did not end with XCHECK PASS")
    if misses:
        for miss in misses:
            print(f"  MISS  {miss}")
        print(f"XCHECK FAILED, {len(misses)} misses")
        return 1
    print(f"XCHECK PASSED, {len(CONTROLS)} outputs")
    return 0


# ============================================================================
# Faulty netlist
# ============================================================================

def base_name(master):
    match = gate_netlist.CELL.match(master)
    return match.group(1) if match else master


def output_register(netlist, port):
    net = netlist.net_of(port)
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"{port}: net {net} has no driver")
        inst, pin = driver
        base = base_name(inst.master)
        if base.startswith(("DFFHQN", "SDFH")) and pin == "QN":
            return inst
        if not base.startswith(("BUF", "INV")):
            raise SystemExit(f"{port}: reached {inst.master} {inst.name} before a register")
        net = gate_netlist.clean(inst.pins["A"])


def buffered(netlist, net):
    """The net and every net that buffers drive from it, without inversion,
    such as the net behind a port buffer."""
    nets = {net}
    pending = [net]
    while pending:
        current = pending.pop()
        for inst, pin in netlist.loads.get(current, []):
            if base_name(inst.master).startswith("BUF") and pin == "A":
                output = gate_netlist.clean(inst.pins["Y"])
                if output not in nets:
                    nets.add(output)
                    pending.append(output)
    return nets


def reset_nets(netlist, port):
    """Nets of the internal reset of one domain, with True where the net is
    low in reset. The root is the cell that selects the port reset in test
    mode, so it reads both the port and test_mode, each directly or through
    buffers."""
    port_nets = buffered(netlist, netlist.net_of(port))
    mode_nets = buffered(netlist, netlist.net_of("test_mode"))
    roots = []
    for inst in netlist.instances.values():
        inputs = {gate_netlist.clean(value) for pin, value in inst.pins.items()
                  if not gate_netlist.is_output(inst.master, pin)}
        if inputs & port_nets and inputs & mode_nets:
            output = [gate_netlist.clean(value) for pin, value in inst.pins.items()
                      if gate_netlist.is_output(inst.master, pin)]
            roots += output
    if len(roots) != 1:
        raise SystemExit(f"{len(roots)} cells select {port} with test_mode, expected one")
    nets = {roots[0]: True}
    pending = [roots[0]]
    while pending:
        net = pending.pop()
        for inst, pin in netlist.loads.get(net, []):
            base = base_name(inst.master)
            if base.startswith(("BUF", "INV")) and pin == "A":
                output = gate_netlist.clean(inst.pins["Y"])
                if output not in nets:
                    nets[output] = nets[net] if base.startswith("BUF") else not nets[net]
                    pending.append(output)
    return nets


def break_netlist(netlist_path, out_path):
    """Holds the reset input of the register behind one control output at its
    inactive level, so that register keeps the value it starts with."""
    netlist = gate_netlist.Netlist(netlist_path)
    register = output_register(netlist, BREAK_OUTPUT)
    resets = reset_nets(netlist, BREAK_RESET)

    found = None
    level = [gate_netlist.clean(register.pins["D"])]
    for _ in range(CONE_DEPTH):
        following = []
        for net in level:
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            inst = driver[0]
            for pin, value in sorted(inst.pins.items()):
                if gate_netlist.is_output(inst.master, pin):
                    continue
                name = gate_netlist.clean(value)
                if name in resets:
                    found = (inst, pin, name)
                    break
                following.append(name)
            if found:
                break
        if found:
            break
        level = following
    if not found:
        raise SystemExit(f"no reset input within {CONE_DEPTH} cells of {register.name}.D")

    inst, pin, net = found
    constant = "1'b1" if resets[net] else "1'b0"
    start, end = inst.span
    body, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({constant})", netlist.text[start:end])
    if count != 1:
        raise SystemExit(f"{inst.name}: {count} connections of {pin}")
    text = netlist.text[:start] + body + netlist.text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write(f"// Copy of {netlist_path} written by scripts/xcheck.py: {inst.name}.{pin}\n")
        handle.write(f"// ({net}, reset of {register.name}) held at {constant}.\n")
        handle.write(text)
    print(f"xcheck: wrote {out_path}, {inst.master} {inst.name}.{pin} ({net}) held at {constant}, "
          f"the reset of {register.name} behind {BREAK_OUTPUT}")
    return 0


def main(argv):
    if len(argv) == 3 and argv[0] == "prepare":
        return prepare(argv[1], argv[2])
    if len(argv) == 2 and argv[0] == "check":
        return check(argv[1])
    if len(argv) == 3 and argv[0] == "break":
        return break_netlist(argv[1], argv[2])
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
