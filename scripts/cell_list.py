#!/usr/bin/env python3

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

# Flops with no scan twin of the same output polarity
NO_SCAN_TWIN = ["DFFHQx4"]

# Macros that the block instantiates
MACROS = ["fakeram7_64x28", "fakeregfile_64x64"]

CELL_NAME = re.compile(r"^(?P<base>.*?)x(?P<whole>\d*)(?:p(?P<frac>\d+))?(?P<tail>[A-Za-z]*)_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


# LIBERTY READING

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    pin = None
    for raw in text.split("\n"):
        line = raw.strip()
        if not line:
            continue
        group = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = {"sequential": False, "functions": {}}
                cells[name] = cell
            elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell["sequential"] = True
            elif cell is not None and kind == "pin" and len(stack) == 3:
                pin = name
            if line.endswith("}"):
                stack.pop()
            continue
        if line.startswith("}"):
            for _ in range(line.count("}")):
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind == "pin" and len(stack) == 2:
                    pin = None
            continue
        if cell is None:
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if not attribute:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        if key == "clock_gating_integrated_cell":
            cell["sequential"] = True
        elif pin is not None and key == "function":
            cell["functions"][pin] = value
    return cells


# BOOLEAN FUNCTIONS

class Expression:
    # Liberty syntax: ! and postfix ', * & and juxtaposition, + |, ^, 0 and 1

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                node = ("and", node, self.parse_unary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected token {token}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right


def stack_heights(text):
    # Series devices in the pull-down and pull-up networks of the stage that
    # forms the function, or None when the function is not unate (XOR, MUX).
    expression = Expression(text)
    names = sorted(expression.variables())
    count = len(names)
    table = {}
    for bits in itertools.product((False, True), repeat=count):
        table[bits] = expression.evaluate(dict(zip(names, bits)))

    # unate in every input, all one way
    rising = falling = True
    for bits, value in table.items():
        for index in range(count):
            if not bits[index]:
                raised = bits[:index] + (True,) + bits[index + 1:]
                if value and not table[raised]:
                    rising = False
                if not value and table[raised]:
                    falling = False
    if not (rising or falling):
        return None

    # f is the positive function whose pull-down conducts when f is true
    def positive(bits):
        return table[bits] if rising else not table[bits]

    def largest_minimal_set(conducts):
        largest = 0
        for bits in table:
            if not conducts(bits):
                continue
            members = [index for index in range(count) if bits[index]]
            minimal = True
            for index in members:
                smaller = bits[:index] + (False,) + bits[index + 1:]
                if conducts(smaller):
                    minimal = False
                    break
            if minimal:
                largest = max(largest, len(members))
        return largest

    pull_down = largest_minimal_set(positive)
    pull_up = largest_minimal_set(lambda bits: not positive(tuple(not bit for bit in bits)))
    return pull_down, pull_up


# KIT CONTENTS

def kit_lef_classes():
    classes = {}
    for path in sorted((PLATFORM / "lef").glob("asap7sc7p5t_*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                classes.setdefault(macro, "")
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return classes


def kit_liberty_cells():
    cells = {}
    for path in sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*.lib*")):
        for name, cell in read_liberty(path).items():
            cells.setdefault(name, cell)
    return cells


def drive_strength(name):
    match = CELL_NAME.match(name)
    if not match:
        return None
    whole = match.group("whole") or "0"
    frac = match.group("frac")
    return float(f"{whole}.{frac}") if frac else float(whole)


def vt_of(name):
    match = CELL_NAME.match(name)
    if match:
        return VT_NAMES[match.group("vt")]
    return None


def judge(name, cell, lef_class):
    if cell is None:
        if lef_class.startswith("CORE SPACER") or lef_class.startswith("CORE WELLTAP"):
            return []
        return ["no Liberty view"]
    if cell["sequential"]:
        return ["SLVT sequential"] if vt_of(name) == "SLVT" else []
    if not cell["functions"]:
        return ["no function in Liberty"]
    reasons = []
    drive = drive_strength(name)
    if drive is None:
        reasons.append("drive strength unknown")
    elif drive < 1:
        reasons.append(f"drive x{drive:g} below unit")
    for pin, text in sorted(cell["functions"].items()):
        heights = stack_heights(text)
        if heights is None:
            continue
        pull_down, pull_up = heights
        if min(pull_down, pull_up) >= 2 and max(pull_down, pull_up) >= 3:
            reasons.append(f"complex gate {pin} with {pull_down}-high pull-down and {pull_up}-high pull-up")
    return reasons


def build(outdir):
    classes = kit_lef_classes()
    liberty = kit_liberty_cells()
    names = sorted(set(classes) | set(liberty))
    if len(liberty) < 100 or len(classes) < 100:
        sys.exit(f"error: kit looks incomplete under {PLATFORM} ({len(liberty)} Liberty cells, {len(classes)} LEF macros)")
    approved = []
    removed = []
    for name in names:
        reasons = judge(name, liberty.get(name), classes.get(name, ""))
        if reasons:
            removed.append((name, "; ".join(reasons)))
        else:
            approved.append(name)
    dont_use = [name for name, _ in removed]
    for base in NO_SCAN_TWIN:
        dont_use += [name for name in approved if name.startswith(base + "_")]

    outdir.mkdir(parents=True, exist_ok=True)
    generated = f"# Generated by scripts/cell_list.py from {PLATFORM}\n"
    contents = {
        "approved.txt": generated + "".join(f"{name}\n" for name in approved),
        "removed.txt": generated + "".join(f"{name} {reason}\n" for name, reason in removed),
        "dont_use.txt": " ".join(sorted(set(dont_use))) + "\n",
    }
    # An unchanged list keeps its date, so make does not synthesize again
    for name, text in contents.items():
        path = outdir / name
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
    print(f"cell list: {len(approved)} approved, {len(removed)} removed, "
          f"{len(set(dont_use))} in the flow's don't-use list, written to {outdir}")


# NETLIST AND DATABASE READING

def netlist_instances(path):
    # Modules defined in the file itself are hierarchy, not cells
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    defined = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                "parameter", "localparam", "supply0", "supply1", "always", "initial", "tri"}
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, flags=re.S)
        if not match:
            continue
        master, instance = match.group(1), match.group(2)
        if master in keywords or master in defined:
            continue
        instances.setdefault(master, []).append(instance)
    return instances


def database_instances(path):
    script = (
        f"read_db {{{path}}}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  puts \"INSTANCE [[$inst getMaster] getName] [$inst getName]\"\n"
        "}\n"
        "puts DONE\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        name = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        sys.exit(f"error: openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    instances = {}
    for line in lines:
        if line.startswith("INSTANCE "):
            _, master, instance = line.split(" ", 2)
            instances.setdefault(master, []).append(instance)
    return instances


def design_instances(path):
    if path.endswith(".odb"):
        return database_instances(path)
    if path.endswith(".v") or path.endswith(".v.gz"):
        return netlist_instances(path)
    sys.exit(f"error: {path} is neither a Verilog netlist nor an OpenROAD database")


def read_list(directory):
    approved_file = Path(directory) / "approved.txt"
    removed_file = Path(directory) / "removed.txt"
    if not approved_file.exists() or not removed_file.exists():
        sys.exit(f"error: no cell list in {directory}; run 'cell_list.py build' first")
    approved = {line.strip() for line in approved_file.read_text().splitlines() if line.strip() and not line.startswith("#")}
    removed = {}
    for line in removed_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split(" ", 1)
            removed[name] = reason
    return approved, removed


def check(directory, paths):
    approved, removed = read_list(directory)
    failed = False
    for path in paths:
        if not os.path.exists(path):
            print(f"FAIL {path}: file not found")
            failed = True
            continue
        instances = design_instances(path)
        total = sum(len(names) for names in instances.values())
        if total == 0:
            print(f"FAIL {path}: no instances found")
            failed = True
            continue
        banned = 0
        for master in sorted(instances):
            names = instances[master]
            if master in approved or master in MACROS:
                continue
            reason = removed.get(master, "not in the kit")
            banned += len(names)
            shown = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
            print(f"  banned {master} x{len(names)}: {reason} ({shown})")
        if banned:
            print(f"FAIL {path}: {banned} banned instances of {total}")
            failed = True
        else:
            print(f"PASS {path}: {total} instances, none banned")
    return 1 if failed else 0


def slvt(directory, path, limit):
    approved, removed = read_list(directory)
    instances = design_instances(path)
    counted = {}
    for master, names in instances.items():
        if master in MACROS:
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        vt = vt_of(master) or "unknown"
        counted[vt] = counted.get(vt, 0) + len(names)
    total = sum(counted.values())
    if total == 0:
        print(f"FAIL {path}: no standard cells found")
        return 1
    share = 100.0 * counted.get("SLVT", 0) / total
    detail = ", ".join(f"{vt} {count}" for vt, count in sorted(counted.items()))
    verdict = "PASS" if share <= limit and "unknown" not in counted else "FAIL"
    print(f"{verdict} {path}: SLVT {share:.1f}% of {total} logic instances (limit {limit:g}%): {detail}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Yield-approved ASAP7 cell list")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("build")
    command.add_argument("outdir", type=Path)
    command = commands.add_parser("check")
    command.add_argument("listdir")
    command.add_argument("files", nargs="+")
    command = commands.add_parser("slvt")
    command.add_argument("listdir")
    command.add_argument("file")
    command.add_argument("--max-percent", type=float, default=28.0)
    arguments = parser.parse_args()
    if arguments.command == "build":
        build(arguments.outdir)
        return 0
    if arguments.command == "check":
        return check(arguments.listdir, arguments.files)
    return slvt(arguments.listdir, arguments.file, arguments.max_percent)


if __name__ == "__main__":
    sys.exit(main())
