#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
UNTURNED = {"N", "S", "FN", "FS"}
SIDES = {
    "west": ["clk_a", "clk_b", "clk_reg", "clk_scan", "smp_*", "dif_sel*"],
    "east": ["err_*"],
    "south": ["reg_*", "rst_*", "scan_*"],
}
PIN_LAYERS = {"met2", "met3"}
BANK_READ_REACH = 100.0
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
GRID_LAYERS = {"met1", "met4", "met5"}
CHAINS = 16


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO (\S+)(.*?)END\s+\1\b", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def points(statement):
    """Coordinates of a DEF path, with '*' taken from the point before."""
    result = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
        last = result[-1] if result else (0, 0)
        result.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return result


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def wires(text, name, vias=False):
    """Layer and bounding box of each routed segment of a NETS or SPECIALNETS section.
    Vias and the pads that fill around them are left out unless asked for."""
    found = []
    for net in section(text, name).split(";"):
        net_name = re.match(r"\s*-\s*(\S+)", net)
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", net)[1:]:
            layer = re.match(r"\s*(\S+)", piece)
            corners = points(piece)
            if not layer or not corners or (not vias and (len(corners) < 2 or "DRCFILL" in piece)):
                continue
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            found.append((layer.group(1), (min(xs), min(ys), max(xs), max(ys)), net_name.group(1) if net_name else ""))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF, for the sizes")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--chains", action="store_true", help="the scan chains must be stitched")
    parser.add_argument("--utilization", type=float, nargs=2, default=(54.0, 68.0), metavar=("LOW", "HIGH"))
    args = parser.parse_args()

    failures = []
    def check(condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    sizes = lef_sizes(args.lef)

    # Outline and utilization
    rows = [tuple(int(value) for value in match) for match in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    row_height = sizes["sky130_fd_sc_hd__tapvpwrvgnd_1"][1] * dbu
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    components = re.findall(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S)
    used = 0.0
    placed = []
    for name, master, rest in components:
        if re.search(r"__(fill|decap)", master):
            continue
        width, height = sizes[master]
        used += width * height
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            if place.group(3) in {"W", "E", "FW", "FE"}:
                width, height = height, width
            placed.append((name, master, place.group(3), (x, y, x + round(width * dbu), y + round(height * dbu))))
        else:
            placed.append((name, master, None, None))
    utilization = 100.0 * used / core_area
    check(die_width * die_height <= 7.0e6, f"die {die_width:.1f} x {die_height:.1f} um, {die_width * die_height / 1e6:.3f} mm2 (at most 7)")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check(abs(aspect - 1.5) <= 0.02, f"core {(core[2] - core[0]) / dbu:.1f} x {(core[3] - core[1]) / dbu:.1f} um, aspect {aspect:.3f} (1.5)")
    low, high = args.utilization
    check(low <= utilization <= high, f"utilization {utilization:.1f}% of the core, cells, taps and memories ({low:.0f} to {high:.0f})")
    unplaced = [name for name, _, orient, _ in placed if orient is None]
    check(not unplaced, f"{len(placed) - len(unplaced)} of {len(placed)} instances placed")

    # Keep-out
    keepout = (die[0], die[3] - round(0.25 * (die[3] - die[1])), die[0] + round(0.20 * (die[2] - die[0])), die[3])
    inside = [name for name, _, _, box in placed if box and overlaps(box, keepout)]
    check(not inside, f"keep-out {0.2 * die_width:.1f} x {0.25 * die_height:.1f} um holds no instance ({len(inside)} found{': ' + inside[0] if inside else ''})")
    drawn = wires(text, "NETS", vias=True) + wires(text, "SPECIALNETS", vias=True)
    routed = [(layer, net) for layer, box, net in drawn if overlaps(box, keepout)]
    check(not routed, f"keep-out holds no wire ({len(routed)} found{': ' + str(routed[0]) if routed else ''})")
    blockages = section(text, "BLOCKAGES")
    blocked_layers = set(re.findall(r"- LAYER (\S+)", blockages))
    check("PLACEMENT" in blockages and {"met1", "met2", "met3", "met4", "met5"} <= blocked_layers,
          f"keep-out has a placement blockage and routing blockages on {', '.join(sorted(blocked_layers)) or 'no layer'}")

    # Memories
    memories = [(name, orient, box) for name, master, orient, box in placed if master == SRAM]
    check(len(memories) == 14, f"{len(memories)} memories (14)")
    turned = [f"{name} {orient}" for name, orient, _ in memories if orient not in UNTURNED]
    check(not turned, f"memories unturned or mirrored ({len(turned)} turned{': ' + turned[0] if turned else ''})")
    close = []
    for index, (name, _, box) in enumerate(memories):
        for other_name, _, other in memories[index + 1:]:
            if box and other and box[0] < other[2] and other[0] < box[2]:
                gap = max(other[1] - box[3], box[1] - other[3]) / dbu
                if gap < 80.0:
                    close.append(f"{name} and {other_name} {gap:.1f} um")
    check(not close, f"at least 80 um between memories of a column{' (' + close[0] + ')' if close else ''}")

    # Pins
    wrong_side = []
    wrong_layer = []
    keepout_bottom = keepout[1]
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", section(text, "PINS"), re.M | re.S):
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
        if not layer or not place:
            wrong_side.append(f"{name} unplaced")
            continue
        if layer.group(1) not in PIN_LAYERS:
            wrong_layer.append(f"{name} on {layer.group(1)}")
        x, y = int(place.group(1)), int(place.group(2))
        shape = [int(value) for value in layer.groups()[1:]]
        box = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
        side = {box[0] <= die[0]: "west", box[2] >= die[2]: "east",
                box[1] <= die[1]: "south", box[3] >= die[3]: "north"}.get(True, "inside")
        expected = next((edge for edge, patterns in SIDES.items()
                         if any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) for pattern in patterns)), None)
        if side != expected or (side == "west" and y >= keepout_bottom):
            wrong_side.append(f"{name} on {side}")
    check(not wrong_side, f"signal pins on their edges, west ones below the keep-out{' (' + wrong_side[0] + ')' if wrong_side else ''}")
    check(not wrong_layer, f"signal pins on met2 or met3{' (' + wrong_layer[0] + ')' if wrong_layer else ''}")

    # Routing layers: the flow's setting, and any wires already drawn
    settings = " ".join(path.read_text() for path in Path(args.flow).glob("*.tcl"))
    layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", settings)
    check(layers and all(value == "met1-met4" for value in layers), f"flow routes signals on {', '.join(layers) or 'nothing set'} (met1-met4)")
    high_signal = {layer for layer, _, _ in wires(text, "NETS") if layer not in SIGNAL_LAYERS and not layer.startswith(("mcon", "via"))}
    check(not high_signal, f"signal wires only on met1 to met4{' (found ' + ', '.join(sorted(high_signal)) + ')' if high_signal else ''}")
    grid_layers = {layer for layer, _, _ in wires(text, "SPECIALNETS") if not layer.startswith(("mcon", "via"))}
    check(grid_layers and grid_layers <= GRID_LAYERS and {"met4", "met5"} <= grid_layers,
          f"grid on {', '.join(sorted(grid_layers))} (met1 rails, met4 and met5 straps)")

    # The register port's reads of each accumulator bank: the cells that take port 0's read
    # data, through any repair buffers, stand beside the bank
    boxes = {name: box for name, _, _, box in placed}
    masters = {name: master for name, master, _, _ in placed}
    net_pins = {}
    pin_net = {}
    for net_name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        net_pins[net_name] = re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])
        for inst, pin in net_pins[net_name]:
            pin_net[(inst, pin)] = net_name
    banks = sorted(name for name, _, _ in memories if re.match(r"u_accumulate\.u_acc_\w+\.u_macro$", name))
    far = []
    for bank in banks:
        box = boxes[bank]
        farthest = 0.0
        frontier = [net for (inst, pin), net in pin_net.items() if inst == bank and pin.startswith("dout0")]
        while frontier:
            for inst, pin in net_pins.get(frontier.pop(), []):
                if inst == bank or inst not in boxes:
                    continue
                if re.search(r"__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$", masters[inst]) and pin == "A":
                    frontier.extend(net for net in (pin_net.get((inst, "X")), pin_net.get((inst, "Y"))) if net)
                    continue
                other = boxes[inst]
                dx = max(box[0] - other[2], other[0] - box[2], 0)
                dy = max(box[1] - other[3], other[1] - box[3], 0)
                farthest = max(farthest, (dx + dy) / dbu)
        if farthest > BANK_READ_REACH:
            far.append(f"{bank} {farthest:.0f} um")
    check(len(banks) == 6 and not far,
          f"port 0 read data of {len(banks)} accumulator banks taken within {BANK_READ_REACH:.0f} um of the bank{' (' + ', '.join(far) + ')' if far else ''}")

    # Scan chains: from each scan input through the flops' SCD and Q pins, and any repair
    # buffers or inverters between, to a scan output
    masters = {name: master for name, master, _, _ in placed}
    loads = {}
    driven = {}
    for net in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        connections = re.findall(r"\( (\S+) (\S+) \)", net[1].split(" + ")[0])
        loads[net[0]] = connections
        for inst, pin in connections:
            driven[(inst, pin)] = net[0]
    chains = []
    for index in range(CHAINS):
        net = next((name for name, connections in loads.items() if ("PIN", f"scan_in[{index}]") in connections), None)
        flops = []
        end = None
        seen = set()
        while net and net not in seen and end is None:
            seen.add(net)
            following = None
            frontier = [net]
            while frontier and following is None and end is None:
                current = frontier.pop()
                for inst, pin in loads.get(current, []):
                    master = masters.get(inst, "")
                    if pin == "SCD":
                        flops.append(inst)
                        following = driven.get((inst, "Q"))
                    elif re.search(r"__(\w*buf\w*|\w*inv\w*|dly\w*)_\d+$", master) and pin == "A":
                        frontier.append(driven.get((inst, "X"), driven.get((inst, "Y"))))
                    elif re.search(r"__and2_", master):
                        port = [p for i, p in loads.get(driven.get((inst, "X")), []) if i == "PIN"]
                        end = port[0] if port else None
            net = following
        chains.append((index, flops, end))
    if args.chains or any(flops for _, flops, _ in chains):
        broken = [f"scan_in[{index}] reaches {end or 'no scan output'} after {len(flops)} flops"
                  for index, flops, end in chains if end != f"scan_out[{index}]" or not flops]
        check(not broken, f"{CHAINS} scan chains from scan_in to scan_out, {', '.join(str(len(flops)) for _, flops, _ in chains)} flops{' (' + broken[0] + ')' if broken else ''}")
        scanned = sum(1 for master in masters.values() if re.search(r"__s(e)?df", master))
        stitched = sum(len(flops) for _, flops, _ in chains)
        check(stitched == scanned, f"{stitched} of {scanned} scan flops on a chain")
        first = [flops[-1] for _, flops, _ in chains if flops and re.search(r"(_sync\.stage\\?\[0|_sync\.first|_reset\.first)", flops[-1])]
        check(not first, f"no chain ends on a synchronizer's first stage{' (' + first[0] + ')' if first else ''}")
    else:
        print("NOTE  scan chains are not stitched yet, so they were not checked")

    print(f"{len(failures)} of the checks failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
