#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    Scan chain trace, shift set-up and result check
# ----------------------------------------------------------------------------
"""Usage:
  scan_shift.py prepare NETLIST CHAINS DIR [MARGIN]
  scan_shift.py check DIR
  scan_shift.py break NETLIST CHAINS DIR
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
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")

# Known strobes needed before a lag is taken as found.
SHORTEST_WINDOW = 32

# The testbench marker ends 20 cycles after the start of the shift.
SHORTEST_MARGIN = 40

# Swapped links of the faulty netlist: chain and position of each flop.
BREAK_LINKS = ((3, 100), (5, 400))


# ============================================================================
# Chain file
# ============================================================================

def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if match:
                index, clock, length, scan_in, scan_out = match.groups()
                if int(index) != len(chains) or int(scan_in) != len(chains) or int(scan_out) != len(chains):
                    raise SystemExit(f"{path}:{number}: chain {index} out of order")
                chains.append({"clock": clock, "length": int(length), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not chains:
        raise SystemExit(f"{path}: no chains")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"{path}: chain {index} lists {len(chain['flops'])} flops "
                             f"for a length of {chain['length']}")
    return chains


# ============================================================================
# Netlist trace
# ============================================================================

def base_name(master):
    match = gate_netlist.CELL.match(master)
    return match.group(1) if match else master


def trace_back(netlist, index):
    """Follows scan_out[index] back to a scan_in port. Every SDFH stage
    (SI to QN) and every inverter in a link counts as one inversion."""
    net = netlist.net_of(f"scan_out[{index}]")
    flops = []
    inversions = 0
    link_buffers = 0
    link_inverters = 0
    seen = set()
    while True:
        match = SCAN_IN.match(net)
        if match:
            return {"source": int(match.group(1)), "flops": flops[::-1], "inversions": inversions,
                    "link_buffers": link_buffers, "link_inverters": link_inverters}
        if net in seen:
            return {"broken": f"loop at net {net}", "flops": flops[::-1], "inversions": inversions}
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return {"broken": f"net {net} has no driver", "flops": flops[::-1], "inversions": inversions}
        inst, pin = driver
        base = base_name(inst.master)
        if base.startswith("SDFH") and pin == "QN":
            flops.append(inst.name)
            inversions += 1
            next_pin = "SI"
        elif base.startswith(("BUF", "HB")) and pin == "Y":
            link_buffers += 1
            next_pin = "A"
        elif base.startswith(("INV", "CKINV")) and pin == "Y":
            inversions += 1
            link_inverters += 1
            next_pin = "A"
        else:
            return {"broken": f"net {net} driven by {inst.master} {inst.name}.{pin}",
                    "flops": flops[::-1], "inversions": inversions}
        if next_pin not in inst.pins:
            return {"broken": f"{inst.name} has no {next_pin} connection",
                    "flops": flops[::-1], "inversions": inversions}
        net = gate_netlist.clean(inst.pins[next_pin])


def reaches_port(netlist, net, port):
    """True when net is the port itself or is buffered from it."""
    while net != port:
        driver = netlist.drivers.get(net)
        if driver is None or not base_name(driver[0].master).startswith("BUF"):
            return False
        net = gate_netlist.clean(driver[0].pins.get("A", ""))
    return True


def compare_chain(netlist, index, chain, trace):
    misses = []
    if "broken" in trace:
        misses.append(f"chain {index}: broken, {trace['broken']}")
    elif trace["source"] != index:
        misses.append(f"chain {index}: scan_out[{index}] is fed from scan_in[{trace['source']}]")
    traced = trace["flops"]
    if len(traced) != chain["length"] and "broken" not in trace:
        misses.append(f"chain {index}: {len(traced)} flops traced, the chain file lists {chain['length']}")
    listed = chain["flops"]
    if "broken" not in trace:
        for position, (seen, expected) in enumerate(zip(traced, listed)):
            if seen != expected:
                misses.append(f"chain {index}: position {position} is {seen}, the chain file lists {expected}")
                break
    for name in traced:
        flop = netlist.instances[name]
        se = gate_netlist.clean(flop.pins.get("SE", ""))
        if not reaches_port(netlist, se, "scan_en"):
            misses.append(f"chain {index}: {name}.SE is not buffered from scan_en")
            break
    return misses


# ============================================================================
# Set-up
# ============================================================================

def prepare(netlist_path, chains_path, directory, margin):
    os.makedirs(directory, exist_ok=True)
    netlist_path, chains_path = gate_netlist.snapshot(directory, netlist_path, chains_path)
    chains = read_chains(chains_path)
    netlist = gate_netlist.Netlist(netlist_path)

    results = []
    misses = []
    for index, chain in enumerate(chains):
        trace = trace_back(netlist, index)
        chain_misses = compare_chain(netlist, index, chain, trace)
        misses += chain_misses
        results.append({"index": index, "clock": chain["clock"], "length": chain["length"],
                        "traced": len(trace["flops"]), "source": trace.get("source"),
                        "inversions": trace["inversions"], "link_buffers": trace.get("link_buffers", 0),
                        "link_inverters": trace.get("link_inverters", 0),
                        "broken": trace.get("broken"),
                        "misses": chain_misses})

    if margin < SHORTEST_MARGIN:
        raise SystemExit(f"a margin of {margin} cycles leaves the marker outside the compared strobes")
    cycles = max(chain["length"] for chain in chains) + margin
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(result["inversions"] % 2) for result in results)
    with open(os.path.join(directory, "scan_shift_chains.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the chain file and the netlist.\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam int CHAIN_LENGTH [{len(chains)}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [{len(chains)}] = '{{{inverts}}};\n")

    cells = os.path.join(directory, "cells.v")
    gate_netlist.write_cell_wrappers(netlist.masters(), cells)
    sources = [os.path.abspath(netlist_path), os.path.abspath(cells)] + gate_netlist.kit_model_files() \
        + MACROS + [os.path.join(SCRIPTS, "scan_shift_tb.sv")]
    with open(os.path.join(directory, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(directory, "trace.json"), "w") as handle:
        json.dump({"netlist": netlist_path, "cycles": cycles, "chains": results, "misses": misses}, handle, indent=1)

    print(f"scan_shift: {netlist_path}, {len(chains)} chains, {cycles} shift cycles")
    for miss in misses:
        print(f"  TRACE MISS  {miss}")
    return 0


# ============================================================================
# Result check
# ============================================================================

def read_stream(path):
    inputs = []
    outputs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) != len(outputs):
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if fields[1] != "-":
                inputs.append(fields[1][::-1])
            outputs.append(fields[2].lower()[::-1])
    return inputs, outputs


def observe(inputs, outputs, chain_count):
    """Source chain, lag and polarity seen at each scan output, found from the
    longest run of known strobes."""
    streams_in = ["".join(row[chain] for row in inputs) for chain in range(chain_count)]
    flipped = [stream.translate(str.maketrans("01", "10")) for stream in streams_in]
    seen = []
    for chain in range(chain_count):
        stream = "".join(row[chain] for row in outputs)
        best = (0, 0)
        for match in re.finditer(r"[01]+", stream):
            if match.end() - match.start() > best[1] - best[0]:
                best = match.span()
        start, end = best
        if end - start < SHORTEST_WINDOW:
            seen.append({"known": end - start})
            continue
        window = stream[start:end]
        found = []
        for source in range(chain_count):
            for polarity, candidates in ((0, streams_in), (1, flipped)):
                position = candidates[source].find(window)
                while position >= 0:
                    found.append((source, start - position, polarity))
                    position = candidates[source].find(window, position + 1)
        seen.append({"known": end - start, "first": start, "found": found})
    return seen


def check(directory):
    with open(os.path.join(directory, "trace.json")) as handle:
        trace = json.load(handle)
    chains = trace["chains"]
    misses = list(trace["misses"])

    log_path = os.path.join(directory, "sim.log")
    with open(log_path) as handle:
        log = handle.read()
    status = gate_netlist.read_status(directory)
    if status != 0:
        misses.append(f"simulator exit status {status}")
    reported = {int(match[0]): (int(match[1]), int(match[2]), int(match[3]), int(match[4]))
                for match in re.findall(r"^CHAIN (\d+) length (\d+) inverts (\d+) compared (\d+) "
                                        r"mismatches (\d+) first -?\d+$", log, re.M)}
    if not re.search(r"^SCAN SHIFT PASS ", log, re.M):
        misses.append("the testbench did not end with SCAN SHIFT PASS")

    stream_path = os.path.join(directory, "scan_shift_stream.txt")
    seen = []
    if os.path.isfile(stream_path):
        inputs, outputs = read_stream(stream_path)
        if len(outputs) != trace["cycles"] + 1:
            misses.append(f"stream holds {len(outputs)} strobes, expected {trace['cycles'] + 1}")
        seen = observe(inputs, outputs, len(chains))
    else:
        misses.append("no stream file")

    print(f"scan_shift: {trace['netlist']}")
    print(f"{'chain':>5} {'clock':<8} {'length':>6} {'traced':>6} {'buffers':>7} {'inverters':>9} "
          f"{'inversions':>10} {'lag':>5} {'from':>4} {'invert':>6} {'misses':>6}  result")
    for chain in chains:
        index = chain["index"]
        expected_polarity = chain["inversions"] % 2
        problems = list(chain["misses"])
        if index not in reported:
            problems.append("no testbench line")
            mismatch_text = "-"
        else:
            _, _, compared, mismatches = reported[index]
            mismatch_text = str(mismatches)
            if mismatches or not compared:
                problems.append(f"{mismatches} mismatches in {compared} strobes")
        lag_text = source_text = polarity_text = "-"
        if index < len(seen):
            view = seen[index]
            found = view.get("found", [])
            if len(found) == 1:
                source, lag, polarity = found[0]
                lag_text, source_text, polarity_text = str(lag), str(source), str(polarity)
                if (source, lag, polarity) != (index, chain["length"], expected_polarity):
                    problems.append(f"seen from scan_in[{source}] after {lag} cycles, polarity {polarity}")
            elif not found:
                problems.append(f"no input sequence matches {view['known']} known strobes")
            else:
                problems.append(f"{len(found)} lags match")
        result = "ok" if not problems else "MISS"
        print(f"{index:>5} {chain['clock']:<8} {chain['length']:>6} {chain['traced']:>6} "
              f"{chain['link_buffers']:>7} {chain['link_inverters']:>9} {chain['inversions']:>10} "
              f"{lag_text:>5} {source_text:>4} {polarity_text:>6} {mismatch_text:>6}  {result}")
        misses += [f"chain {index}: {problem}" for problem in problems if problem not in chain["misses"]]

    lengths = sorted({chain["length"] for chain in chains})
    inverting = sum(chain["inversions"] % 2 for chain in chains)
    inverters = sum(chain["link_inverters"] for chain in chains)
    buffers = sum(chain["link_buffers"] for chain in chains)
    print(f"lengths {lengths}, {inverters} inverters and {buffers} buffers in the links, "
          f"{inverting} of {len(chains)} chains invert")
    if misses:
        for miss in misses:
            print(f"  MISS  {miss}")
        print(f"SCAN SHIFT CHECK FAILED, {len(misses)} misses")
        return 1
    print(f"SCAN SHIFT CHECK PASSED, {len(chains)} chains")
    return 0


# ============================================================================
# Faulty netlist
# ============================================================================

def break_netlist(netlist_path, chains_path, directory):
    """Swaps the SI links of two flops of different chains, in a copy of the
    netlist beside a copy of the chain file."""
    os.makedirs(directory, exist_ok=True)
    netlist_path, chains_path = gate_netlist.snapshot(directory, netlist_path, chains_path)
    chains = read_chains(chains_path)
    netlist = gate_netlist.Netlist(netlist_path)
    flops = []
    for chain, position in BREAK_LINKS:
        name = chains[chain]["flops"][position]
        if name not in netlist.instances:
            raise SystemExit(f"{netlist_path}: no flop {name}")
        flops.append(netlist.instances[name])
    first, second = flops
    swapped = {first.name: second.pins["SI"], second.name: first.pins["SI"]}
    text = netlist.text
    for inst in sorted(flops, key=lambda item: item.span[0], reverse=True):
        start, end = inst.span
        body, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", lambda _: f".SI({swapped[inst.name]})", text[start:end])
        if count != 1:
            raise SystemExit(f"{inst.name}: {count} SI connections")
        text = text[:start] + body + text[end:]
    out_path = os.path.join(directory, "bta_bad.v")
    with open(out_path, "w") as handle:
        handle.write(f"// Copy of {os.path.basename(netlist_path)} written by scripts/scan_shift.py with the SI\n")
        handle.write(f"// links of {first.name} (chain {BREAK_LINKS[0][0]}, position {BREAK_LINKS[0][1]}) and\n")
        handle.write(f"// {second.name} (chain {BREAK_LINKS[1][0]}, position {BREAK_LINKS[1][1]}) swapped.\n")
        handle.write(text)
    os.remove(netlist_path)
    print(f"scan_shift: wrote {out_path}, SI of {first.name} and {second.name} swapped")
    return 0


def main(argv):
    if len(argv) >= 4 and argv[0] == "prepare":
        margin = int(argv[4]) if len(argv) > 4 else 100
        return prepare(argv[1], argv[2], argv[3], margin)
    if len(argv) == 2 and argv[0] == "check":
        return check(argv[1])
    if len(argv) == 4 and argv[0] == "break":
        return break_netlist(argv[1], argv[2], argv[3])
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
