# ----------------------------------------------------------------------------
# gate_netlist.py    Flat netlist reader and simulation cell wrappers
# ----------------------------------------------------------------------------
import hashlib
import os
import re
import shutil

# ============================================================================
# Run copies
# ============================================================================

def snapshot(directory, *paths):
    """Copies the inputs into the run folder, so that a layout stage that
    rewrites them during the run cannot mix two versions."""
    copies = []
    for path in paths:
        copy = os.path.join(directory, os.path.basename(path))
        if os.path.abspath(copy) != os.path.abspath(path):
            shutil.copyfile(path, copy)
        with open(copy, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        print(f"input {path} sha256={digest}")
        copies.append(copy)
    return copies


def read_status(directory):
    """Exit status of the simulator run, or None when it was not recorded."""
    path = os.path.join(directory, "status")
    try:
        with open(path) as handle:
            return int(handle.read().strip())
    except (OSError, ValueError):
        return None


# ============================================================================
# Netlist reader
# ============================================================================

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*([^;]+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def clean(name):
    """Net or instance name without the escape and its closing space."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    """Single-bit connections of one flat module, as written by the layout."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        if "module" not in self.text:
            raise SystemExit(f"{path}: no module")
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            pins = {pin: value for pin, value in PIN.findall(match.group(3))}
            name = clean(match.group(2))
            self.instances[name] = Instance(master, name, pins, match.span())
        if not self.instances:
            raise SystemExit(f"{path}: no instances")
        self.assigns = {clean(left): clean(right) for left, right in ASSIGN.findall(self.text)}

        self.drivers = {}
        self.loads = {}
        for inst in self.instances.values():
            for pin, value in inst.pins.items():
                if "{" in value:
                    continue
                net = clean(value)
                if is_output(inst.master, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def masters(self):
        return sorted({inst.master for inst in self.instances.values()})

    def net_of(self, port):
        """The net that a port bit is assigned from, or the port bit itself."""
        return self.assigns.get(port, port)


# Output pins of the ASAP7 cells that the netlists use.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H"}


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin == "rd_out"
    return pin in OUTPUT_PINS


# ============================================================================
# Cell wrappers
# ============================================================================

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

# Cells without function or pins, which the kit's models leave out.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")


def kit_directory():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set, so the kit's cell models cannot be found")
    directory = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    missing = [name for name in KIT_MODELS if not os.path.isfile(os.path.join(directory, name))]
    if missing:
        raise SystemExit(f"kit cell models missing in {directory}: {' '.join(missing)}")
    return directory


def kit_model_files():
    directory = kit_directory()
    return [os.path.join(directory, name) for name in KIT_MODELS]


def kit_ports():
    """Ports of every RVT model of the kit, in header order, with directions."""
    ports = {}
    for path in kit_model_files():
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name = match.group(1)
            order = [port.strip() for port in match.group(2).split(",") if port.strip()]
            body = match.group(3).split("specify")[0]
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    direction[port.strip()] = kind
            if set(order) != set(direction):
                raise SystemExit(f"{path}: cannot read the ports of {name}")
            ports[name] = [(port, direction[port]) for port in order]
    return ports


def write_cell_wrappers(masters, path):
    """Writes a module for every LVT or SLVT master that instantiates its RVT
    model, and an empty module for the physical-only cells."""
    ports = kit_ports()
    lines = ["// Generated by scripts/gate_netlist.py from the masters of the netlists.",
             "// LVT and SLVT cells take the function of their RVT models.", ""]
    missing = []
    for master in masters:
        if master.startswith("fakeram"):
            continue
        if PHYSICAL_ONLY.match(master):
            if master not in ports:
                lines += [f"module {master};", "endmodule", ""]
            continue
        match = CELL.match(master)
        if not match:
            missing.append(master)
            continue
        model = f"{match.group(1)}_ASAP7_75t_R"
        if model not in ports:
            missing.append(master)
            continue
        if master == model:
            continue
        names = [port for port, _ in ports[model]]
        lines.append(f"module {master} ({', '.join(names)});")
        for port, kind in ports[model]:
            lines.append(f"    {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port in names)
        lines.append(f"    {model} u_rvt ({connections});")
        lines += ["endmodule", ""]
    if missing:
        raise SystemExit(f"no kit model for: {' '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
