#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# RESETS AND THE REGISTERS KEPT THROUGH THEM
RESETS = {  # reset: synchronizer instance, its clock port
    "core": ("u_core_reset", "clk"),
    "register port": ("u_reg_reset", "reg_clk"),
}
KEPT = [  # reset, kind, register name or clock port, bits
    ("core", "register", "hold_word", 32),
    ("core", "domain", "reg_clk", None),
    ("register port", "domain", "clk", None),
]
CLOCKS = ["clk", "reg_clk"]

# KIT CELLS AS BLACK BOXES
STUB = """\
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module fakeram7_64x28 (input clk, input ce_in, input we_in, input [5:0] addr_in,
  input [27:0] wd_in, output [27:0] rd_out);
endmodule

(* blackbox *)
module fakeregfile_64x64 (input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
"""
CLOCK_GATES = {"ICGx1_ASAP7_75t_L": "CLK"}  # cell: clock pin, every input reaches GCLK
MACROS = {"fakeram7_64x28", "fakeregfile_64x64"}
YOSYS_SECONDS = 300

# CELL TYPES
FLOP = re.compile(r"^\$(dff|dffe|sdff|sdffe|sdffce|adff|adffe|aldff|aldffe|dffsr|dffsre)$"
                  r"|^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[NP01]+_$")
LATCH = re.compile(r"^\$(dlatch|adlatch|dlatchsr|sr)$|^\$_(DLATCH|DLATCHSR|SR)_[NP01]+_$")
PIN_ROLES = {
    "CLK": "clock", "C": "clock",
    "D": "data",
    "EN": "enable", "E": "enable",
    "ARST": "reset", "SRST": "reset", "SET": "reset", "CLR": "reset", "ALOAD": "reset", "AD": "reset",
    "R": "reset", "S": "reset", "L": "reset",
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
MUXES = {"$mux", "$bwmux", "$pmux", "$_MUX_", "$_NMUX_"}
WHOLE = {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$lcu",
    "$macc", "$macc_v2", "$fa", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_not", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$bmux", "$demux", "$lut", "$sop", "$tribuf", "$concat", "$slice",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
    "$_MUX4_", "$_MUX8_", "$_MUX16_", "$_TBUF_",
}
BUFFERS = {"$not", "$pos", "$buf", "$_NOT_", "$_BUF_"}
SILENT = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL reset paths: {message}")
    sys.exit(1)


# YOSYS
def run_yosys(root, files, includes, top, work, yosys, keep_muxes):
    stub = os.path.join(work, "kit_cells.v")
    with open(stub, "w") as handle:
        handle.write(STUB)

    netlist = os.path.join(work, "reset_paths.json")
    registers = os.path.join(work, "registers.txt")
    commands = [
        f"read_verilog -sv {stub}",
        f"read_slang --threads 2 --top {top} " + " ".join([f"-I {path}" for path in includes] + files),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        # Register names are taken here, since opt_dff gives the cells it rebuilds names of its own.
        f"tee -q -o {registers} select -list t:$*ff* t:$_*FF*_",
    ]
    if not keep_muxes:
        commands += ["opt_dff", "opt_clean"]
    commands.append(f"write_json {netlist}")
    script = os.path.join(work, "reset_paths.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")

    log = os.path.join(work, "reset_paths.log")
    try:
        result = subprocess.run([yosys, "-q", "-l", log, "-s", script], cwd=root,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=YOSYS_SECONDS)
    except FileNotFoundError:
        raise CheckError(f"no {yosys} on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"Yosys ran past {YOSYS_SECONDS} s")
    if result.returncode != 0:
        try:
            with open(log) as handle:
                text = handle.read()
        except OSError:
            text = ""
        text += result.stdout
        lines = [line.strip() for line in text.splitlines() if "error" in line.lower()][:3]
        raise CheckError(f"Yosys failed with code {result.returncode}: " + " | ".join(lines))
    try:
        with open(netlist) as handle:
            design = json.load(handle)
        with open(registers) as handle:
            names = [line.strip().split("/", 1)[-1] for line in handle if line.strip()]
    except (OSError, ValueError) as error:
        raise CheckError(f"Yosys output unreadable: {error}")
    if top not in design.get("modules", {}):
        raise CheckError(f"no module {top} in the netlist")
    return design["modules"][top], names


# NETLIST GRAPH
class Netlist:
    def __init__(self, module, register_names):
        self.cells = module["cells"]
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.inputs[bit] = name

        self.aliases = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append((name, index))

        self.register_names = set()
        for name in register_names:
            if name.startswith("$driver$"):
                self.register_names.add(name[len("$driver$"):])

        self.driver = {}
        self.fanout = collections.defaultdict(list)
        unknown = set()
        for name, cell in self.cells.items():
            kind = self.kind(cell["type"])
            if kind is None:
                unknown.add(cell["type"])
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise CheckError(f"cell {name} ({cell['type']}) has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.fanout[bit].append((name, port, index))
        if unknown:
            raise CheckError("unparsed cell types: " + ", ".join(sorted(unknown)))

    @staticmethod
    def kind(cell_type):
        if FLOP.match(cell_type):
            return "flop"
        if LATCH.match(cell_type):
            return "latch"
        if cell_type in CLOCK_GATES:
            return "gate"
        if cell_type in MACROS:
            return "macro"
        if cell_type in BITWISE or cell_type in MUXES or cell_type in WHOLE:
            return "logic"
        if cell_type in SILENT:
            return "silent"
        return None

    def net_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        names = self.aliases.get(bit)
        if not names:
            return None
        name, index = min(names, key=lambda alias: (alias[0].count("."), len(alias[0])))
        return name

    def register_name(self, bit):
        names = [name for name, index in self.aliases.get(bit, [])]
        if not names:
            return None
        for name in names:
            if name in self.register_names:
                return name
        for name in names:
            if any(register.startswith(name + "[") for register in self.register_names):
                return name
        return max(names, key=lambda name: (name.count("."), -len(name)))

    # Output bits of a combinational cell, clock gate or latch that an input bit reaches.
    def forward(self, name, port, index):
        cell = self.cells[name]
        cell_type = cell["type"]
        connections = cell["connections"]
        outputs = [output for output, direction in cell["port_directions"].items() if direction == "output"]
        if cell_type in CLOCK_GATES:
            return [(output, 0) for output in outputs]
        if LATCH.match(cell_type) or FLOP.match(cell_type):
            width = len(connections["Q"])
            if len(connections[port]) == width and width > 1:
                return [("Q", index)]
            return [("Q", position) for position in range(width)]
        if cell_type in BITWISE:
            parameters = cell["parameters"]
            width = len(connections["Y"])
            signed = int(str(parameters.get(f"{port}_SIGNED", "0")), 2) == 1
            size = len(connections[port])
            reached = [index] if index < width else []
            if signed and index == size - 1:
                reached += list(range(size, width))
            return [("Y", position) for position in reached]
        if cell_type in ("$mux", "$bwmux"):
            if port == "S" and cell_type == "$mux":
                return [("Y", position) for position in range(len(connections["Y"]))]
            return [("Y", index)]
        if cell_type == "$pmux":
            width = len(connections["Y"])
            if port == "S":
                return [("Y", position) for position in range(width)]
            return [("Y", index % width)]
        return [(output, position) for output in outputs for position in range(len(connections[output]))]

    # Data inputs of a multiplexer for one output bit, for the feedback test.
    def mux_inputs(self, name, position):
        cell = self.cells[name]
        connections = cell["connections"]
        if cell["type"] in ("$mux", "$bwmux"):
            return [connections["A"][position], connections["B"][position]]
        if cell["type"] == "$pmux":
            width = len(connections["Y"])
            bits = connections["B"]
            return [connections["A"][position]] + bits[position::width]
        return [connections["A"][0], connections["B"][0]]


# CLOCK DOMAINS
def clock_domain(netlist, bit):
    for _ in range(64):
        if not isinstance(bit, int):
            return None, f"clock tied to {bit}"
        if bit in netlist.inputs:
            return netlist.inputs[bit], None
        if bit not in netlist.driver:
            return None, f"clock net {netlist.net_name(bit)} has no driver"
        name, port, index = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] in CLOCK_GATES:
            bit = cell["connections"][CLOCK_GATES[cell["type"]]][0]
        elif cell["type"] in BUFFERS:
            bits = cell["connections"]["A"]
            bit = bits[min(index, len(bits) - 1)]
        else:
            return None, f"clock passes through {cell['type']} {name}"
    return None, "clock path longer than 64 cells"


# REGISTER BITS
def register_bits(netlist):
    bits = []
    for name, cell in netlist.cells.items():
        if not FLOP.match(cell["type"]):
            continue
        connections = cell["connections"]
        width = len(connections["Q"])
        for position in range(width):
            pins = {}
            for port, wires in connections.items():
                if port == "Q":
                    continue
                role = PIN_ROLES.get(port)
                if role is None:
                    raise CheckError(f"register {name} ({cell['type']}) has an unknown pin {port}")
                wire = wires[position] if len(wires) == width and width > 1 else wires[0]
                pins[port] = (role, wire)
            bits.append({"cell": name, "position": position, "q": connections["Q"][position], "pins": pins})
    return bits


def find_reset(netlist, instance):
    flops = []
    for name, cell in netlist.cells.items():
        if not FLOP.match(cell["type"]):
            continue
        q_names = [alias for alias, index in netlist.aliases.get(cell["connections"]["Q"][0], [])]
        if instance in name or any(alias.startswith(instance + ".") for alias in q_names):
            flops.append(name)
    if not flops:
        raise CheckError(f"no synchronizer register in {instance}")
    stages = set()
    for name in flops:
        stages.update(bit for bit in netlist.cells[name]["connections"]["D"] if isinstance(bit, int))
    outputs = [name for name in flops if netlist.cells[name]["connections"]["Q"][0] not in stages]
    if len(outputs) != 1 or len(netlist.cells[outputs[0]]["connections"]["Q"]) != 1:
        raise CheckError(f"{instance} has no single output register ({', '.join(sorted(flops))})")
    return outputs[0], netlist.cells[outputs[0]]["connections"]["Q"][0]


# RESET FAN-OUT
def reset_cone(netlist, source):
    parent = {source: None}
    queue = collections.deque([source])
    expanded = set()
    while queue:
        bit = queue.popleft()
        for name, port, index in netlist.fanout.get(bit, []):
            cell_type = netlist.cells[name]["type"]
            kind = netlist.kind(cell_type)
            if kind in ("flop", "macro", "silent"):
                continue
            whole = cell_type not in BITWISE and cell_type not in MUXES and kind == "logic"
            if whole:
                if name in expanded:
                    continue
                expanded.add(name)
            for output, position in netlist.forward(name, port, index):
                reached = netlist.cells[name]["connections"][output][position]
                if isinstance(reached, int) and reached not in parent:
                    parent[reached] = (bit, name, port, position)
                    queue.append(reached)
    return parent


def trace(parent, bit):
    hops = []
    while parent[bit] is not None:
        previous, name, port, position = parent[bit]
        hops.append((name, port, position, bit))
        bit = previous
    return list(reversed(hops))


def holds_register(netlist, name, position, q_bit):
    seen = set()
    stack = netlist.mux_inputs(name, position)
    while stack:
        bit = stack.pop()
        if bit == q_bit:
            return True
        if not isinstance(bit, int) or bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        driver, port, index = netlist.driver[bit]
        if netlist.cells[driver]["type"] in MUXES:
            stack.extend(netlist.mux_inputs(driver, index))
    return False


def describe(netlist, source_name, hops, pin):
    steps = [source_name]
    for name, port, position, bit in hops:
        net = netlist.net_name(bit)
        cell_type = netlist.cells[name]["type"]
        step = f"{cell_type} {name}.{port}"
        if net:
            step += f" [{net}]"
        steps.append(step)
    steps.append(pin)
    return " > ".join(steps)


# CHECK
def check(netlist):
    resets = {}
    for reset, (instance, clock) in RESETS.items():
        cell, bit = find_reset(netlist, instance)
        connections = netlist.cells[cell]["connections"]
        clock_pin = next(port for port in connections if PIN_ROLES.get(port) == "clock")
        domain, problem = clock_domain(netlist, connections[clock_pin][0])
        if domain != clock:
            raise CheckError(f"synchronizer {cell} is clocked by {domain or problem}, not {clock}")
        name = netlist.register_name(bit) or cell
        aliases = sorted(alias for alias, index in netlist.aliases.get(bit, []) if alias != name)
        resets[reset] = {"cell": cell, "bit": bit, "label": name}
        print(f"{reset} reset: {name}" + (f" ({', '.join(aliases)})" if aliases else ""))

    bits = register_bits(netlist)
    for entry in bits:
        entry["name"] = netlist.register_name(entry["q"]) or entry["cell"]
        domain, problem = clock_domain(netlist, next(wire for role, wire in entry["pins"].values()
                                                     if role == "clock"))
        if domain is None:
            raise CheckError(f"register {entry['name']}: {problem}")
        if domain not in CLOCKS:
            raise CheckError(f"register {entry['name']} is clocked from port {domain}")
        entry["domain"] = domain

    lists = collections.defaultdict(dict)
    counts = []
    for reset, kind, value, width in KEPT:
        if kind == "register":
            members = [entry for entry in bits if entry["name"].split(".")[-1] == value]
            label = value
            if not members:
                raise CheckError(f"no register {value}")
            if width is not None and len(members) != width:
                raise CheckError(f"register {value} has {len(members)} bits, not {width}")
        else:
            members = [entry for entry in bits if entry["domain"] == value]
            label = f"{value} domain"
            if not members:
                raise CheckError(f"no register in the {value} domain")
        registers = len({entry["name"] for entry in members})
        plural = "" if registers == 1 else "s"
        counts.append((reset, f"{label} {len(members)} bits in {registers} register{plural}"))
        for entry in members:
            lists[reset].setdefault(id(entry), entry)

    failures = collections.OrderedDict()
    for reset, members in lists.items():
        source = resets[reset]
        parent = reset_cone(netlist, source["bit"])
        for entry in members.values():
            for port, (role, wire) in sorted(entry["pins"].items()):
                if not isinstance(wire, int) or wire not in parent:
                    continue
                hops = trace(parent, wire)
                label = role
                if role == "data":
                    for name, hop_port, position, bit in hops:
                        if hop_port == "S" and netlist.cells[name]["type"] in MUXES \
                                and holds_register(netlist, name, position, entry["q"]):
                            label = "enable"
                            break
                if role == "reset":
                    label = "reset pin"
                key = (reset, entry["name"], label)
                if key not in failures:
                    pin = f"{port} of {entry['cell']}"
                    failures[key] = {"bits": 0, "path": describe(netlist, source["label"], hops, pin)}
                failures[key]["bits"] += 1

    for (reset, name, label), failure in failures.items():
        print(f"{name}, {failure['bits']} bits, {label} from the {reset} reset: {failure['path']}")

    groups = collections.defaultdict(list)
    for reset, text in counts:
        groups[reset].append(text)
    summary = "; ".join(f"{reset} reset, " + ", ".join(texts) for reset, texts in groups.items())
    return failures, summary


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(root, "design.json"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--work", help="folder for the netlist, kept afterwards")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--keep-muxes", action="store_true", help="skip opt_dff, so enables stay multiplexers")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        top = design["top"]
        files = [os.path.join(root, path) for path in design["files"]]
        includes = [os.path.join(root, path) for path in design.get("inc", [])]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{arguments.design}: {error}")

    for replacement in arguments.replace:
        original, separator, copy = replacement.partition("=")
        if not separator:
            fail(f"--replace {replacement}: expected FILE=COPY")
        target = os.path.join(root, os.path.normpath(original))
        if target not in files:
            fail(f"--replace {original}: not a design file")
        if not os.path.isfile(copy):
            fail(f"--replace {original}: no file {copy}")
        files[files.index(target)] = os.path.abspath(copy)
    for path in files:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    if arguments.work:
        work = arguments.work
        os.makedirs(work, exist_ok=True)
    else:
        work = tempfile.mkdtemp(prefix="reset_paths.")
    try:
        module, register_names = run_yosys(root, files, includes, top, work, arguments.yosys,
                                           arguments.keep_muxes)
        netlist = Netlist(module, register_names)
        failures, summary = check(netlist)
    except CheckError as error:
        fail(str(error))
    except Exception as error:
        fail(f"check stopped on {error!r}")
    finally:
        if not arguments.work:
            shutil.rmtree(work, ignore_errors=True)

    if failures:
        plural = "" if len(failures) == 1 else "s"
        print(f"FAIL reset paths: {len(failures)} finding{plural} on kept registers ({summary})")
        sys.exit(1)
    print(f"PASS reset paths: {summary}")


if __name__ == "__main__":
    main()
