#!/usr/bin/env python3
"""Reads and edits the flat netlists of mpt_top for the gate-level checks."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dl[xr]|s?dlclkp)|^sky130_sram_")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
MUX = re.compile(r"^sky130_fd_sc_hd__mux2i?_\d+$")
SWITCH_PREFIX = "u_clock_switch."


class Cell:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins

    def plain_name(self):
        return self.name.lstrip("\\")

    def is_buffer(self):
        return self.kind == "assign" or BUFFER.match(self.kind)


class Netlist:
    """The cells of a flat netlist's top module. An assign counts as a buffer."""

    def __init__(self, text):
        match = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not match:
            sys.exit("no module in the netlist")
        self.cells = []
        body = re.sub(r"/\*.*?\*/|//[^\n]*", "", match.group(1), flags=re.S)
        for statement in body.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words or words[0] in ("input", "output", "wire", "inout"):
                continue
            if words[0] == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                self.cells.append(Cell("assign", "assign", {"A": source.strip(), "X": target.strip()}))
            else:
                cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not cell:
                    sys.exit(f"can't read: {statement[:80]}")
                pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", cell.group(3), re.S)}
                self.cells.append(Cell(cell.group(1), cell.group(2), pins))


def read_directions(lef_paths):
    """Pin directions of each cell, from the LEF views."""
    directions = defaultdict(dict)
    directions["assign"] = {"A": "input", "X": "output"}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    directions[macro.group(1)][pin.group(1)] = direction.group(1).lower()
    return directions


def connectivity(netlist, directions):
    """Driving cell and pin of every net."""
    drivers = {}
    for cell in netlist.cells:
        for pin, net in cell.pins.items():
            if net and directions[cell.kind].get(pin) == "output":
                drivers[net] = (cell, pin)
    return drivers


def escaped(name):
    return name + " " if name.startswith("\\") else name


# Chain lengths

def chain_lengths(netlist, directions):
    """Flops between scan_in[i] and scan_out[i], and whether the chain inverts, walked back
    from the output. Layout repair puts inverter pairs on some links and single inverters on
    others, so a chain can show its input inverted."""
    drivers = connectivity(netlist, directions)
    chains = []
    problems = []
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        count = 0
        inverted = False
        problem = None
        while net != f"scan_in[{index}]":
            if re.match(r"^\d+'[bh]", net):
                problem = f"tied to {net} after {count} flops"
                break
            if net not in drivers:
                problem = f"{net} has no driver"
                break
            cell, pin = drivers[net]
            if cell.is_buffer():
                net = cell.pins["A"]
            elif INVERTER.match(cell.kind):
                inverted = not inverted
                net = cell.pins["A"]
            elif re.match(r"^sky130_fd_sc_hd__and2_\d+$", cell.kind) and count == 0:
                # the gate's scan_mode input may come through port buffers and a tree of
                # buffers and inverter pairs
                gate = cell.pins.get("B")
                gate_inverted = False
                while gate in drivers and (drivers[gate][0].is_buffer() or INVERTER.match(drivers[gate][0].kind)):
                    gate_inverted ^= bool(INVERTER.match(drivers[gate][0].kind))
                    gate = drivers[gate][0].pins["A"]
                if gate != "scan_mode" or gate_inverted:
                    problem = f"{cell.plain_name()} does not gate scan_out[{index}] with scan_mode"
                    break
                net = cell.pins["A"]
            elif SCAN_FLOP.match(cell.kind) and pin == "Q":
                count += 1
                net = cell.pins.get("SCD", "")
            else:
                problem = f"{net} comes from {cell.plain_name()} ({cell.kind}) after {count} flops"
                break
            if count > len(netlist.cells):
                problem = "the chain loops"
                break
        chains.append((0, False) if problem else (count, inverted))
        if problem:
            problems.append(f"chain {index} is broken: {problem}")
    scan_flops = sum(1 for cell in netlist.cells if SCAN_FLOP.match(cell.kind))
    on_chains = sum(length for length, _ in chains)
    if not problems and on_chains != scan_flops:
        problems.append(f"the chains hold {on_chains} flops of {scan_flops}")
    return chains, problems


# Clock switch

def extract_switch(netlist, directions):
    """The cells of u_clock_switch as a module with the ports of mpt_clock_switch.

    Its flops, latches and tie cells keep their names. Gates and buffers have made-up
    names, so they are found by their nets: every gate behind the named cells back to
    a flop or a port, and every gate after them that reads nothing else."""
    drivers = connectivity(netlist, directions)
    members = {id(cell): cell for cell in netlist.cells if cell.plain_name().startswith(SWITCH_PREFIX)}

    # gates and buffers in front of the named cells
    inputs = set()
    pending = [net for cell in members.values() for pin, net in cell.pins.items()
               if directions[cell.kind].get(pin) != "output"]
    while pending:
        net = pending.pop()
        if net in inputs or re.match(r"^\d+'[bh]", net):
            continue
        driver = drivers.get(net)
        if driver is None or SEQUENTIAL.match(driver[0].kind) and id(driver[0]) not in members:
            inputs.add(net)
            continue
        cell = driver[0]
        if id(cell) in members:
            continue
        members[id(cell)] = cell
        pending.extend(net for pin, net in cell.pins.items() if directions[cell.kind].get(pin) != "output")

    # gates behind them that read only the switch's own nets
    def inside(net):
        if net in inputs or re.match(r"^\d+'[bh]", net):
            return True
        return net in drivers and id(drivers[net][0]) in members

    grown = True
    while grown:
        grown = False
        for cell in netlist.cells:
            if id(cell) in members or SEQUENTIAL.match(cell.kind):
                continue
            reads = [net for pin, net in cell.pins.items() if directions[cell.kind].get(pin) != "output"]
            if reads and all(inside(net) for net in reads):
                members[id(cell)] = cell
                grown = True

    # ports, by what they connect to
    def driver_named(suffix):
        for cell in members.values():
            if cell.plain_name().startswith(SWITCH_PREFIX + suffix):
                return cell.pins["Q"]
        sys.exit(f"no flop {SWITCH_PREFIX}{suffix}")

    def ahead_of(net):
        """Walks back from a net through buffers outside the switch."""
        while net in drivers and id(drivers[net][0]) not in members and drivers[net][0].is_buffer():
            net = drivers[net][0].pins["A"]
        return net

    def read_by(instance, pin):
        for cell in netlist.cells:
            if cell.plain_name() == instance:
                return ahead_of(cell.pins[pin])
        sys.exit(f"no cell {instance}")

    outputs = {
        "clk_out": read_by("u_core_clock_mux.u_cell", "A0"),
        "running_a": driver_named("u_side_a.enable"),
        "running_b": driver_named("u_side_b.enable"),
    }
    # The core reset reaches u_core_reset's first flop through the scan bypass, a mux on
    # scan_mode that routing's repair may turn into an inverting one.
    def reset_source(net):
        inverted = False
        while net in drivers and id(drivers[net][0]) not in members:
            cell = drivers[net][0]
            if cell.is_buffer():
                net = cell.pins["A"]
            elif INVERTER.match(cell.kind):
                inverted = not inverted
                net = cell.pins["A"]
            elif MUX.match(cell.kind) and reset_source(cell.pins["S"])[0] == "scan_mode":
                select_inverted = reset_source(cell.pins["S"])[1]
                inverted ^= cell.kind.startswith("sky130_fd_sc_hd__mux2i")
                net = cell.pins["A1" if select_inverted else "A0"]
            else:
                break
        return net, inverted

    reset_pins = [reset_source(cell.pins["RESET_B"]) for cell in netlist.cells
                  if cell.plain_name().startswith("u_core_reset.first") and "RESET_B" in cell.pins]
    if len(set(reset_pins)) != 1:
        sys.exit("can't find the reset of u_core_reset")
    outputs["core_rst_n"], reset_inverted = reset_pins[0]
    inverted_outputs = {"core_rst_n"} if reset_inverted else set()
    for name, net in outputs.items():
        if not inside(net):
            sys.exit(f"{name} ({net}) does not come from the switch")

    # rate_sel and permit come from registers of the register block and the sequencer
    port_inputs = {"clk_a": None, "clk_b": None, "rst_core_n": None, "rate_sel": None, "permit": None}
    for net in inputs:
        if net in port_inputs:
            port_inputs[net] = net
            continue
        driver = drivers.get(net)
        source = driver[0].plain_name() if driver else ""
        if re.search(r"(^|\.)rate_sel\b", source):
            port_inputs["rate_sel"] = net
        elif re.search(r"(^|\.)permit\b", source):
            port_inputs["permit"] = net
        else:
            sys.exit(f"the switch reads {net}, which is no port of it")
    for name, net in port_inputs.items():
        if net is None:
            sys.exit(f"the switch does not read {name}")

    return members.values(), port_inputs, outputs, inverted_outputs


def write_switch(cells, port_inputs, outputs, inverted_outputs, path):
    nets = set()
    for cell in cells:
        nets.update(net for net in cell.pins.values() if net and not re.match(r"^\d+'[bh]", net))
    ports = list(port_inputs) + list(outputs)
    lines = ["// u_clock_switch's cells, taken out of the flat netlist", f"module mpt_clock_switch ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in port_inputs]
    lines += [f"  output {name};" for name in outputs]
    buses = defaultdict(set)
    for net in sorted(nets - set(ports)):
        bit = re.match(r"^([A-Za-z_]\w*)\[(\d+)\]$", net)
        if bit:
            buses[bit.group(1)].add(int(bit.group(2)))
        else:
            lines.append(f"  wire {escaped(net)};")
    for name, bits in sorted(buses.items()):
        lines.append(f"  wire [{max(bits)}:{min(bits)}] {name};")
    for name, net in port_inputs.items():
        if net != name:
            lines.append(f"  assign {escaped(net)} = {name};")
    for name, net in outputs.items():
        lines.append(f"  assign {name} = {'~' if name in inverted_outputs else ''}{escaped(net)};")
    for cell in sorted(cells, key=lambda cell: cell.name):
        if cell.kind == "assign":
            lines.append(f"  assign {escaped(cell.pins['X'])} = {escaped(cell.pins['A'])};")
        else:
            pins = ", ".join(f".{pin}({escaped(net)})" for pin, net in cell.pins.items())
            lines.append(f"  {cell.kind} {escaped(cell.name)} ({pins});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Ports

def drop_output(text, port):
    """Turns an output port of the top module into a plain wire."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{port} is not a port")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\g<2>{port};", text, count=1)
    if count != 1:
        sys.exit(f"no declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="index, length and inversion of each scan chain, a line each")
    chains.add_argument("netlist")
    chains.add_argument("--lef", nargs="+", required=True)

    switch = commands.add_parser("switch", help="u_clock_switch as a module mpt_clock_switch")
    switch.add_argument("netlist")
    switch.add_argument("output")
    switch.add_argument("--lef", nargs="+", required=True)

    drop = commands.add_parser("drop-output", help="a copy without the named output ports")
    drop.add_argument("netlist")
    drop.add_argument("output")
    drop.add_argument("ports", nargs="+")

    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    if args.command == "drop-output":
        for port in args.ports:
            text = drop_output(text, port)
        Path(args.output).write_text(text)
        return 0

    netlist = Netlist(text)
    directions = read_directions(args.lef)
    if args.command == "chains":
        chains, problems = chain_lengths(netlist, directions)
        for index, (length, inverted) in enumerate(chains):
            print(index, length, int(inverted))
        for problem in problems:
            print(problem, file=sys.stderr)
        return 1 if problems else 0

    cells, port_inputs, outputs, inverted_outputs = extract_switch(netlist, directions)
    write_switch(cells, port_inputs, outputs, inverted_outputs, args.output)
    print(f"{len(cells)} cells, inputs {port_inputs}, outputs {outputs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
