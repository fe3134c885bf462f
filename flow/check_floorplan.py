#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets: python3 flow/check_floorplan.py bank build/bank"""

import glob
import os
import re
import sys

LIMITS = {
    "utilization_pct": (50.0, 75.0),
    "sram_orients": {"N", "FN"},
    "top_signal_layer": 5,
}


def fail(problems, text):
    problems.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        elif entry.strip().startswith("-"):
            design["components"][entry.split()[1].replace("\\", "")] = (entry.split()[2], "UNPLACED", 0, 0, "N")
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"USE\s+(\S+)", entry)
        if name and layer and place:
            design["pins"][name.group(1).replace("\\", "")] = (
                layer.group(1), int(place.group(2)), int(place.group(3)), use.group(1) if use else "SIGNAL")
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect and "PLACEMENT" in entry:
                design["blockages"].append(("SOFT" in entry or "PARTIAL" in entry, tuple(int(value) for value in rect.groups())))
    specials = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if specials:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", specials.group(1)))
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_of(design, sizes, name):
    master, status, x, y, orient = design["components"][name]
    width, height = sizes[master]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_bank(build, flow):
    problems = []
    def_path = os.path.join(build, "3_place.def")
    config_path = os.path.join(flow, "config", "pbm_bank.tcl")
    place_path = os.path.join(flow, "scripts", "place.tcl")
    for path in (def_path, config_path, place_path):
        if not os.path.isfile(path):
            return [f"missing input {path}"]
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(lef_dir, "*.lef")))
    design = read_def(def_path)
    settings = read_settings(config_path)
    dbu = design["dbu"]
    components = design["components"]
    figures = {}

    # placement and utilization
    unplaced = [name for name, item in components.items() if item[1] == "UNPLACED"]
    if unplaced:
        fail(problems, f"{len(unplaced)} unplaced instances, e.g. {unplaced[0]}")
    srams = sorted(name for name, item in components.items() if item[0].startswith("fakeram"))
    if len(srams) != 6:
        fail(problems, f"expected 6 SRAMs, found {len(srams)}")
    area = sum(sizes[item[0]][0] * sizes[item[0]][1] for item in components.values() if item[0] in sizes)
    die = design["die"]
    margin = float(settings["core_margin"])
    pin_margin = float(settings["pin_margin"])
    core_area = ((die[2] - die[0]) / dbu - 2 * margin) * ((die[3] - die[1]) / dbu - margin - pin_margin)
    figures["utilization_pct"] = 100.0 * area / core_area
    low, high = LIMITS["utilization_pct"]
    if not low <= figures["utilization_pct"] <= high:
        fail(problems, f"utilization {figures['utilization_pct']:.1f}% outside {low} to {high}%")

    # macros: upright, pins facing their channels, along the south edge
    boxes = {name: box_of(design, sizes, name) for name in srams}
    for name in srams:
        if components[name][4] not in LIMITS["sram_orients"]:
            fail(problems, f"{name} has orientation {components[name][4]}, not R0 or MY")
    data = sorted((boxes[name][0], name) for name in srams if components[name][0] == "fakeram_256x128")
    for (west_x, west), (east_x, east) in zip(data[0::2], data[1::2]):
        gap = (boxes[east][0] - boxes[west][2]) / dbu
        if components[west][4] != "FN" or components[east][4] != "N":
            fail(problems, f"{west} and {east} do not face each other")
        if abs(gap - float(settings["data_channel"])) > 0.1:
            fail(problems, f"channel between {west} and {east} is {gap:.2f} um")
    if srams and min(boxes[name][1] for name in srams) > die[1] + round((margin + 0.1) * dbu):
        fail(problems, "the SRAMs do not stand on the south edge of the core")

    # keep-outs: a hard blockage over every pin channel, and no cell in a channel or a halo
    halo = round(float(settings["macro_halo"]) * dbu)
    hard = [rect for is_soft, rect in design["blockages"] if not is_soft]
    channels = []
    for (west_x, west), (east_x, east) in zip(data[0::2], data[1::2]):
        channel = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
        channels.append(channel)
        if not any(rect[0] <= channel[0] and rect[2] >= channel[2] and rect[1] <= channel[1] + halo
                   and rect[3] >= channel[3] for rect in hard):
            fail(problems, f"no hard blockage over the channel between {west} and {east}")
    in_halo = 0
    in_channel = 0
    for name, item in components.items():
        if item[0] in sizes and not item[0].startswith("fakeram") and not item[0].startswith("TAPCELL"):
            cell = box_of(design, sizes, name)
            if any(overlaps(cell, channel) for channel in channels):
                in_channel += 1
            for sram in srams:
                outer = (boxes[sram][0] - halo, boxes[sram][1] - halo, boxes[sram][2] + halo, boxes[sram][3] + halo)
                if overlaps(cell, outer):
                    in_halo += 1
                    break
    figures["cells_in_channels"] = in_channel
    figures["cells_in_halos"] = in_halo
    if in_channel:
        fail(problems, f"{in_channel} cells inside the SRAM pin channels")
    if in_halo:
        fail(problems, f"{in_halo} cells inside SRAM halos")

    # pins: every signal pin on the north edge, on M5
    for name, (layer, x, y, use) in design["pins"].items():
        if use != "SIGNAL":
            continue
        if layer != "M5":
            fail(problems, f"pin {name} on {layer}, not M5")
        if abs(y - die[3]) > round(0.5 * dbu):
            fail(problems, f"pin {name} is not on the north edge")
    if len([pin for pin in design["pins"].values() if pin[3] == "SIGNAL"]) < 1000:
        fail(problems, "fewer signal pins than the bank's ports")

    # routing layers
    top_layer = LIMITS["top_signal_layer"]
    high_specials = [layer for layer in design["special_layers"] if int(layer[1:]) > top_layer]
    if high_specials:
        fail(problems, f"supply wires on {sorted(high_specials)}")
    place_text = open(place_path).read()
    match = re.search(r"set_routing_layers -signal M(\d)-M(\d)", place_text)
    if not match or int(match.group(2)) > top_layer:
        fail(problems, "the flow's signal routing reaches above M5")

    # scan chain: scan_in to the lockup latch to scan_out through every scan flop
    scan_flops = {name for name, item in components.items() if item[0].startswith("SDFH")}
    figures["scan_flops"] = len(scan_flops)
    # repair may put buffers on a chain hop, so a hop is traced back through them
    driver_of, net_of = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if pin in ("QN", "Q", "Y") or (inst == "PIN" and pin == "scan_in"):
                driver_of[net] = inst
    def source(net):
        inst = driver_of.get(net)
        while inst in components and components[inst][0].startswith("BUF"):
            inst = driver_of.get(net_of.get((inst, "A")))
        return inst
    next_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "SI":
                next_of[source(net)] = inst
    chain, current = [], "PIN"
    while current in next_of and len(chain) <= len(scan_flops):
        current = next_of[current]
        chain.append(current)
    figures["chain_length"] = len(chain)
    if not scan_flops or set(chain) != scan_flops:
        fail(problems, f"chain from scan_in covers {len(chain)} of {len(scan_flops)} scan flops")
    # the port buffer on scan_out counts as part of the hop from the latch
    lockup = [name for name, item in components.items() if item[0].startswith("DLLx1")]
    out_nets = [net for net, pins in design["nets"].items() if ("PIN", "scan_out") in pins]
    if len(lockup) != 1 or not out_nets or source(out_nets[0]) != lockup[0]:
        fail(problems, "scan_out is not driven by one lockup latch")
    elif chain and source(net_of.get((lockup[0], "D"))) != chain[-1]:
        fail(problems, "the lockup latch does not follow the last scan flop")

    for name, value in figures.items():
        print(f"figure {name} {value:.1f}" if isinstance(value, float) else f"figure {name} {value}")
    return problems


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bank",):
        print("usage: check_floorplan.py bank BUILD_DIR")
        return 1
    flow = os.path.dirname(os.path.abspath(__file__))
    try:
        problems = check_bank(sys.argv[2], flow)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        problems = [f"could not read the inputs: {error}"]
    for problem in problems:
        print(f"FAIL {problem}")
    print("check_floorplan: FAIL" if problems else "check_floorplan: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
