#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_budget.py - clock tree insertion budget from the kit's tables
# ----------------------------------------------------------------------------

import gzip
import math
import os
import re
import sys
from pathlib import Path

FLOW_HOME   = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
RC_FILE     = FLOW_HOME / "platforms/asap7/setRC.tcl"
LIBRARIES   = ["asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
               "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
DERATE      = 1.05
PORT_SLEW   = 5.0
TABLE_SLEW  = 20.0
# Layers on which the clock rule doubles the width (resistance halved). None since the rule keeps
# the kit's width, because the rule deck forbids M6 and M7 wires at an even multiple of the
# minimum width (M6.W.3, M7.W.3); the rule doubles the spacing of M6 and M7 alone.
NDR_LAYERS  = set()

TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)[ \t]*:[ \t]*([^;\n{}]*);?'
                   r'|(\w+)\s*\(([^)]*)\)\s*;|(\}))')


def fail(message):
    sys.exit(f"clock_budget: {message}")


def read(path):
    try:
        with (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Liberty reading
def parse(path):
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S).replace("\\\n", " ")
    stack = [{"kind": "file", "name": "", "attributes": {}, "groups": []}]
    position = 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path.name}: cannot parse near '{text[position:position + 60].strip()}'")
        kind, name, simple, value, complex_name, arguments, _ = match.groups()
        if kind:
            stack[-1]["groups"].append({"kind": kind, "name": name.strip().strip('"'), "attributes": {}, "groups": []})
            stack.append(stack[-1]["groups"][-1])
        elif simple or complex_name:
            stack[-1]["attributes"][simple or complex_name] = (value or arguments).replace('"', "").strip()
        elif len(stack) == 1:
            fail(f"{path.name}: unbalanced braces")
        else:
            stack.pop()
        position = match.end()
    if len(stack) != 1 or not stack[0]["groups"]:
        fail(f"{path.name}: truncated or empty")
    return stack[0]["groups"][0]


def groups(parent, kind, name=None):
    return [g for g in parent["groups"] if g["kind"] == kind and name in (None, g["name"])]


# Library cells
cells = {}
for file_name in LIBRARIES:
    library = parse(LIBRARY_DIR / file_name)
    units = (library["attributes"].get("time_unit"), library["attributes"].get("capacitive_load_unit"))
    if units != ("1ps", "1,ff"):
        fail(f"{file_name}: units {units}, expected ps and fF")
    templates = {g["name"]: g["attributes"].get("variable_1") for g in groups(library, "lu_table_template")}
    for cell in groups(library, "cell"):
        cells[cell["name"]] = dict(cell, templates=templates)


def pin_cap(cell_name):
    pin_name = "CLK" if cell_name.startswith(("ICG", "SDF")) else "A"
    pins = groups(cells.get(cell_name) or fail(f"no cell {cell_name}"), "pin", pin_name)
    value = float(pins[0]["attributes"].get("capacitance", 0)) if pins else 0
    if value <= 0:
        fail(f"{cell_name}/{pin_name}: no pin capacitance")
    return value


def table(cell_name, kind):
    input_pin, output_pin = ("CLK", "GCLK") if cell_name.startswith("ICG") else ("A", "Y")
    cell = cells.get(cell_name) or fail(f"no cell {cell_name}")
    what = f"{cell_name} {input_pin}->{output_pin} {kind}"
    found = [g for pin in groups(cell, "pin", output_pin) for timing in groups(pin, "timing")
             if timing["attributes"].get("related_pin") == input_pin for g in groups(timing, kind)]
    if not found:
        fail(f"no table {what}")
    if cell["templates"].get(found[0]["name"]) != "input_net_transition":
        fail(f"{what}: template {found[0]['name']} is not indexed by slew first")
    try:
        slews, loads, values = ([float(x) for x in found[0]["attributes"].get(key, "").split(",") if x.strip()]
                                for key in ("index_1", "index_2", "values"))
    except ValueError:
        fail(f"{what}: unparsable numbers")
    if len(slews) < 2 or len(loads) < 2 or len(values) != len(slews) * len(loads):
        fail(f"{what}: table shape does not match its indices")
    return slews, loads, [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]


def bracket(index, x):
    i = max(0, min(len(index) - 2, sum(1 for point in index if point <= x) - 1))
    return i, (x - index[i]) / (index[i + 1] - index[i])


# Bilinear lookup, extrapolated past the edges
def lookup(cell_name, kind, slew, load):
    slews, loads, rows = table(cell_name, kind)
    (i, u), (j, v) = bracket(slews, slew), bracket(loads, load)
    value = ((1 - u) * (1 - v) * rows[i][j] + (1 - u) * v * rows[i][j + 1]
             + u * (1 - v) * rows[i + 1][j] + u * v * rows[i + 1][j + 1])
    if value <= 0:
        fail(f"{cell_name} {kind} at {slew:.1f} ps and {load:.1f} fF comes to {value:.2f}")
    return value


def arc(cell_name, slew, load):
    return lookup(cell_name, "cell_rise", slew, load), lookup(cell_name, "rise_transition", slew, load)


# Wire RC
layer_rc = {m[0]: (float(m[1]), float(m[2])) for m in re.findall(
    r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", read(RC_FILE))}
print(f"wire RC from {RC_FILE} (kohm/um, fF/um)")
for layer in ("M2", "M3", "M6", "M7"):
    resistance, capacitance = layer_rc.get(layer, (0, 0))
    if resistance <= 0 or capacitance <= 0:
        fail(f"{RC_FILE}: no usable set_layer_rc line for {layer}")
    note = "  clock rule doubles the width, resistance halved, capacitance kept" if layer in NDR_LAYERS else ""
    print(f"  {layer}    r {resistance:.5f}  c {capacitance:.5f}{note}")
    if layer in NDR_LAYERS:
        layer_rc[layer] = (resistance / 2, capacitance)
layer_rc["M2M3"] = tuple((a + b) / 2 for a, b in zip(layer_rc["M2"], layer_rc["M3"]))
print("  M2M3  r {:.5f}  c {:.5f}  local wire, mean of M2 and M3".format(*layer_rc["M2M3"]))

# Trunk buffers
print(f"\ntrunk buffers, rise at {TABLE_SLEW:.0f} ps input slew (ps)")
print(f"  {'cell':20} {'A fF':>5} {'next':>4} {'wire':>10} {'load fF':>7} {'delay':>6} {'slew':>6}")
for name in ("BUFx12_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L"):
    for count in (1, 2, 4):
        for layer, length in (("M7", 80), ("M6", 110)):
            load = count * pin_cap(name) + layer_rc[layer][1] * length
            delay, slew = arc(name, TABLE_SLEW, load)
            print(f"  {name:20} {pin_cap(name):5.2f} {count:4d} {length:4d} um {layer} {load:7.1f}"
                  f" {delay:6.1f} {slew:6.1f}")

# Clock gates
print(f"\nclock gates, CLK to GCLK rise at {TABLE_SLEW:.0f} ps input slew (ps)")
for name in ["ICGx1_ASAP7_75t_R"] + [f"ICGx{size}_ASAP7_75t_L" for size in ("4DC", "8DC", "5p33DC", "6p67DC")]:
    delays = "".join(f"  {load:2d} fF {arc(name, TABLE_SLEW, load)[0]:5.1f}" for load in (10, 25, 40))
    print(f"  {name:22} CLK {pin_cap(name):5.2f} fF{delays}")

# Budget paths
# A stage is its cell, the cell it drives and how many, the layer, the branch to the next stage and the net's wire.
TRUNK, GATE_1, GATE_2 = "BUFx16f_ASAP7_75t_L", "ICGx8DC_ASAP7_75t_L", "ICGx4DC_ASAP7_75t_L"
LEAF, FLOP = "BUFx8_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L"
CORE_TRUNK = [("root", TRUNK, TRUNK, 1, "M7", 103, 103),
              ("trunk 1", TRUNK, TRUNK, 2, "M6", 64, 128),
              ("trunk 2", TRUNK, TRUNK, 2, "M7", 51, 102),
              ("trunk 3", TRUNK, GATE_1, 4, "M6", 50, 110)]
FABRIC_TRUNK = [("root", TRUNK, TRUNK, 1, "M6", 128, 128),
                ("trunk 1", TRUNK, TRUNK, 2, "M6", 88, 176),
                ("trunk 2", TRUNK, LEAF, 4, "M6", 20, 100)]
LEAF_STAGE = ("leaf", LEAF, FLOP, 20, "M2M3", 40, 40)
PATHS = {
    "core_clk two gates": CORE_TRUNK + [("gate 1", GATE_1, GATE_2, 4, "M2M3", 15, 40),
                                        ("gate 2", GATE_2, LEAF, 3, "M2M3", 15, 30), LEAF_STAGE],
    "core_clk ungated, one leaf": CORE_TRUNK + [LEAF_STAGE],
    "core_clk ungated, two leaves": CORE_TRUNK + [("leaf 1", LEAF, LEAF, 3, "M2M3", 20, 40), LEAF_STAGE],
    "fabric_clk east, full leaf": FABRIC_TRUNK + [LEAF_STAGE],
    "fabric_clk west, half leaf": FABRIC_TRUNK + [("leaf", LEAF, FLOP, 10, "M2M3", 40, 40)]}

print(f"\nbudget at SS, rise, {DERATE:.2f} late derate on cell and wire, port slew {PORT_SLEW:.0f} ps (ps)")
totals = {}
for path, stages in PATHS.items():
    print(f"  {path}")
    slew, total = PORT_SLEW, 0.0
    for label, cell, load_cell, count, layer, branch, net in stages:
        resistance, capacitance = layer_rc[layer]
        load = count * pin_cap(load_cell) + capacitance * net
        delay, slew = arc(cell, slew, load)
        # A leaf's flops hang along its wire, so their pins count as distributed, not lumped at the end.
        far_load = pin_cap(load_cell) * (0.5 * count if label == "leaf" else 1)
        wire = resistance * branch * (0.5 * capacitance * branch + far_load)
        # The wire's own 10-90 ramp, ln 9 times its Elmore delay, adds to the driver's slew in quadrature.
        slew = math.hypot(slew, math.log(9) * wire)
        stage = DERATE * (delay + wire)
        total += stage
        print(f"    {label:8} {cell:20} {count:2d} x {load_cell:20} {net:4d} um {layer:4} {load:5.1f} fF"
              f"  cell {delay:5.1f}  wire {wire:5.1f}  stage {stage:5.1f}  slew {slew:5.1f}")
    totals[path] = total
    print(f"    total {total:.1f}")

# Skew
print("\nskew, deepest minus shallowest (ps)")
for deepest, shallowest in (("core_clk two gates", "core_clk ungated, one leaf"),
                            ("core_clk two gates", "core_clk ungated, two leaves"),
                            ("fabric_clk east, full leaf", "fabric_clk west, half leaf")):
    print(f"  {deepest:26} {totals[deepest]:6.1f}  {shallowest:28} {totals[shallowest]:6.1f}"
          f"  skew {totals[deepest] - totals[shallowest]:5.1f}")
