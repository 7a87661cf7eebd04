#!/usr/bin/env python3
#==============================================================================
# check_floorplan.py : floorplan and scan targets on a placed DEF
#==============================================================================
"""Holds a floorplan DEF, a placed DEF and the flow settings to the floorplan
and scan targets: outline, utilization, memory row, keep-outs, pin sides,
scan chains and routing layers. Exits 1 on any miss."""

import argparse
import gzip
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
]

# Targets
UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.03
ASPECT = 2.0
CHANNEL_TOLERANCE = 0.5
CLOCK_CENTRE_TOLERANCE = 10.0
TAP_REACH = 30.0
ROW_HEIGHT = 0.27
TOP_SIGNAL_LAYER = 7
WEST_PORTS = ("s_axis_", "scan_in[", "scan_en")
EAST_PORTS = ("m_axis_", "scan_out[")
NORTH_PORTS = ("s_axil_", "irq", "clk", "rst_n", "lite_clk", "lite_rst_n")
SCAN_CHAINS = {"clk": 15, "lite_clk": 1}


#------------------------------------------------------------------------------
# Readers
#------------------------------------------------------------------------------
def read_settings(paths):
    """Plain 'set name value' lines of the flow's Tcl settings."""
    values = {}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def read_lef(paths):
    """Size, class and pin directions of every master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not pin:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[unescape(name)] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                          "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[unescape(match.group(1))] = {"master": match.group(2), "x": None, "y": None,
                                                        "orient": None}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        pin = {"net": unescape(match.group(2)), "layer": None, "x": None, "y": None}
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if layer:
            pin["layer"] = layer.group(1)
        if place:
            pin["x"] = int(place.group(2)) / units
            pin["y"] = int(place.group(3)) / units
        pins[unescape(match.group(1))] = pin

    nets = {}
    wire_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                       if not re.match(r"-?\d+$", inst)]
        nets[unescape(match.group(1))] = connections
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wire_layers": wire_layers}


#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(report, design, settings):
    margin = float(settings["core_margin"][0])
    width = float(settings["core_width"][0])
    height = float(settings["core_height"][0])
    die = design["die"]
    report.check(abs(width / height - ASPECT) < 0.01 * ASPECT,
                 f"core {width:.2f} x {height:.2f} um is twice as wide as tall ({width / height:.3f})")
    expected = [0.0, 0.0, width + 2 * margin, height + 2 * margin]
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, expected)),
                 f"die {die[2]:.2f} x {die[3]:.2f} um matches the settings")
    report.check(height < 172.0, f"core height {height:.2f} um is under 172 um, so the memories fit in one row")
    return (margin, margin, margin + width, margin + height)


def check_utilization(report, design, masters, core, stage):
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{stage} utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, memories "
                 f"{macro_area:.0f} um2, core {core_area:.0f} um2), target {100 * UTILIZATION:.0f}%")


def buffer_index(name):
    match = re.search(r"g_macro\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def check_memories(report, design, masters, core, settings):
    components = design["components"]
    memories = {name: component for name, component in components.items()
                if masters[component["master"]]["class"].startswith("BLOCK")}
    report.check(len(memories) == 15, f"{len(memories)} memories placed, 15 expected")

    buffers = sorted((component["x"], buffer_index(name), name) for name, component in memories.items()
                     if component["master"] == "fakeram_256x128" and "u_sample_buffer" in name)
    order = [index for _, index, _ in buffers]
    expected = [index for slice_index in range(6) for index in (slice_index, slice_index + 6)]
    report.check(order == expected, f"sample buffer west to east {order}, banks interleaved")

    orientations = [memories[name]["orient"] for _, _, name in buffers]
    report.check(orientations == ["FN", "N"] * 6,
                 "bank A memories mirrored (MY) and bank B upright, so each pair faces its channel")
    report.check(all(abs(memories[name]["y"] - core[1]) < 0.01 for _, _, name in buffers),
                 "sample buffer row stands on the south edge of the core")

    channel = float(settings["macro_channel"][0])
    boxes = [box(memories[name], masters) for _, _, name in buffers]
    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
    facing = gaps[0::2]
    backs = gaps[1::2]
    report.check(all(abs(gap - channel) < CHANNEL_TOLERANCE for gap in facing),
                 f"pin channels {sorted(set(round(gap, 3) for gap in facing))} um, target {channel} um")
    report.check(all(abs(gap) < 0.01 for gap in backs), "pairs abut back to back")

    def single(master, part):
        found = [name for name, component in memories.items()
                 if component["master"] == master and part in name]
        return found[0] if len(found) == 1 else None

    results = single("fakeram_256x128", "u_results")
    finger = single("fakeram_256x64", "u_finger_table")
    iir = single("fakeram7_128x64", "u_iir_state")
    report.check(None not in (results, finger, iir), "results, finger table and IIR state memories found")
    if None in (results, finger, iir):
        return boxes
    results_box = box(memories[results], masters)
    finger_box = box(memories[finger], masters)
    iir_box = box(memories[iir], masters)
    report.check(abs(results_box[2] - core[2]) < 0.01 and abs(results_box[1] - core[1]) < 0.01
                 and memories[results]["orient"] == "N",
                 "results memory in the south-east corner, pins facing west")
    stack_gap = float(settings.get("memory_stack_gap", ["0"])[0])
    report.check(abs(finger_box[0] - iir_box[0]) < 0.01 and abs(iir_box[1] - finger_box[3] - stack_gap) < 0.01
                 and memories[finger]["orient"] == "FN" and memories[iir]["orient"] == "FN",
                 "finger table and IIR state stacked in one column, pins facing east")
    report.check(abs(results_box[0] - finger_box[2] - channel) < CHANNEL_TOLERANCE,
                 "column and results memory share one pin channel")
    report.check(boxes[-1][2] <= finger_box[0], "column stands east of the sample buffer")
    return boxes + [results_box, finger_box, iir_box]


def check_keep_outs(report, design, masters, memory_boxes, settings, stage):
    halo_x = float(settings["macro_halo_x"][0])
    halo_y = float(settings["macro_halo_y"][0])
    keep_outs = [(left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)
                 for left, bottom, right, top in memory_boxes]
    offenders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cell = box(component, masters)
        if any(overlaps(cell, keep_out) for keep_out in keep_outs):
            offenders.append(name)
    report.check(not offenders, f"{stage}: no cell inside a memory keep-out"
                 + (f" ({len(offenders)}, e.g. {offenders[0]})" if offenders else ""))


def check_taps(report, design, masters, stage):
    """Each cell within reach of a tap along both of its wells; a well is
    shared with the row above or below."""
    taps = {}
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL") and component["x"] is not None:
            left, bottom, right, _ = box(component, masters)
            taps.setdefault(round(bottom / ROW_HEIGHT), []).append((left + right) / 2)
    worst = 0.0
    worst_cell = None
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        left, bottom, right, _ = box(component, masters)
        row = round(bottom / ROW_HEIGHT)
        centre = (left + right) / 2
        for neighbour in (row - 1, row + 1):
            near = [abs(x - centre) for x in taps.get(row, []) + taps.get(neighbour, [])]
            distance = min(near) if near else float("inf")
            if distance > worst:
                worst, worst_cell = distance, name
    report.check(worst <= TAP_REACH, f"{stage}: every cell within {TAP_REACH:.0f} um of a tap along both wells "
                 f"(farthest {worst:.1f} um, {worst_cell})")


def port_side(pin, die):
    if pin["x"] is None:
        return None
    if abs(pin["x"] - die[0]) < 0.5:
        return "west"
    if abs(pin["x"] - die[2]) < 0.5:
        return "east"
    if abs(pin["y"] - die[3]) < 0.5:
        return "north"
    if abs(pin["y"] - die[1]) < 0.5:
        return "south"
    return "inside"


def check_pins(report, design, memory_boxes):
    die = design["die"]
    macro_top = max(top for _, _, _, top in memory_boxes)
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = port_side(pin, die)
        if name.startswith(WEST_PORTS):
            wanted = "west"
        elif name.startswith(EAST_PORTS):
            wanted = "east"
        elif name.startswith(NORTH_PORTS):
            wanted = "north"
        else:
            wanted = "unknown"
        if side != wanted:
            misplaced.append(f"{name} on {side}, not {wanted}")
        elif side in ("west", "east") and pin["y"] < macro_top:
            misplaced.append(f"{name} beside the memories")
    report.check(not misplaced, "pins on their edges (samples west, results east, control north)"
                 + (f": {len(misplaced)} misplaced, e.g. {misplaced[0]}" if misplaced else ""))
    clock = design["pins"].get("clk")
    centre = (die[0] + die[2]) / 2
    report.check(clock is not None and clock["x"] is not None and abs(clock["x"] - centre) < CLOCK_CENTRE_TOLERANCE
                 and port_side(clock, die) == "north", "clk at the north centre")


def clock_port(net, drivers, design, masters, cache):
    """Port that clocks a net, through gates, buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in cache:
            return cache[net]
        connections = design["nets"].get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            cache[net] = ports[0]
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        component = design["components"][driver]
        master = masters[component["master"]]
        if component["master"].startswith("ICG"):
            inputs = ["CLK"]
        else:
            inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
        if len(inputs) != 1:
            return None
        net = design["pin_nets"].get((driver, inputs[0]))
        if net is None:
            return None
    return None


def check_scan(report, design, masters):
    pin_nets = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            # Ports, and the supply connections of every cell in a routed DEF
            if inst in ("PIN", "*"):
                continue
            pin_nets[(inst, pin)] = net
            master = masters[design["components"][inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = inst
    design["pin_nets"] = pin_nets

    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in design["components"].items()
             if re.match(r"(DFF|DHL|DLL)", component["master"])]
    report.check(not plain, f"every flop is a scan flop ({len(flops)} scan flops"
                 + (f", {len(plain)} plain, e.g. {plain[0]})" if plain else ")"))

    def follow(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "*":
                    continue
                if inst == "PIN":
                    reached.append(("PIN", pin))
                elif pin == "SI" and inst in flops:
                    reached.append((inst, pin))
                elif re.match(r"(BUF|INV|HB|CKINV)", design["components"][inst]["master"]):
                    master = masters[design["components"][inst]["master"]]
                    outputs = [name for name, direction in master["pins"].items() if direction == "OUTPUT"]
                    if master["pins"].get(pin) == "INPUT" and len(outputs) == 1:
                        pending.append(pin_nets.get((inst, outputs[0])))
        return reached

    cache = {}
    stitched = set()
    chains = []
    problems = []
    for index in range(sum(SCAN_CHAINS.values())):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        while True:
            reached = follow(net)
            following = [inst for inst, pin in reached if pin == "SI"]
            if len(following) != 1:
                if len(following) > 1:
                    problems.append(f"chain {index} forks at {net}")
                break
            flop = following[0]
            if flop in stitched:
                problems.append(f"chain {index} loops at {flop}")
                break
            stitched.add(flop)
            chain.append(flop)
            net = pin_nets.get((flop, "QN"))
        if not chain or ("PIN", f"scan_out[{index}]") not in reached:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        clocks = {clock_port(pin_nets.get((flop, "CLK")), drivers, design, masters, cache) for flop in chain}
        chains.append((index, len(chain), clocks))

    report.check(not problems, f"{len(chains)} chains from scan_in[k] to scan_out[k]"
                 + (f": {problems[0]}" if problems else ""))
    report.check(stitched == flops, f"every scan flop is on a chain ({len(stitched)} of {len(flops)})")
    wanted = ["clk"] * SCAN_CHAINS["clk"] + ["lite_clk"] * SCAN_CHAINS["lite_clk"]
    domains = [sorted(clocks) for _, _, clocks in chains]
    report.check(domains == [[clock] for clock in wanted],
                 "chains 0 to 14 on clk and chain 15 on lite_clk, none crossing a clock")
    lengths = [length for index, length, _ in chains if index < SCAN_CHAINS["clk"]]
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1,
                     f"clk chains balanced ({min(lengths)} to {max(lengths)} flops)")


def check_layers(report, design, settings):
    highest = 0
    for key in ("signal_layers", "clock_layers"):
        if key in settings:
            highest = max(highest, int(settings[key][0].split("-")[-1].lstrip("M")))
    report.check(0 < highest <= TOP_SIGNAL_LAYER, f"routing layers of the settings end at M{highest}")
    pin_layers = {pin["layer"] for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    above = [layer for layer in pin_layers | design["wire_layers"] if layer and int(layer[1:]) > TOP_SIGNAL_LAYER]
    report.check(not above, f"signal pins and wires on {sorted(pin_layers | design['wire_layers'])}")


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl", "flow/setup.tcl"])
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef([PLATFORM / "lef" / name for name in LEF_FILES])
    report = Report()

    floorplan = read_def(arguments.floorplan)
    core = check_outline(report, floorplan, settings)
    check_utilization(report, floorplan, masters, core, "floorplan")

    placed = read_def(arguments.placed)
    memory_boxes = check_memories(report, placed, masters, core, settings)
    check_keep_outs(report, placed, masters, memory_boxes, settings, "placement")
    check_taps(report, placed, masters, "placement")
    check_pins(report, placed, memory_boxes)
    check_scan(report, placed, masters)
    check_layers(report, placed, settings)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
