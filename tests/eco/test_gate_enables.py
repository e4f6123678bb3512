import gzip
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "gate_enables"
FINDER = ROOT / "eco" / "gate_enables.py"
LIBRARY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
GROUPS = ("SEQ_LVT", "SEQ_SLVT", "SIMPLE_LVT", "AO_LVT", "INVBUF_LVT")
SAMPLES = 4096
ENABLED = [f"r.data[{index}]$_SDFFE_PN0P_" for index in range(6)]

# CELL MODELS
# The cell functions are typed in here rather than read from the Liberty, so that the check shares no code with the
# finder.
FUNCTIONS = {
    "BUFx4f": lambda pins: pins["A"],
    "INVx1": lambda pins: ~pins["A"],
    "AND2x2": lambda pins: pins["A"] & pins["B"],
    "AO22x1": lambda pins: (pins["A1"] & pins["A2"]) | (pins["B1"] & pins["B2"]),
    "XOR2xp5": lambda pins: pins["A"] ^ pins["B"],
}
STATE_OUTPUTS = {"SDFHx1": "QN", "ICGx2": "GCLK"}


# NETLIST
class Circuit:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        self.inputs = []
        for width, names in re.findall(r"\binput\s*(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in (name.strip() for name in names.split(",")):
                if width:
                    high, low = (int(bound) for bound in width[1:-1].split(":"))
                    self.inputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    self.inputs.append(name)
        self.cells = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master == "module":
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            self.cells[name.lstrip("\\")] = (master.split("_ASAP7_")[0], pins)
        self.driver = {}
        self.state = []
        for name, (master, pins) in self.cells.items():
            if master in STATE_OUTPUTS:
                self.state.append(pins[STATE_OUTPUTS[master]])
            elif master in FUNCTIONS:
                self.driver[pins["Y"]] = name
            else:
                raise AssertionError(f"{path.name}: no model for {master} ({name})")

    def support(self, net):
        """Inputs and state nets that a net depends on."""
        if net in self.inputs or net in self.state:
            return {net}
        _, pins = self.cells[self.driver[net]]
        found = set()
        for pin, source in pins.items():
            if pin != "Y":
                found |= self.support(source)
        return found

    def simulate(self, free):
        every = (1 << SAMPLES) - 1
        values = dict(free)

        def value(net):
            if net not in values:
                master, pins = self.cells[self.driver[net]]
                inputs = {pin: value(source) for pin, source in pins.items() if pin != "Y"}
                values[net] = FUNCTIONS[master](inputs) & every
            return values[net]

        return value


def random_values(circuit, seed, forced=()):
    generator = random.Random(seed)
    every = (1 << SAMPLES) - 1
    free = {net: generator.getrandbits(SAMPLES) for net in circuit.inputs + circuit.state}
    for net, level in forced:
        free[net] = every if level else 0
    return circuit.simulate(free), every


def holds_where(circuit, flop, value):
    """Samples in which a flop's next state equals its present state."""
    pins = circuit.cells[flop][1]
    return ~(value(pins["D"]) ^ ~value(pins["QN"]))


# FINDER RUNS
@pytest.fixture(scope="module")
def liberty(tmp_path_factory):
    folder = tmp_path_factory.mktemp("liberty")
    paths = []
    for group in GROUPS:
        found = sorted(LIBRARY.glob(f"asap7sc7p5t_{group}_SS_nldm_*.lib*"))
        assert found, f"no {group} SS Liberty under {LIBRARY}"
        source = found[0]
        if source.suffix == ".gz":
            # the finder reads plain text only
            target = folder / source.name[:-3]
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
            source = target
        paths.append(str(source))
    return paths


def run_finder(case, liberty, folder):
    plan = folder / f"{case}.json"
    result = subprocess.run([sys.executable, "-B", str(FINDER), str(CASES / f"{case}.v"), str(plan),
                             "--liberty", *liberty], capture_output=True, text=True, timeout=300, cwd=ROOT)
    assert result.returncode == 0, f"gate_enables.py failed on {case}.v:\n{result.stdout}{result.stderr}"
    return json.loads(plan.read_text())["groups"], result.stdout


# CASES
def test_good_holds_under_condition(liberty, tmp_path):
    groups, log = run_finder("good", liberty, tmp_path)
    assert len(groups) == 1, f"expected one group, got {len(groups)}:\n{log}"
    group = groups[0]
    assert sorted(group["flops"]) == ENABLED, group["flops"]
    assert (group["leaf"], group["leaf_input"], group["register"]) == ("clkbuf_leaf", "clk", "r.data")

    # state independence
    circuit = Circuit(CASES / "good.v")
    hold = [(net, level) for net, level in group["hold"]]
    states = {circuit.cells[flop][1]["QN"] for flop in ENABLED}
    for net, _ in hold:
        assert net in circuit.driver or net in circuit.inputs or net in circuit.state, f"{net} is not in good.v"
        assert not circuit.support(net) & states, f"hold net {net} depends on the group's own state"

    # next state with the condition forced
    forced = [(net, level) for net, level in hold if net not in circuit.driver]
    value, every = random_values(circuit, 1, forced)
    selected = every
    for net, level in hold:
        selected &= value(net) if level else ~value(net)
    assert selected.bit_count() >= SAMPLES // 8, f"condition {hold} met in {selected.bit_count()} samples only"
    for flop in ENABLED:
        moved = (~holds_where(circuit, flop, value) & selected).bit_count()
        assert not moved, f"{flop} moves under {hold} in {moved} of {selected.bit_count()} samples"

    # same condition as enable low and reset released
    assert len(hold) == 2, hold
    value, every = random_values(circuit, 2)
    met = every
    for net, level in hold:
        met &= value(net) if level else ~value(net)
    assert met == ~value("en") & value("rst_n") & every, f"condition {hold} is not en = 0 and rst_n = 1"


def test_no_hold_has_no_group(liberty, tmp_path):
    circuit = Circuit(CASES / "no_hold.v")
    value, every = random_values(circuit, 3, [("en", 0), ("rst_n", 1)])
    for flop in ENABLED:
        assert ~holds_where(circuit, flop, value) & every, f"{flop} of no_hold.v holds with the enable low"

    groups, log = run_finder("no_hold", liberty, tmp_path)
    assert "clkbuf_leaf, 6 flops with an enable" in log, log
    assert groups == [], f"no_hold.v got a group:\n{log}"


def test_gated_has_no_group(liberty, tmp_path):
    circuit = Circuit(CASES / "gated.v")
    for flop in ENABLED:
        clock = circuit.cells[flop][1]["CLK"]
        assert any(master == "ICGx2" and pins["GCLK"] == clock for master, pins in circuit.cells.values()), flop

    groups, log = run_finder("gated", liberty, tmp_path)
    assert groups == [], f"gated.v got a group:\n{log}"


def test_own_state_makes_no_enable(liberty, tmp_path):
    # The finder's rule (eco/README.rst, stage list): no net of a condition depends on the flop's own state. In
    # own_state.v the select s = en AND q[0] holds all six flops, but follows flop 0's state only.
    circuit = Circuit(CASES / "own_state.v")
    flops = [f"r.data[{index}]$_DFFE_PP_" for index in range(6)]
    value, every = random_values(circuit, 4, [("en", 1)])
    held = value("s")
    assert held and held != every, "s is constant in own_state.v"
    for flop in flops:
        moved = (~holds_where(circuit, flop, value) & held & every).bit_count()
        assert not moved, f"{flop} of own_state.v moves while s is 1 in {moved} samples"
    assert circuit.cells[flops[0]][1]["QN"] in circuit.support("s")

    groups, log = run_finder("own_state", liberty, tmp_path)
    assert len(groups) == 1, f"expected one group, got {len(groups)}:\n{log}"
    group = groups[0]
    assert sorted(group["flops"]) == flops[1:], f"expected flops 1 to 5 only, got {group['flops']}:\n{log}"
    states = {circuit.cells[flop][1]["QN"] for flop in group["flops"]}
    for net, level in group["hold"]:
        assert not circuit.support(net) & states, f"hold net {net} depends on the group's own state"
    assert "left out {'group below the minimum': 1}" in log, log
