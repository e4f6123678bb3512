#!/usr/bin/env python3
"""Clock-gate plan for registers that hold on ungated leaves of a routed netlist.

Synthesis gates registers with a plain enable only, so registers with a synchronous reset or set keep their hold
multiplexer on a free-running clock. For each such flop the hold condition is read from its own next-state cone: a
net, or a pair of nets, whose values force the next state to equal the present one. Each condition is proved over
every value of the cone's inputs, so a clock gate whose enable is its complement leaves every next state as it was.
Flops on one leaf with one condition share a gate.
"""
import argparse
import collections
import json
import re

from cone_patch import Netlist, read_liberty, python_function, pin_bits

DEPTH = 8
SUPPORT = 18
BUFFERS = ("BUF", "HB")
COMPILED = {}


def register_group(name):
    key = name.split("$_")[0]
    return re.sub(r"\[\d+\]$", "", key)


def has_enable(name):
    kind = name.split("$_")[-1] if "$_" in name else ""
    return "E" in kind.split("_")[0]


class View:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)

        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"gates: no Liberty view for {master}")
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction")
                for pin_name, bit in pin_bits(pin, bits):
                    if direction == "output":
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads[bit].append((name, pin_name))

    def master(self, name):
        return self.netlist.cells[name][0]

    def kind(self, name):
        return self.library[self.master(name)]["kind"]

    def source(self, net):
        """The net that a chain of buffers repeats."""
        while net in self.driver:
            name, _ = self.driver[net]
            if not self.master(name).startswith(BUFFERS):
                break
            net = self.netlist.cells[name][1]["A"][0]
        return net

    def cone(self, net, depth):
        """Logic cells of the fan-in cone up to depth, and the nets where it stops."""
        cells = []
        leaves = set()
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, level = frontier.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or self.kind(driver[0]) != "logic" or level >= depth:
                leaves.add(current)
                continue
            name = driver[0]
            cells.append(name)
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            # buffers and inverters cost no depth
            step = 0 if master.startswith(BUFFERS + ("INV",)) else 1
            for pin, bits in pins.items():
                if cell["pins"][pin]["direction"] == "input":
                    for bit in bits:
                        frontier.append((bit, level + step))
        return cells, leaves

    def evaluate(self, target, leaves, fixed):
        """Truth tables of every net of the cone over all values of its leaves."""
        size = 1 << len(leaves)
        every = (1 << size) - 1
        value = dict(fixed)
        for index, leaf in enumerate(sorted(leaves)):
            if leaf in value:
                continue
            period = 1 << index
            block = ((1 << period) - 1) << period
            pattern = 0
            for start in range(0, size, 2 * period):
                pattern |= block << start
            value[leaf] = pattern & every
        order = []
        stack = [target]
        placed = set()
        while stack:
            net = stack[-1]
            if net in value or net in placed or net.startswith("1'b"):
                stack.pop()
                continue
            name, _ = self.driver[net]
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            pending = [bit for pin, bits in pins.items() if cell["pins"][pin]["direction"] == "input"
                       for bit in bits if bit not in value and bit not in placed and not bit.startswith("1'b")]
            if pending:
                stack.extend(pending)
                continue
            inputs = {}
            for pin, bits in pins.items():
                if cell["pins"][pin]["direction"] == "input":
                    bit = bits[0]
                    inputs[pin] = every if bit == "1'b1" else 0 if bit.startswith("1'b") else value[bit]
            for pin, bits in pins.items():
                if cell["pins"][pin]["direction"] == "output" and bits:
                    function = cell["pins"][pin]["function"]
                    code = COMPILED.get(function)
                    if code is None:
                        code = COMPILED[function] = compile(python_function(function, inputs), "f", "eval")
                    value[bits[0]] = eval(code, {"ALL": every}, {"v": inputs}) & every
                    placed.add(bits[0])
            stack.pop()
        return value, every


def flop_cone(view, flop):
    """Truth tables of a flop's next-state cone, its moves and the nets that do not follow its state."""
    master, pins = view.netlist.cells[flop]
    data = pins["D"][0]
    state = pins["QN"][0] if pins.get("QN") else None
    if state is None:
        return None, "no QN"
    for depth in range(DEPTH, 1, -1):
        cells, leaves = view.cone(data, depth)
        if len(leaves) <= SUPPORT:
            break
    else:
        return None, f"cone support {len(leaves)}"

    if state not in leaves:
        return None, "no hold path in the cone"
    value, every = view.evaluate(data, leaves, {})
    # the flop holds exactly where D equals Q, that is where D differs from QN
    moves = ~(value[data] ^ value[state]) & every
    # nets that follow the flop's own state make no enable
    follows = {state}
    grown = True
    while grown:
        grown = False
        for name in cells:
            master, pins = view.netlist.cells[name]
            cell = view.library[master]
            inputs = [bit for pin, bits in pins.items() if cell["pins"][pin]["direction"] == "input" for bit in bits]
            outputs = [bit for pin, bits in pins.items() if cell["pins"][pin]["direction"] == "output" for bit in bits]
            if any(bit in follows for bit in inputs) and not all(bit in follows for bit in outputs):
                follows.update(outputs)
                grown = True
    nets = {net: value[net] for net in value if net not in follows and net != data}
    return (nets, moves, every), None


def where(cone, net, polarity):
    nets, moves, every = cone
    return nets[net] if polarity else ~nets[net] & every


def search(cone):
    """Every condition of one or two nets under which the flop holds, with the share of cone inputs it covers."""
    nets, moves, every = cone
    size = every.bit_length()
    found = []
    masks = [(net, polarity, where(cone, net, polarity)) for net in sorted(nets) for polarity in (0, 1)]
    for net, polarity, mask in masks:
        if mask and not mask & moves:
            found.append((((net, polarity),), mask.bit_count() / size))
    for first in range(len(masks)):
        for second in range(first + 1, len(masks)):
            a, b = masks[first], masks[second]
            if a[0] == b[0] or (not a[2] & moves) or (not b[2] & moves):
                continue
            mask = a[2] & b[2]
            if mask and not mask & moves:
                found.append((((a[0], a[1]), (b[0], b[1])), mask.bit_count() / size))
    return found


def holds(view, cone, condition):
    """The flop's own nets for a condition given by buffered sources, if it holds there."""
    nets, moves, every = cone
    by_source = collections.defaultdict(list)
    for net in nets:
        by_source[view.source(net)].append(net)
    own = []
    for source, polarity in condition:
        if source not in by_source:
            return None
        own.append((by_source[source][0], polarity))
    mask = every
    for net, polarity in own:
        mask &= where(cone, net, polarity)
    return own if mask and not mask & moves else None


def read_activity(path):
    duty = {}
    if path is None:
        return duty
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            duty[match.group(1).replace("\\", "")] = float(match.group(3))
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plan")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--activity", help="per-pin activity of a workload run, to rank conditions")
    parser.add_argument("--minimum", type=int, default=3, help="fewest flops that get a gate of their own")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    view = View(Netlist(arguments.netlist), library)
    duty = read_activity(arguments.activity)

    def workload_share(condition):
        share = 1.0
        for net, polarity in condition:
            share *= net_duty(net, polarity)
        return share

    def net_duty(net, polarity):
        # the duty of a net is read at one of its driver's output pins
        driver = view.driver.get(net)
        if driver and f"{driver[0]}.{driver[1]}" in duty:
            high = duty[f"{driver[0]}.{driver[1]}"]
            return high if polarity else 1.0 - high
        return 0.5

    members = collections.defaultdict(list)
    for name, (master, pins) in sorted(view.netlist.cells.items()):
        if view.kind(name) != "sequential" or not master.startswith("SDF") or not has_enable(name):
            continue
        leaf = view.driver.get(pins["CLK"][0])
        if leaf is None or view.kind(leaf[0]) == "gate":
            continue
        members[leaf[0]].append(name)

    # A group's conditions come from a full search on one flop and are then checked on every other one. A flop
    # where none holds leaves the group, and the search starts again on the next flop that is left.
    skipped = collections.Counter()
    groups = []
    for leaf, names in sorted(members.items()):
        print(f"gates: leaf {leaf}, {len(names)} flops with an enable", flush=True)
        cones = {}
        pending = list(names)
        while len(pending) >= arguments.minimum:
            first = pending.pop(0)
            cone, reason = flop_cone(view, first)
            found = search(cone) if cone else []
            if cone is None:
                skipped[reason] += 1
                print(f"gates: no hold condition for {first}: {reason}")
                continue
            if not found:
                skipped["none proved"] += 1
                print(f"gates: no hold condition for {first}: none proved")
                continue
            found.sort(key=lambda item: (-item[1], len(item[0]), item[0]))
            keyed = [(tuple((view.source(net), polarity) for net, polarity in condition), share, condition)
                     for condition, share in found]
            chosen = None
            for key, share, condition in keyed[:40]:
                taken = [(first, condition)]
                left = []
                for other in pending:
                    if other not in cones:
                        cones[other] = flop_cone(view, other)[0]
                    own = holds(view, cones[other], key) if cones[other] else None
                    if own:
                        taken.append((other, own))
                    else:
                        left.append(other)
                if chosen is None or len(taken) > len(chosen[1]):
                    chosen = (share, taken, left)
                if not left:
                    break
            share, taken, left = chosen
            pending = left
            if len(taken) < arguments.minimum:
                skipped["group below the minimum"] += len(taken)
                continue
            condition = taken[0][1]
            group = ", ".join(sorted({register_group(name) for name, _ in taken}))
            groups.append({
                "leaf": leaf,
                "leaf_input": view.netlist.cells[leaf][1]["A"][0],
                "register": group,
                "flops": [name for name, _ in taken],
                "hold": [[net, polarity] for net, polarity in condition],
                "hold_share": round(share, 4),
                "workload_hold_share": round(workload_share(condition), 4),
            })
            print(f"gates: {leaf} {group}: {len(taken)} flops, hold when "
                  + " and ".join(f"{net}={polarity}" for net, polarity in condition)
                  + f" (cone share {share:.3f}, workload share {workload_share(condition):.3f})")
        if pending:
            skipped["group below the minimum"] += len(pending)
    flops = sum(len(group["flops"]) for group in groups)
    print(f"gates: {len(groups)} gates for {flops} flops; left out {dict(skipped)}")
    json.dump({"groups": groups}, open(arguments.plan, "w"), indent=1)


if __name__ == "__main__":
    main()
