#!/usr/bin/env python3
# ============================================================================
# check_views.py        Hand-off views checked against each other
# ============================================================================
#
# Run as: check_views.py --views build/handoff --power signoff/djd_decoder.toml
#         --driver slow=INVBUF_SS.lib --driver fast=INVBUF_FF.lib [--top-lef X.lef]
#
# Port budgets. A hand-off SDC gives each port delay D from the clock edge at
# the port, with the mean clock arrival L at the registers of its corner
# already in it (D = 300 + L for a south input at clk, D = 340 - L for a
# south output, 1000 + L and 1000 - L on the register bus at hclk). The
# model's setup and clock-to-output arcs count from the same edge, and hold
# no derate of their own. A timer that reads the model with these
# constraints derates its clock-to-output arcs by their late derate k
# (1.05), and not its setup checks. With the period T and the setup
# uncertainty U of the port's clock, a port keeps its budget when
#
#     setup + D   <= T - U    for an input,  i.e. setup + L   <= T - U - 300
#     k * c2q + D <= T - U    for an output, i.e. k * c2q - L <= T - U - 340
#
# which at clk is 418.7 ps and 378.7 ps, and at hclk 978 ps for both. The
# arcs are read at the transitions that the constraints give: the driving
# cell's output transition into the port's own capacitance for the data and
# the clock, and the port's set_load for an output. The late arc is taken
# where the model holds an early one beside it (sdf_cond).

import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path

TOP = "djd_decoder"
TILE = "djd_tile"
CORNERS = ("slow", "fast")


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def stream(prefix, width, controls):
    return bus(f"{prefix}_tdata", width) + [f"{prefix}_{name}" for name in controls]


# South edge from west to east and west edge from north to south, as the
# integration notes give them.
SOUTH = (stream("tpl_axis", 128, ("tvalid", "tlast", "tready"))
         + stream("cpl_axis", 128, ("tvalid", "tlast", "tready"))
         + stream("base_axis", 32, ("tvalid", "tlast", "tuser", "tready")))
WEST = (["ahb_hsel"] + bus("ahb_haddr", 12) + bus("ahb_htrans", 2) + ["ahb_hwrite"]
        + bus("ahb_hsize", 3) + bus("ahb_hburst", 3) + bus("ahb_hprot", 4)
        + bus("ahb_hwdata", 32) + ["ahb_hready"] + bus("ahb_hrdata", 32)
        + ["ahb_hreadyout", "ahb_hresp"]
        + ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"]
        + [f"scan_out[{bit}]" for bit in range(51, -1, -1)]
        + [f"scan_in[{bit}]" for bit in range(51, -1, -1)])
BUDGET_PORTS = [name for name in SOUTH + WEST if name.startswith(("tpl_", "cpl_", "base_", "ahb_"))]
BUDGET_PORTS.append("hresetn")
LAYERS = [f"M{index}" for index in range(1, 10)]

failures = []


def fail(message):
    failures.append(message)
    print(f"views check: {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 2 and pin is not None and section == "pin":
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
    if "size" not in macro:
        raise ValueError(f"{path}: no SIZE")
    return macro


def read_netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text[start.start():], re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    return ports


TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,\n]')


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKENS.findall(text)
    position = 0

    # A simple attribute ends at its semicolon or, where the kit leaves
    # that out, at the end of its line. Line ends mean nothing elsewhere.
    def skip_lines():
        nonlocal position
        while tokens[position] == "\n":
            position += 1

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        skip_lines()
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                value = []
                position += 2
                while tokens[position] not in (";", "\n"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                node["attrs"][name] = " ".join(value)
                position += 1
                skip_lines()
                continue
            if tokens[position + 1] != "(":
                raise ValueError(f"{path}: unexpected {name}")
            position += 2
            arguments = []
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            skip_lines()
            if tokens[position] == "{":
                position += 1
                node["groups"].append(group(name, arguments))
            else:
                node["complex"][name] = arguments
                if tokens[position] == ";":
                    position += 1
            skip_lines()
        position += 1
        return node

    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def liberty_cell(library, name=None):
    for node in library["groups"]:
        if node["kind"] == "cell" and (name is None or node["args"][0] == name):
            return node
    raise ValueError(f"no cell {name or ''} in the library")


def liberty_pins(cell):
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for inner in node["groups"]:
                if inner["kind"] == "pin":
                    pins[inner["args"][0]] = inner
    return pins


def segment(index, point):
    if len(index) == 1:
        return 0, 0.0
    at = 0
    while at < len(index) - 2 and point > index[at + 1]:
        at += 1
    return at, (point - index[at]) / (index[at + 1] - index[at])


# Linear between the table's points and beyond its ends, as the timer reads it
def lookup(library, table, inputs):
    rows = numbers(table["complex"]["values"])
    template = next((node for node in library["groups"]
                     if node["kind"] == "lu_table_template" and node["args"][0] == table["args"][0]), None)
    if template is None:
        return rows[0][0]
    axes = []
    for axis in (1, 2):
        variable = template["attrs"].get(f"variable_{axis}")
        if variable is not None:
            index = table["complex"].get(f"index_{axis}") or template["complex"][f"index_{axis}"]
            axes.append(([float(item) for item in ",".join(index).split(",")], inputs[variable]))
    if len(axes) == 1:
        line = rows[0]
        at, share = segment(axes[0][0], axes[0][1])
        return line[at] + share * (line[at + 1] - line[at]) if len(line) > 1 else line[0]
    row, share_row = segment(*axes[0])
    column, share_column = segment(*axes[1])

    def along(at):
        return rows[at][column] + share_column * (rows[at][column + 1] - rows[at][column])

    return along(row) + share_row * (along(row + 1) - along(row))


def read_sdc(path):
    clocks, ports = {}, {"derate": 1.0}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_timing_derate -late (\S+)$", line)
        if match:
            ports["derate"] = float(match[1])
        match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(.+)\}\]", line)
        if match:
            clocks.setdefault(match[1], {})["period"] = float(match[2])
            clocks[match[1]]["port"] = match[3]
        match = re.match(r"set_clock_uncertainty -setup (\S+) (\S+)$", line)
        if match:
            clocks.setdefault(match[2], {})["setup"] = float(match[1])
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(.+)\}\] -max .*"
                         r"\[get_ports \{(.+)\}\]$", line)
        if match:
            ports.setdefault(match[4], {})[match[1]] = (float(match[2]), match[3])
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$", line)
        if match:
            ports.setdefault(match[2], {})["load"] = float(match[1])
        match = re.match(r"set_driving_cell -lib_cell (\S+) -pin \{(\S+)\}.* \[get_ports \{(.+)\}\]$", line)
        if match:
            ports.setdefault(match[3], {})["driver"] = (match[1], match[2])
    return clocks, ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_pins(level, lef, ports, libraries):
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for name in sorted(set(signal) - set(ports)):
        fail(f"{level}: LEF pin {name} is no port of the netlist")
    for name in sorted(set(ports) - set(signal)):
        fail(f"{level}: netlist port {name} has no LEF pin")
    for name in sorted(set(signal) & set(ports)):
        if signal[name]["direction"] != direction[ports[name]]:
            fail(f"{level}: {name} is {signal[name]['direction']} in the LEF and {ports[name]} in the netlist")
    for corner, library in libraries.items():
        pins = liberty_pins(liberty_cell(library))
        for name in sorted(set(ports) - set(pins)):
            fail(f"{level}: netlist port {name} has no pin in the {corner} Liberty")
        for name in sorted(set(pins) - set(ports)):
            fail(f"{level}: {corner} Liberty pin {name} is no port of the netlist")
        for name in sorted(set(pins) & set(ports)):
            if pins[name]["attrs"].get("direction") != ports[name]:
                fail(f"{level}: {name} is {pins[name]['attrs'].get('direction')} in the {corner} Liberty")
    print(f"views check: {level}: {len(signal)} LEF pins, {len(ports)} netlist ports, "
          f"{', '.join(f'{len(liberty_pins(liberty_cell(library)))} {corner} Liberty pins' for corner, library in libraries.items())}")


def check_edges(lef):
    width, height = lef["size"]
    south, west, elsewhere = [], [], []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        if y1 == 0.0:
            south.append(((x1 + x2) / 2, name, layer))
        elif x1 == 0.0:
            west.append((-(y1 + y2) / 2, name, layer))
        else:
            elsewhere.append(name)
    for name in elsewhere:
        fail(f"top: pin {name} is on neither the south nor the west edge")
    for edge, found, expected, layer in (("south", south, SOUTH, "M5"), ("west", west, WEST, "M4")):
        order = [name for _, name, _ in sorted(found)]
        if order != expected:
            first = next((index for index, (a, b) in enumerate(zip(order, expected)) if a != b),
                         min(len(order), len(expected)))
            fail(f"top: {edge} edge order differs from the table at position {first + 1}: "
                 f"{order[first:first + 3]} where {expected[first:first + 3]} stand"
                 f" ({len(order)} pins, {len(expected)} in the table)")
        for _, name, pin_layer in found:
            if pin_layer != layer:
                fail(f"top: {edge} pin {name} is on {pin_layer}, not {layer}")
    print(f"views check: top: south edge {len(south)} pins, west edge {len(west)} pins")


def check_abstract(lef, feed_path):
    width, height = lef["size"]
    for layer in LAYERS:
        if not any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                   for rect in lef["obs"].get(layer, [])):
            fail(f"top: the abstract does not block {layer} over the die")
    sources = tomllib.loads(Path(feed_path).read_text())["power"]["sources"]
    for net, points in sources.items():
        pin = lef["pins"].get(net)
        if pin is None:
            fail(f"top: no supply pin {net}")
            continue
        shapes = [rect for layer, rect in pin["shapes"] if layer == "M9"]
        if len(shapes) != len(pin["shapes"]):
            fail(f"top: {net} has pin shapes off M9")
        fed = set()
        for layer, x, y in points:
            inside = [index for index, (x1, y1, x2, y2) in enumerate(shapes)
                      if layer == "M9" and x1 <= x <= x2 and y1 <= y <= y2]
            if not inside:
                fail(f"top: feed point {net} {x} {y} lies in no {net} pin")
            fed.update(inside)
        if len(fed) != len(shapes):
            fail(f"top: {len(shapes) - len(fed)} {net} pin shapes hold no feed point")
        print(f"views check: top: {net} {len(shapes)} M9 pin shapes, {len(points)} feed points")


def check_budgets(corner, library, driver_library, sdc_path, unread):
    clocks, ports = read_sdc(sdc_path)
    pins = liberty_pins(liberty_cell(library))
    clock_of_port = {clock["port"]: name for name, clock in clocks.items()}
    worst = {}

    def transition(port, edge):
        cell_name, pin_name = ports[port]["driver"]
        cell = liberty_cell(driver_library, cell_name)
        output = liberty_pins(cell)[pin_name]
        timing = next(node for node in output["groups"] if node["kind"] == "timing")
        table = next(node for node in timing["groups"] if node["kind"] == f"{edge}_transition")
        load = float(pins[port]["attrs"]["capacitance"])
        return lookup(driver_library, table, {"input_net_transition": 0.0,
                                              "total_output_net_capacitance": load})

    for port in BUDGET_PORTS:
        entry = ports.get(port, {})
        kind = "input" if "input" in entry else "output" if "output" in entry else None
        if kind is None:
            fail(f"{corner}: {port} has no port delay in {Path(sdc_path).name}")
            continue
        delay, clock = entry[kind]
        period, uncertainty = clocks[clock]["period"], clocks[clock]["setup"]
        clock_port = clocks[clock]["port"]
        wanted = "setup_rising" if kind == "input" else "rising_edge"
        arcs = [node for node in pins[port]["groups"] if node["kind"] == "timing"
                and node["attrs"].get("timing_type") == wanted
                and node["attrs"].get("related_pin") == clock_port and "sdf_cond" not in node["attrs"]]
        if not arcs:
            if kind == "input" and (port.split("[")[0] in unread or port in unread):
                continue
            fail(f"{corner}: {port} has no {wanted} arc from {clock_port}")
            continue
        clock_slew = transition(clock_port, "rise")
        values = []
        for arc in arcs:
            for table in arc["groups"]:
                edge = "rise" if table["kind"].startswith(("rise", "cell_rise")) else "fall"
                if kind == "input" and table["kind"] in ("rise_constraint", "fall_constraint"):
                    values.append(lookup(library, table, {"related_pin_transition": clock_slew,
                                                          "constrained_pin_transition": transition(port, edge)}))
                elif kind == "output" and table["kind"] in ("cell_rise", "cell_fall"):
                    values.append(lookup(library, table, {"input_net_transition": clock_slew,
                                                          "total_output_net_capacitance": entry["load"]}))
        arc = max(values) * (ports["derate"] if kind == "output" else 1.0)
        margin = period - uncertainty - delay - arc
        group = (kind, clock)
        if group not in worst or margin < worst[group][0]:
            worst[group] = (margin, port, arc, delay)
        if margin < 0:
            fail(f"{corner}: {port} {'setup' if kind == 'input' else 'clock to output'} {arc:.1f} ps "
                 f"with a port delay of {delay:.1f} ps misses {period:.1f} - {uncertainty:.1f} ps by {-margin:.1f} ps")
    for (kind, clock), (margin, port, arc, delay) in sorted(worst.items()):
        print(f"views check: {corner}: {kind}s at {clock}: least margin {margin:.1f} ps at {port} "
              f"({'setup' if kind == 'input' else 'clock to output'} {arc:.1f}, port delay {delay:.1f})")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--power", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--driver", action="append", default=[], help="CORNER=LIBERTY with the driving cell")
    parser.add_argument("--top-lef", help="the top's abstract, in place of the hand-off one")
    options = parser.parse_args()

    views = Path(options.views)
    drivers = dict(item.split("=", 1) for item in options.driver)
    try:
        top_lef = read_lef(options.top_lef or views / TOP / f"{TOP}.lef")
        tile_lef = read_lef(views / TILE / f"{TILE}.lef")
        top_ports = read_netlist_ports(views / TOP / f"{TOP}.v", TOP)
        tile_ports = read_netlist_ports(views / TILE / f"{TILE}.v", TILE)
        top_libs = {corner: read_liberty(views / TOP / f"{TOP}_{corner}.lib") for corner in CORNERS}
        tile_libs = {corner: read_liberty(views / TILE / f"{TILE}_{corner}.lib") for corner in CORNERS}
        driver_libs = {corner: read_liberty(drivers[corner]) for corner in CORNERS}
        configuration = tomllib.loads(Path(options.power).read_text())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"views check: cannot read the views: {error}")
        print("VIEWS CHECK FAIL")
        return 1

    unread = {name for entry in configuration.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry["names"]}

    check_pins("top", top_lef, top_ports, top_libs)
    check_pins("tile", tile_lef, tile_ports, tile_libs)
    check_edges(top_lef)
    check_abstract(top_lef, options.power)
    for corner in CORNERS:
        check_budgets(corner, top_libs[corner], driver_libs[corner],
                      views / TOP / f"{TOP}_func_{corner}.sdc", unread)

    if failures:
        print(f"VIEWS CHECK FAIL ({len(failures)} faults)")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
