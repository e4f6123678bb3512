import argparse
import csv
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
TABLE_CORNERS = ("SS", "FF")
LANE_PINS = {0: ("rx_data0[0]", "rx_data0[1]", "rx_frame0"), 1: ("rx_data1[0]", "rx_data1[1]", "rx_frame1")}
STREAM_INPUTS = [f"s_axis_tdata[{bit}]" for bit in range(32)] + ["s_axis_tvalid", "s_axis_tlast", "m_axis_tready"]
STREAM_OUTPUTS = ([f"m_axis_tdata[{bit}]" for bit in range(32)] + [f"m_axis_tuser[{bit}]" for bit in range(4)]
                  + ["m_axis_tvalid", "m_axis_tlast", "s_axis_tready"])

# LANE WINDOW
# From the functional constraints: data changes 175 to 825 ps after either edge of a 2,000 ps clock, with 30 ps of
# setup and 10 ps of hold uncertainty and 5% OCV on cells and nets.
HALF_PERIOD = 1000.0
INPUT_MAX = 825.0
INPUT_MIN = 175.0
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 10.0
DERATE = 0.05

# Table rounding, the merge of rising and falling data, the table's port drivers and the input slew that the view
# leaves out come to at most 4.3 ps between view and table.
TOLERANCE = 5.0

failures = 0


def item(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':4} {name:30} {detail}")
    if not ok:
        failures += 1


def finish():
    print(f"liberty view check: {failures} failing items")
    sys.exit(1 if failures else 0)


# LIBERTY
# Groups become {"kind", "args", "attributes", "groups"}. Anything that is neither a group, an attribute nor a
# closing brace stops the check.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);|(\}))',
                   re.S)


def parse_liberty(text):
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"unparsed text at line {line}: {text[position:position + 40].strip()!r}")
        position = match.end()
        comment, kind, args, opener, name, value, closer = match.groups()
        if comment:
            continue
        if closer:
            if len(stack) == 1:
                raise ValueError("unbalanced closing brace")
            stack.pop()
        elif kind and opener == "{":
            group = {"kind": kind, "args": [arg.strip().strip('"') for arg in args.split(",")], "attributes": {},
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind:
            stack[-1]["attributes"].setdefault(kind, []).append(args.strip())
        else:
            stack[-1]["attributes"][name] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unclosed group at end of file")
    return root


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def cell_pins(root):
    libraries = subgroups(root, "library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    cells = [cell for cell in subgroups(libraries[0], "cell") if cell["args"] == ["kermesite_pc"]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named kermesite_pc")
    pins = {}
    for pin in subgroups(cells[0], "pin"):
        pins[pin["args"][0]] = pin
    for bus in subgroups(cells[0], "bus"):
        for pin in subgroups(bus, "pin"):
            pins[pin["args"][0]] = pin
    return pins


def arcs(pin):
    found = {}
    for timing in subgroups(pin, "timing"):
        key = (timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", ""))
        values = []
        for kind in ("rise_constraint", "fall_constraint"):
            for table in subgroups(timing, kind):
                for entry in table["attributes"].get("values", []):
                    values += [float(number) for number in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", entry)]
        found[key] = values
    return found


# BAD INPUT
# A copy of the slow view without one timing group of one pin, beside copies of the other views.
def remove_arc(view_dir, case_dir, pin_name, timing_type):
    os.makedirs(case_dir, exist_ok=True)
    for corner in CORNERS:
        with open(os.path.join(view_dir, f"kermesite_pc_{corner}.lib")) as source:
            text = source.read()
        if corner == "SS":
            start = text.index(f'pin("{pin_name}")')
            arc = re.compile(r'\n *timing\(\) \{\s*related_pin : "[^"]*";\s*timing_type : ' + timing_type +
                             r';.*?\n      \}', re.S)
            match = arc.search(text, start)
            text = text[:match.start()] + text[match.end():]
            print(f"NOTE case: {timing_type} of {pin_name} removed from the SS view")
        with open(os.path.join(case_dir, f"kermesite_pc_{corner}.lib"), "w") as copy:
            copy.write(text)


def read_lane_table(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            rows[(row["pin"], row["edge"], row["corner"])] = row
    return rows


# EXPECTED CONSTRAINTS
# The view's setup is the latest pin-to-D less the earliest pin-to-CK plus the flop's setup, without derates or
# uncertainty, and its hold the latest pin-to-CK less the earliest pin-to-D plus the flop's hold. The table's slack
# holds both, so the derates on the delays and the uncertainty are taken back out of it.
def expected(row):
    setup_slack = float(row["setup_slack_ps"])
    hold_slack = float(row["hold_slack_ps"])
    data_early = float(row["pin_to_d_min_ps"])
    data_late = float(row["pin_to_d_max_ps"])
    clock_late = float(row["pin_to_ck_ps"])
    clock_early = data_late - float(row["difference_max_ps"])
    setup = HALF_PERIOD - INPUT_MAX - SETUP_UNCERTAINTY - setup_slack - DERATE * (data_late + clock_early)
    hold = INPUT_MIN - HOLD_UNCERTAINTY - hold_slack - DERATE * (data_early + clock_late)
    return setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir")
    parser.add_argument("lane_table")
    parser.add_argument("--remove-arc", nargs=3, metavar=("PIN", "TIMING_TYPE", "CASE_DIR"))
    options = parser.parse_args()

    view_dir = options.view_dir
    if options.remove_arc:
        pin_name, timing_type, case_dir = options.remove_arc
        remove_arc(view_dir, case_dir, pin_name, timing_type)
        view_dir = case_dir

    try:
        table = read_lane_table(options.lane_table)
    except (OSError, KeyError, ValueError) as error:
        item("lane_table", False, f"cannot read {options.lane_table}: {error}")
        finish()
    item("lane_table", len(table) == 24, f"{len(table)} rows of 24 (six pins, two edges, SS and FF)")
    print(f"NOTE tolerance {TOLERANCE:.1f} ps between view and table")

    for corner in CORNERS:
        path = os.path.join(view_dir, f"kermesite_pc_{corner}.lib")
        try:
            with open(path) as source:
                pins = cell_pins(parse_liberty(source.read()))
        except (OSError, ValueError) as error:
            item(f"view_{corner}", False, f"cannot read {path}: {error}")
            continue
        item(f"view_{corner}", True, f"{path}, {len(pins)} pins")

        # CLOCKS
        clocks = [name for name in ("clk_core", "rx_clk0", "rx_clk1")
                  if name in pins and pins[name]["attributes"].get("clock") == "true"]
        item(f"clocks_{corner}", len(clocks) == 3, f"clock pins: {' '.join(clocks)}")

        # LANE CHECKS
        for lane, lane_pins in LANE_PINS.items():
            for pin_name in lane_pins:
                found = arcs(pins[pin_name]) if pin_name in pins else {}
                for edge, suffix in (("rise", "rising"), ("fall", "falling")):
                    name = f"{pin_name}_{edge}_{corner}"
                    setup = found.get((f"rx_clk{lane}", f"setup_{suffix}"), [])
                    hold = found.get((f"rx_clk{lane}", f"hold_{suffix}"), [])
                    if len(setup) != 2 or len(hold) != 2:
                        item(name, False, f"setup_{suffix} {len(setup)} and hold_{suffix} {len(hold)} values "
                             f"against rx_clk{lane}, 2 each expected")
                        continue
                    if corner not in TABLE_CORNERS:
                        item(name, True, f"setup {max(setup):.1f}, hold {max(hold):.1f} ps (no table at {corner})")
                        continue
                    row = table.get((pin_name, edge, corner))
                    if row is None:
                        item(name, False, "no row in the lane table")
                        continue
                    setup_expected, hold_expected = expected(row)
                    ok = abs(max(setup) - setup_expected) <= TOLERANCE and abs(max(hold) - hold_expected) <= TOLERANCE
                    item(name, ok, f"setup {max(setup):.1f} (table {setup_expected:.1f}), hold {max(hold):.1f} "
                         f"(table {hold_expected:.1f}) ps")

        # STREAM PORTS
        missing = []
        for pin_name in STREAM_INPUTS:
            found = arcs(pins[pin_name]) if pin_name in pins else {}
            for check in ("setup_rising", "hold_rising"):
                if ("clk_core", check) not in found:
                    missing.append(f"{pin_name} {check}")
        for pin_name in STREAM_OUTPUTS:
            found = arcs(pins[pin_name]) if pin_name in pins else {}
            if ("clk_core", "rising_edge") not in found:
                missing.append(f"{pin_name} rising_edge")
        item(f"streams_{corner}", not missing, f"{len(STREAM_INPUTS)} inputs and {len(STREAM_OUTPUTS)} outputs "
             f"against clk_core; missing: {len(missing)} {' '.join(missing[:3])}")
    finish()


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        item("crash", False, f"{type(error).__name__}: {error}")
        finish()
