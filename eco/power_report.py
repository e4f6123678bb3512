#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import gzip
import json
import re
import sys
import textwrap
from pathlib import Path

GENERATOR = "eco/power_report.py"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
THRESHOLDS_PS = (50, 100)
REPAIR_PREFIXES = ("place", "hold", "wire", "load_slew", "rebuffer", "split", "clone", "input", "output", "max_cap",
                   "max_length", "fanout")


class ReportError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    return path


def read_text(path):
    need(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def milliwatts(watts):
    return watts * 1e3


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match[1]) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        if not starts:
            raise ReportError(f"no cell in the Liberty file {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            cell.clock_gate = "clock_gating_integrated_cell" in body
            cell.sequential = not cell.clock_gate and re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body) is not None
            pins = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
            for number, pin in enumerate(pins):
                if "[" in pin[2]:
                    continue
                segment = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', segment)
                if direction is None:
                    raise ReportError(f"{path}: pin {pin[2]} of {name} has no direction")
                cell.directions[pin[2]] = direction[1]
                if re.search(r'\bclock\s*:\s*"?true', segment):
                    cell.clock_pins.add(pin[2])
            cells[name] = cell
    return cells


def power_libraries(folder):
    text = read_text(folder / "power" / "power.tcl")
    line = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if line is None:
        raise ReportError("power/power.tcl names no Liberty files (set ::so::libs)")
    return [Path(path) for path in re.findall(r'"([^"]+)"', line[1])]


# NETLIST

class Netlist:
    def __init__(self):
        self.cell_of = {}
        self.pins = {}  # instance: [(pin, net)]
        self.ports = {}  # net: direction
        self.driver = {}  # net: (instance, pin) or None for an input port
        self.loads = collections.defaultdict(list)


TOKEN = re.compile(r"\\\S+|\.\w+|[(){},]|[^\s(){},]+")


def read_netlist(path, cells):
    netlist = Netlist()
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or statement.startswith(("module", "wire", "supply", "tri")):
            continue
        if statement.startswith("assign"):
            raise ReportError(f"{path}: assign statements are not supported ({statement[:60]})")
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            for name in re.split(r"\s*,\s*", declaration[4].strip()):
                name = name.lstrip("\\").strip()
                if declaration[2] is None:
                    netlist.ports[name] = declaration[1]
                else:
                    high, low = int(declaration[2]), int(declaration[3])
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = declaration[1]
            continue
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(" or tokens[-1] != ")":
            raise ReportError(f"{path}: unparsed statement {statement[:80]!r}")
        master, instance = tokens[0], tokens[1].lstrip("\\")
        netlist.cell_of[instance] = master
        connections = []
        position = 3
        while position < len(tokens) - 1:
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            if not token.startswith(".") or tokens[position + 1] != "(":
                raise ReportError(f"{path}: unparsed connection of {instance} at {token!r}")
            pin, depth, position = token[1:], 1, position + 2
            while depth:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in "{},'" and not re.match(r"\d+'[bhd]", token):
                    connections.append((pin, token.lstrip("\\")))
                position += 1
        netlist.pins[instance] = connections
    for net, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[net] = None
    for instance, connections in netlist.pins.items():
        master = cells.get(netlist.cell_of[instance])
        if master is None:
            if connections:
                raise ReportError(f"{path}: no Liberty cell {netlist.cell_of[instance]} for {instance}")
            continue
        for pin, net in connections:
            direction = master.directions.get(pin)
            if direction is None:
                raise ReportError(f"{path}: {master.name} has no pin {pin} ({instance})")
            if direction == "output":
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    return netlist


# ACTIVITY

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        # The file ends with the loop that applies the array to the pins.
        if line.startswith("foreach ") and activity:
            break
        match = pattern.match(line)
        if match is None:
            raise ReportError(f"{path}:{number}: unparsed line {line[:80]!r}")
        activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    return activity


def toggles(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise ReportError(f"activity.tcl has no activity for {key}")
    return activity[key][0]


# POWER TABLE

def read_instances(path):
    rows = {}
    lines = read_text(path).splitlines()
    header = lines[0].split("\t")
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    if tuple(header) != columns:
        raise ReportError(f"{path}: columns {header}, expected {list(columns)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: {len(fields)} fields")
        try:
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed number in {line[:80]!r}")
    return rows


def read_groups(path):
    text = read_text(path)
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    clocks = re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)
    if not groups or "SCRIPT FINISHED" not in text:
        raise ReportError(f"{path} holds no GROUP lines or did not finish")
    return groups, clocks


# CLOCK NETWORK

class Design:
    def __init__(self, folder):
        self.folder = folder
        self.report = json.loads(read_text(folder / "report.json"))
        self.figures = self.report["figures"]
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            if key not in self.figures:
                raise ReportError(f"report.json has no figure {key}")
        self.cells = read_liberty(power_libraries(folder))
        self.netlist = read_netlist(folder / "layout" / "final.v", self.cells)
        self.instances = read_instances(folder / "power" / "instances.tsv")
        self.groups, self.clock_lines = read_groups(folder / "power" / "clocks.log")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        missing = [name for name in self.netlist.cell_of if name not in self.instances]
        if missing:
            raise ReportError(f"instances.tsv lacks {len(missing)} netlist instances, such as {missing[0]}")
        self.clock_ports = sorted(key[len("period_"):-len("_ns")] for key in self.figures
                                  if re.fullmatch(r"period_\w+_ns", key) and key != "period_ns"
                                  and key[len("period_"):-len("_ns")] in self.netlist.ports)
        if "clk_core" not in self.clock_ports:
            raise ReportError("report.json gives no period for the port clk_core")
        self.trace_clocks()

    def master(self, instance):
        return self.cells.get(self.netlist.cell_of.get(instance, self.instances[instance][0]))

    def is_macro(self, instance):
        return self.instances[instance][0].startswith(("fakeram", "fakeregfile"))

    def is_register(self, instance):
        master = self.master(instance)
        return master is not None and master.sequential

    def is_gate(self, instance):
        master = self.master(instance)
        return master is not None and master.clock_gate

    def outputs(self, instance):
        master = self.master(instance)
        return [(pin, net) for pin, net in self.netlist.pins.get(instance, []) if master.directions[pin] == "output"]

    def inputs(self, instance):
        master = self.master(instance)
        return [(pin, net) for pin, net in self.netlist.pins.get(instance, []) if master.directions[pin] != "output"]

    def trace_clocks(self):
        # Forward from the clock ports through buffers, muxes and gate clock pins, then keep the cells that reach a
        # clock pin, so that a select or enable line never joins the network.
        netlist = self.netlist
        forward, queue = set(), list(self.clock_ports)
        while queue:
            net = queue.pop()
            for instance, pin in netlist.loads.get(net, []):
                if instance in forward or self.is_register(instance) or self.is_macro(instance):
                    continue
                if self.is_gate(instance) and pin not in self.master(instance).clock_pins:
                    continue
                forward.add(instance)
                queue.extend(net for _, net in self.outputs(instance))
        self.clock_network = set()
        sinks = [instance for instance in netlist.cell_of if self.master(instance) is not None
                 and (self.is_register(instance) or self.is_gate(instance) or self.is_macro(instance))]
        queue = []
        for instance in sinks:
            for pin, net in self.inputs(instance):
                if pin in self.master(instance).clock_pins:
                    queue.append(net)
        while queue:
            net = queue.pop()
            driver = netlist.driver.get(net)
            if driver is None or driver[0] not in forward or driver[0] in self.clock_network:
                continue
            self.clock_network.add(driver[0])
            for pin, net in self.inputs(driver[0]):
                if not self.is_gate(driver[0]) or pin in self.master(driver[0]).clock_pins:
                    queue.append(net)

        self.roots = {}
        for instance in sorted(self.clock_network):
            self.find_roots(instance)

        # Each register's nearest clock gate, leaf driver and clock ports
        self.register_clock = {}
        for instance in netlist.cell_of:
            if not self.is_register(instance):
                continue
            clock_nets = [net for pin, net in self.inputs(instance) if pin in self.master(instance).clock_pins]
            if not clock_nets:
                continue
            pin = next(pin for pin, _ in self.inputs(instance) if pin in self.master(instance).clock_pins)
            driver = netlist.driver.get(clock_nets[0])
            leaf = driver[0] if driver else clock_nets[0]
            self.register_clock[instance] = {"pin": pin, "leaf": leaf, "gate": self.nearest_gate(clock_nets[0]),
                                             "roots": self.net_roots(clock_nets[0])}

    def net_roots(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return {net} if net in self.clock_ports else set()
        return self.find_roots(driver[0]) if driver[0] in self.clock_network else set()

    def find_roots(self, start):
        stack = [start]
        while stack:
            instance = stack[-1]
            if instance in self.roots:
                stack.pop()
                continue
            pending, roots = [], set()
            for pin, net in self.inputs(instance):
                if self.is_gate(instance) and pin not in self.master(instance).clock_pins:
                    continue
                driver = self.netlist.driver.get(net)
                if driver is None:
                    roots |= {net} & set(self.clock_ports)
                elif driver[0] in self.clock_network:
                    if driver[0] in self.roots:
                        roots |= self.roots[driver[0]]
                    else:
                        pending.append(driver[0])
            if pending:
                stack.extend(pending)
                continue
            self.roots[instance] = roots
            stack.pop()
        return self.roots[start]

    def nearest_gate(self, net):
        seen, queue = set(), [net]
        while queue:
            following = []
            for net in queue:
                driver = self.netlist.driver.get(net)
                if driver is None or driver[0] not in self.clock_network or driver[0] in seen:
                    continue
                seen.add(driver[0])
                if self.is_gate(driver[0]):
                    return driver[0]
                following.extend(net for _, net in self.inputs(driver[0]))
            queue = following
        return None

    def q_toggles(self, instance):
        counts = [toggles(self.activity, instance, pin) for pin, _ in self.outputs(instance)]
        if not counts:
            return None
        return max(counts)


# GROUPS

def my_group(design, instance):
    if design.is_macro(instance):
        return "macro pins"
    if instance in design.clock_network:
        return "clock network"
    if design.is_register(instance):
        return "registers"
    return "combinational"


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else None


def clock_kind(name, cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"lane\d|lane_", name):
        return "lane trees"
    if name.endswith("_pad"):
        return "balance buffers"
    if re.fullmatch(r"core_leaf_\d+", name):
        return "leaf drivers"
    if re.fullmatch(r"core_(region|node|trunk)_\d+|core_clock_root_buffer", name):
        return "H-tree and region buffers"
    return "other clock cells"


# TABLES

class Table:
    def __init__(self, name, title, columns, rows):
        self.name, self.title, self.columns, self.rows = name, title, columns, rows


def fmt(value, digits=3):
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def power_columns(entry):
    return [entry["count"], milliwatts(entry["internal"]), milliwatts(entry["switching"]), milliwatts(entry["leakage"]),
            milliwatts(entry["total"])]


def accumulate(table, key, row):
    entry = table.setdefault(key, {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    entry["count"] += 1
    for index, part in enumerate(("internal", "switching", "leakage", "total"), 1):
        entry[part] += row[index]
    return entry


def excerpt(path, patterns, limit=2, header=False):
    lines = read_text(path).splitlines()
    found = [lines[0]] if header else []
    for pattern in patterns:
        matched = [line for line in lines if re.search(pattern, line)]
        if not matched:
            raise ReportError(f"{path} has no line matching {pattern}")
        found.extend(matched[:limit])
    return [f"{path.name}: {line}" if not header else line for line in found]


def group_tables(design):
    rows = design.instances
    mine, command, cross = {}, {}, {}
    pairs = collections.defaultdict(collections.Counter)
    for instance, row in rows.items():
        if row[0].startswith(("FILLER", "TAPCELL", "DECAP")):
            group = "combinational"
        else:
            group = my_group(design, instance)
        theirs = "macro" if design.is_macro(instance) else design.groups.get(instance, "combinational")
        accumulate(mine, group, row)
        accumulate(command, theirs, row)
        accumulate(cross, (group, theirs), row)
        pairs[(group, theirs)][row[0]] += 1
    figures = design.figures
    estimate = figures["power_mw"] - milliwatts(sum(row[4] for row in rows.values()))
    macros = sum(1 for instance in rows if design.is_macro(instance))

    order = ("clock network", "registers", "combinational", "macro pins")
    table_rows = [[group, *power_columns(mine.get(group, {"count": 0, "internal": 0, "switching": 0, "leakage": 0,
                                                          "total": 0}))] for group in order]
    logic = [sum(row[column] for row in table_rows[:3]) for column in range(1, 6)]
    everything = [sum(row[column] for row in table_rows) for column in range(1, 6)]
    table_rows.append(["logic (without macro pins)", *logic])
    table_rows.append(["all instances of instances.tsv", *everything])
    table_rows.append(["macro estimate (power.macro_mw)", macros, "", "", "", estimate])
    table_rows.append(["workload power", "", "", "", "", everything[4] + estimate])
    groups = Table("groups", "Power by group", ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                                                "Total (mW)"], table_rows)

    mapping = {"clock": "clock network", "sequential": "registers", "combinational": "combinational", "macro": "macro pins"}
    reconcile_rows = []
    for theirs, ours in mapping.items():
        reported = figures[f"{theirs}_power_mw"]
        summed = milliwatts(command.get(theirs, {"total": 0.0})["total"])
        ours_value = milliwatts(mine.get(ours, {"total": 0.0})["total"])
        if theirs == "macro":
            summed += estimate
            ours_value += estimate
        reconcile_rows.append([f"{theirs}_power_mw", reported, summed, ours, ours_value, ours_value - reported])
    for part in ("internal", "switching", "leakage"):
        reported = figures[f"{part}_power_mw"]
        ours_value = milliwatts(sum(entry[part] for entry in mine.values()))
        reconcile_rows.append([f"{part}_power_mw", reported, ours_value, f"{part}, all instances", ours_value,
                               ours_value - reported])
    reported = figures["power_mw"]
    ours_value = everything[4] + estimate
    reconcile_rows.append(["power_mw", reported, ours_value, "workload power", ours_value, ours_value - reported])
    reconcile = Table("reconciliation", "Reconciliation with report.json",
                      ["Figure", "report.json (mW)", "Command's groups summed here (mW)", "This report's group",
                       "This report (mW)", "Difference (mW)"], reconcile_rows)

    cross_rows = []
    for (group, theirs), entry in sorted(cross.items()):
        if group == mapping.get(theirs):
            continue
        cells = pairs[(group, theirs)]
        cross_rows.append([group, theirs, entry["count"], milliwatts(entry["total"]),
                           ", ".join(f"{cell} ({count})" for cell, count in cells.most_common(4))])
    crossed = Table("group_differences", "Cells grouped differently from the command",
                    ["This report", "Command", "Cells", "Total (mW)", "Main cell types"], cross_rows)

    register_cells = {}
    for instance, row in rows.items():
        if my_group(design, instance) == "registers":
            accumulate(register_cells, row[0], row)
    register_rows = [[cell, *power_columns(entry)] for cell, entry in
                     sorted(register_cells.items(), key=lambda item: -item[1]["total"])]
    registers = Table("registers", "Registers by cell type",
                      ["Cell", "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], register_rows)
    return groups, reconcile, crossed, registers, estimate


def unit_table(design):
    rows, netlist = design.instances, design.netlist
    unit = {}
    for instance in netlist.cell_of:
        named = unit_of(instance)
        if named:
            unit[instance] = named

    def category(instance):
        if instance in unit:
            return None
        if instance in design.clock_network and not design.is_gate(instance):
            return "clock tree (top level)"
        if re.match(r"(%s)\d+$" % "|".join(REPAIR_PREFIXES), instance):
            return "repair buffers (top level)"
        return "attribute"

    # Unnamed cells take the unit of the named cells that their outputs reach first, nearest level first and the
    # most common unit on a tie. Repair buffers pass a unit on but keep their own row.
    attributed, level = {}, dict(unit)
    while level:
        candidates = collections.defaultdict(collections.Counter)
        for instance, name in level.items():
            for pin, net in design.inputs(instance) if design.master(instance) else []:
                driver = netlist.driver.get(net)
                if driver is None or driver[0] in unit or driver[0] in attributed:
                    continue
                if category(driver[0]) in ("attribute", "repair buffers (top level)"):
                    candidates[driver[0]][name] += 1
        level = {}
        for instance, counter in candidates.items():
            best = max(sorted(counter), key=lambda name: counter[name])
            attributed[instance] = best
            level[instance] = best

    table = {}
    for instance, row in rows.items():
        if row[0].startswith(("FILLER", "TAPCELL", "DECAP")) or design.is_macro(instance):
            continue
        kind = category(instance)
        if kind is None:
            key, how = unit[instance], "named"
        elif kind == "attribute" and instance in attributed:
            key, how = attributed[instance], "connected"
        elif kind == "attribute":
            key, how = "top level, not attributed", "named"
        else:
            key, how = kind, "named"
        entry = accumulate(table, key, row)
        entry[how] = entry.get(how, 0) + 1
        if design.is_register(instance):
            entry["registers"] = entry.get("registers", 0) + 1
    ordered = sorted(table.items(), key=lambda item: -item[1]["total"])
    table_rows = [[name, entry.get("named", 0), entry.get("connected", 0), entry.get("registers", 0),
                   *power_columns(entry)[1:]] for name, entry in ordered]
    total = [sum(row[column] for row in table_rows) for column in range(1, 8)]
    table_rows.append(["total logic", *total])
    return Table("units", "Logic power by unit",
                 ["Unit", "Cells by name", "Cells by connection", "Registers", "Internal (mW)", "Switching (mW)",
                  "Leakage (mW)", "Total (mW)"], table_rows)


def clock_table(design):
    table = {}
    for instance in design.clock_network:
        cell = design.instances[instance][0]
        domain = "clk_core" if "clk_core" in design.roots[instance] else "+".join(sorted(design.roots[instance])) or "none"
        entry = accumulate(table, (clock_kind(instance, cell), domain), design.instances[instance])
        entry.setdefault("cells", collections.Counter())[cell] += 1
    order = ("H-tree and region buffers", "leaf drivers", "balance buffers", "clock gates", "lane trees",
             "other clock cells")
    table_rows = []
    for (kind, domain), entry in sorted(table.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        table_rows.append([kind, domain, *power_columns(entry),
                           ", ".join(f"{cell} ({count})" for cell, count in entry["cells"].most_common(3))])
    total = [sum(row[column] for row in table_rows) for column in range(2, 7)]
    table_rows.append(["total", "", *total, ""])
    return Table("clock_network", "Clock network by kind",
                 ["Kind", "Clock", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                  "Main cell types"], table_rows)


def gate_table(design):
    behind = collections.defaultdict(list)
    for instance, clock in design.register_clock.items():
        if clock["gate"]:
            behind[clock["gate"]].append(instance)
    table_rows = []
    for gate in sorted(instance for instance in design.clock_network if design.is_gate(instance)):
        if "clk_core" not in design.roots[gate]:
            continue
        master = design.master(gate)
        clock_pin = next(iter(master.clock_pins))
        output_pin = next(pin for pin, direction in master.directions.items() if direction == "output")
        clock_toggles = toggles(design.activity, gate, clock_pin)
        gated_toggles = toggles(design.activity, gate, output_pin)
        flops = behind.get(gate, [])
        q_counts = [design.q_toggles(flop) for flop in flops]
        q_counts = [count for count in q_counts if count is not None]
        flop_power = sum(design.instances[flop][4] for flop in flops)
        open_share = gated_toggles / clock_toggles if clock_toggles else 0.0
        q_per_open = (sum(q_counts) / len(q_counts)) / (gated_toggles / 2) if q_counts and gated_toggles else 0.0
        table_rows.append([gate, design.instances[gate][0], 100 * open_share, len(flops), milliwatts(flop_power),
                           milliwatts(design.instances[gate][4]), 100 * q_per_open,
                           open_share * (1 - q_per_open) * milliwatts(flop_power)])
    table_rows.sort(key=lambda row: -row[7])
    return Table("clock_gates", "Clock gates of clk_core",
                 ["Gate", "Cell", "Open (% of cycles)", "Flops", "Flop power (mW)", "Gate power (mW)",
                  "Q toggles per open cycle (%)", "Open without change (mW)"], table_rows)


def register_name(instance):
    name, _, suffix = instance.partition("$")
    base = re.sub(r"(\[\d+\])+$", "", name)
    return base, f"${suffix}" if suffix else "(none)"


def ungated_table(design):
    core_rate = design.activity.get("clk_core")
    if core_rate is None:
        raise ReportError("activity.tcl has no activity for the port clk_core")
    table = {}
    for instance, clock in design.register_clock.items():
        if clock["gate"] or "clk_core" not in clock["roots"]:
            continue
        clock_toggles = toggles(design.activity, instance, clock["pin"])
        if clock_toggles < 0.99 * core_rate[0]:
            continue
        base, suffix = register_name(instance)
        entry = accumulate(table, (base, suffix), design.instances[instance])
        count = design.q_toggles(instance)
        entry["q"] = entry.get("q", 0.0) + (count or 0.0) / (clock_toggles / 2)
        entry["leaves"] = entry.get("leaves", set()) | {clock["leaf"]}
    table_rows = []
    for (base, suffix), entry in sorted(table.items(), key=lambda item: -item[1]["total"]):
        kind = re.match(r"\$_([A-Z]+)_", suffix)
        enable = "yes" if kind and kind[1].endswith("E") else ""
        table_rows.append([base, suffix, enable, entry["count"], 100 * entry["q"] / entry["count"],
                           milliwatts(entry["total"]), len(entry["leaves"])])
    units = {}
    for row in table_rows:
        unit = row[0].split(".", 1)[0] if "." in row[0] else "top level"
        entry = units.setdefault(unit, [0, 0.0, 0.0, 0, 0.0])
        entry[0] += row[3]
        entry[1] += row[4] * row[3] / 100
        entry[2] += row[5]
        if row[2]:
            entry[3] += row[3]
            entry[4] += row[5]
    unit_rows = [[unit, count, 100 * q / count, power, enabled, enabled_power]
                 for unit, (count, q, power, enabled, enabled_power) in sorted(units.items(), key=lambda item: -item[1][2])]
    unit_rows.append(["total", sum(row[1] for row in unit_rows), 100 * sum(entry[1] for entry in units.values()) /
                      max(1, sum(row[1] for row in unit_rows)), sum(row[3] for row in unit_rows),
                      sum(row[4] for row in unit_rows), sum(row[5] for row in unit_rows)])
    registers = Table("ungated_registers", "Flops on ungated leaves by register",
                      ["Register", "Yosys type", "Enable", "Flops", "Q toggles per cycle (%)", "Power (mW)", "Leaves"],
                      table_rows)
    by_unit = Table("ungated_units", "Flops on ungated leaves by unit",
                    ["Unit", "Flops", "Q toggles per cycle (%)", "Power (mW)", "Flops with enable",
                     "Power with enable (mW)"], unit_rows)
    return registers, by_unit


# SLACK

CELL_NAME = re.compile(r"^(?P<family>[A-Za-z0-9]+?)x(?P<drive>p?\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<flavour>[A-Z]+)$")


def drive_of(text):
    return float(text.replace("p", ".")) if not text.startswith("p") else float("0." + text[1:])


def read_slack(folder, instances):
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = need(folder / f"slack_{mode}_{corner}.tsv")
            lines = path.read_text().splitlines()
            if lines[0].split("\t") != ["instance", "cell", "slack_ps"]:
                raise ReportError(f"{path}: unexpected columns {lines[0]!r}")
            for number, line in enumerate(lines[1:], 2):
                fields = line.split("\t")
                if len(fields) != 3:
                    raise ReportError(f"{path}:{number}: {len(fields)} fields")
                name, cell, text = fields
                if name not in instances or instances[name][0] != cell:
                    raise ReportError(f"{path}:{number}: {name} ({cell}) is not in instances.tsv with that cell, "
                                      "so the database is not the one that sign-off read")
                slack = float("inf") if text == "inf" else float(text)
                worst[name] = min(worst.get(name, float("inf")), slack)
            if len(lines) - 1 != len(instances):
                raise ReportError(f"{path} lists {len(lines) - 1} instances, instances.tsv {len(instances)}")
    return worst


def dont_use_patterns(config):
    match = re.search(r"^set placement_dont_use \{([^}]*)\}", read_text(config), re.M)
    if match is None:
        raise ReportError(f"{config} sets no placement_dont_use")
    return match[1].split()


def slack_tables(design, slack_folder, config):
    worst = read_slack(slack_folder, design.instances)
    banned = dont_use_patterns(config)
    # A family that the flow keeps out whole (the hold buffers HB*) is measured against all of its cells.
    smallest, anywhere = {}, {}
    for name in design.cells:
        match = CELL_NAME.match(name)
        if match is None:
            continue
        family, drive = match["family"], drive_of(match["drive"])
        anywhere[family] = min(anywhere.get(family, float("inf")), drive)
        if not any(fnmatch.fnmatch(name, pattern) for pattern in banned):
            smallest[family] = min(smallest.get(family, float("inf")), drive)
    smallest = anywhere | smallest
    tables = []
    for threshold in THRESHOLDS_PS:
        table = {}
        for instance, slack in worst.items():
            cell = design.instances[instance][0]
            match = CELL_NAME.match(cell)
            if match is None or design.is_macro(instance) or cell.startswith(("FILLER", "TAPCELL", "DECAP", "TIE")):
                continue
            upsized = drive_of(match["drive"]) > smallest.get(match["family"], 0.0)
            faster = match["flavour"] == "SL"
            if not (upsized or faster) or slack <= threshold:
                continue
            group = my_group(design, instance)
            entry = accumulate(table, (group, cell), design.instances[instance])
            entry["reason"] = " and ".join(reason for reason, flag in (("drive", upsized), ("SLVT", faster)) if flag)
            entry["smallest"] = smallest.get(match["family"])
            entry["unconstrained"] = entry.get("unconstrained", 0) + (slack == float("inf"))
        rows = [[group, cell, entry["reason"], fmt(entry["smallest"], 2).rstrip("0").rstrip("."), entry["count"],
                 entry["unconstrained"], milliwatts(entry["total"])]
                for (group, cell), entry in sorted(table.items(), key=lambda item: -item[1]["total"])]
        summary = {}
        for row in rows:
            entry = summary.setdefault(row[0], [0, 0, 0.0])
            entry[0] += row[4]
            entry[1] += row[5]
            entry[2] += row[6]
        summary_rows = [[group, *entry] for group, entry in sorted(summary.items(), key=lambda item: -item[1][2])]
        summary_rows.append(["total", sum(row[1] for row in summary_rows), sum(row[2] for row in summary_rows),
                             sum(row[3] for row in summary_rows)])
        tables.append(Table(f"slack_{threshold}ps_groups", f"Slack above {threshold} ps by group",
                            ["Group", "Cells", "Without a constrained pin", "Power (mW)"], summary_rows))
        tables.append(Table(f"slack_{threshold}ps_cells", f"Slack above {threshold} ps by cell type",
                            ["Group", "Cell", "Reason", "Smallest drive", "Cells", "Without a constrained pin",
                             "Power (mW)"], rows))
    return tables


# OUTPUT

def write_csv(table, folder):
    with open(folder / f"{table.name}.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(table.columns)
        for row in table.rows:
            writer.writerow([fmt(value, 6) if isinstance(value, float) else value for value in row])


def rst_table(table):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(table.columns))
    for row in table.rows:
        cells = [fmt(value, 3) if isinstance(value, float) else str(value) for value in row]
        cells = [cell if cell else " " for cell in cells]
        lines.append("   * - " + "\n     - ".join(cells))
    lines.append("")
    return lines


def literal(lines):
    return ["::", ""] + [f"   {line}" for line in lines] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description="Workload power report of a sign-off run")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the block")
    parser.add_argument("report", type=Path, help="reStructuredText file to write")
    parser.add_argument("--csv", type=Path, required=True, help="folder for one CSV per table")
    parser.add_argument("--slack", type=Path, help="folder with the slack_MODE_CORNER.tsv of eco/slack_cells.tcl")
    parser.add_argument("--config", type=Path, default=Path("flow/config.tcl"), help="flow settings (placement_dont_use)")
    arguments = parser.parse_args()

    folder = arguments.signoff
    design = Design(folder)
    groups, reconcile, crossed, registers, estimate = group_tables(design)
    units = unit_table(design)
    clocks = clock_table(design)
    gates = gate_table(design)
    ungated, ungated_units = ungated_table(design)
    slack = slack_tables(design, arguments.slack, arguments.config) if arguments.slack else []

    arguments.csv.mkdir(parents=True, exist_ok=True)
    for table in (groups, reconcile, crossed, registers, units, clocks, gates, ungated, ungated_units, *slack):
        write_csv(table, arguments.csv)

    figures = design.figures
    power = folder / "power"
    out = heading(f"Workload power of {design.report['name']}", "=")
    out += [f"This file is written by ``{GENERATOR}`` from the sign-off folder ``{folder}``. The workload power of "
            f"``{design.report['top']}`` is {figures['power_mw']:.2f} mW at TT, from a gate-level simulation of "
            f"{figures['workload_ns'] / 1e3:.1f} us of the workload, with the macros at the specification's "
            f"estimate ({estimate:.2f} mW). The tables split the rest, which is the logic and the macros' own pins, "
            "by group, unit and clock. Every figure is the sign-off command's own instance power from "
            "``power/instances.tsv``, and the activity is that of ``activity/activity.tcl``.", "",
            "Read: ``report.json``, ``power/instances.tsv``, ``power/clocks.log``, the Liberty files named in "
            "``power/power.tcl``, ``layout/final.v`` and ``activity/activity.tcl``" +
            (f", and the slack tables in ``{arguments.slack}``." if slack else
             ". The slack tables were not given, so the last section is left out.") +
            " The sign-off configuration was not read, so the macro estimate is the difference between "
            "``power_mw`` and the sum of ``instances.tsv``.", ""]

    out += heading("Groups", "-")
    out += ["The sign-off command sums the ``total_w`` column of ``instances.tsv`` by the groups that its clock "
            "session prints in ``power/clocks.log``. A register (``all_registers``) is sequential, an instance with "
            "an output pin that carries a clock is clock, and that takes precedence. Macros are macro, and every "
            "other instance, fill and tap cells included, is combinational. The macro figure then adds "
            "``power.macro_mw`` for each macro, which this report takes as the difference between ``power_mw`` and "
            "the sum of ``instances.tsv``.", "",
            "This report finds the clock network in the netlist instead: every cell on a path from a clock port "
            "to a clock pin of a register, clock gate or macro, where a clock gate is passed through its clock pin "
            "only. Registers are the Liberty cells with a ``ff`` or ``latch`` group, clock gates aside.", ""]
    out += rst_table(groups)
    out += rst_table(reconcile)
    if crossed.rows:
        out += ["The cells below fall in another group here than in the command's split, and they make the "
                "differences above.", ""]
        out += rst_table(crossed)
    else:
        out += ["Every cell falls in the same group here as in the command's split.", ""]
    out += rst_table(registers)
    out += ["From ``report.json`` and ``power/clocks.log``:", ""]
    out += literal([f'"{key}": {figures[key]}' for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                           "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
                                                           "combinational_power_mw", "macro_power_mw")] +
                   excerpt(power / "clocks.log", [r"^GROUP sequential", r"^GROUP clock", r"^CLOCK "], 1))

    out += heading("Units", "-")
    out += ["Cells named inside a unit (``u_*``) count for it. Synthesis leaves most logic unnamed at the top "
            "level, so an unnamed cell is given the unit of the named cells that its outputs reach first, through "
            "repair buffers too. The top-level clock tree and the repair buffers keep rows of their own. Macros "
            "are left out.", ""]
    out += rst_table(units)
    out += literal(excerpt(power / "instances.tsv", [r"^u_segment_buffer\.", r"^_\d+_\t", r"^hold\d+\t"], 1, header=True))

    out += heading("Clock network", "-")
    out += ["Kinds are told apart by instance name, clock gates by cell. Balance buffers are the ``*_pad`` cells "
            "that the tree adds behind a leaf or a gate. The clock is the port that the cell's tree starts from, "
            "and a mux that also passes ``scan_clk`` counts for its functional clock.", ""]
    out += rst_table(clocks)
    out += literal(excerpt(power / "instances.tsv", [r"^core_region_\d+\t", r"^core_leaf_\d+\t", r"\tICG"], 1, header=True))

    out += heading("Clock gates", "-")
    open_far = [row for row in gates.rows if row[3] and row[6] < 10 and row[2] > 20]
    out += [f"Each of the {len(gates.rows)} gates on ``clk_core`` is listed with the share of cycles in which it is "
            "open (``GCLK`` toggles over ``CLK`` toggles) and the flops whose nearest gate it is. A flop's Q toggles "
            "are counted at its output pin (``QN`` on the scan flops), and the rate is per open cycle, averaged over "
            "the gate's flops. The last column is the flops' power times the share of cycles in which the gate is "
            "open and a flop does not change, which ranks the gates that open far more often than their flops "
            f"change. {len(open_far)} gates are open in more than 20% of cycles while their flops change in fewer "
            "than 10% of the open cycles.", ""]
    out += rst_table(gates)
    gate = gates.rows[0][0] if gates.rows else None
    if gate:
        pattern = re.escape(gate.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$"))
        out += literal(excerpt(folder / "activity" / "activity.tcl", [pattern + r"\.(CLK|GCLK)\)"], 2))

    out += heading("Ungated flops", "-")
    count = sum(row[3] for row in ungated.rows)
    power_ungated = sum(row[5] for row in ungated.rows)
    enabled = [row for row in ungated.rows if row[2]]
    out += [f"{count} flops on ``clk_core`` have no clock gate between them and the root, and their clock pin "
            f"toggles in every cycle. They take {power_ungated:.3f} mW. A register whose Yosys type has an enable "
            f"(``E``) is marked, because a clock gate could serve it. Those are {sum(row[3] for row in enabled)} flops "
            f"with {sum(row[5] for row in enabled):.3f} mW.", "",
            "A toggle in ``activity.tcl`` is one transition, so a clock pin toggles twice per cycle and a flop that "
            "changes in every cycle toggles once. The Q rates here count changes per cycle, which is twice the "
            "ratio of Q toggles to clock pin toggles.", ""]
    out += rst_table(ungated_units)
    out += rst_table(ungated)
    flop = next((name for name, clock in design.register_clock.items() if clock["gate"] is None
                 and name.startswith("u_segment_buffer.")), None)
    if flop:
        pattern = re.escape(flop.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$"))
        out += literal(excerpt(folder / "activity" / "activity.tcl", [pattern + r"\.(CLK|QN|Q)\)"], 3))

    if slack:
        out += heading("Slack of upsized and SLVT cells", "-")
        out += ["A cell is listed when it is above the smallest drive of its function that the flow may place "
                "(``placement_dont_use`` aside), or SLVT, and its worst setup slack over its pins exceeds the "
                "threshold at SS, TT and FF in both modes. Each corner and mode was timed in its own OpenROAD "
                "session by ``eco/slack_cells.tcl`` with the flow's SDC and its derates, on the database and the "
                "SPEF beside it. A cell without a constrained pin counts as above every threshold, and a column "
                "gives how many there are. Power is that of ``instances.tsv``. The sessions' worst setup slack is "
                "compared with the sign-off run's below.", ""]
        compare = []
        for mode in MODES:
            for corner in CORNERS:
                log = read_text(arguments.slack / f"slack_{mode}_{corner}.log")
                found = re.search(r"^worst slack max (\S+)$", log, re.M)
                if found is None:
                    raise ReportError(f"slack_{mode}_{corner}.log gives no worst slack")
                signed = figures.get(f"setup_slack_{mode}_{corner}_ns")
                if signed is None:
                    raise ReportError(f"report.json has no figure setup_slack_{mode}_{corner}_ns")
                compare.append([mode, corner, float(found[1]), 1e3 * signed, float(found[1]) - 1e3 * signed])
        sessions = Table("slack_sessions", "Worst setup slack",
                         ["Mode", "Corner", "This session (ps)", "Sign-off (ps)", "Difference (ps)"], compare)
        write_csv(sessions, arguments.csv)
        out += rst_table(sessions)
        for table in slack:
            out += heading(table.title, "~")
            out += rst_table(table)
        lines = []
        for mode in MODES:
            for corner in CORNERS:
                log = arguments.slack / f"slack_{mode}_{corner}.log"
                lines += excerpt(log, [r"^SESSION ", r"^worst slack max", r"^INSTANCES "], 1)
        out += literal(lines)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    wrapped = []
    for line in out:
        plain = len(line) > 118 and not line.startswith((" ", ".. ", "* "))
        wrapped.extend(textwrap.wrap(line, 118, break_on_hyphens=False) if plain else [line])
    arguments.report.write_text("\n".join(wrapped) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, KeyError, StopIteration) as error:
        sys.exit(f"power_report: {error}")
