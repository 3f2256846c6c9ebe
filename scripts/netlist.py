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
RESET_PINS = ("RESET_B", "SET_B")
CLOCK_PINS = ("CLK", "CLK_N")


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
        match = re.search(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not match:
            sys.exit("no module in the netlist")
        self.module = match.group(1)
        self.cells = []
        body = re.sub(r"/\*.*?\*/|//[^\n]*", "", match.group(2), flags=re.S)
        self.inputs = set(re.findall(r"\binput\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body))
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


# Delays of the clock switch

def sdf_split(pin):
    """Instance and pin of an SDF pin path, with the escapes of the instance removed."""
    match = re.match(r"^((?:\\.|[^.\\])*)\.([^.\\]+)$", pin)
    if not match:
        return None, re.sub(r"\\(.)", r"\1", pin)
    return re.sub(r"\\(.)", r"\1", match.group(1)), match.group(2)


def sdf_blocks(text):
    """The header and each CELL entry of an SDF file as the timer writes it, an entry a
    line that opens with (CELL."""
    parts = re.split(r"\n(?=[ \t]*\(CELL\s)", text)
    if len(parts) < 2:
        sys.exit("no CELL entry in the SDF")
    header, cells = parts[0] + "\n", parts[1:]
    last = cells[-1].rstrip()
    if not last.endswith(")"):
        sys.exit("the SDF ends inside an entry")
    cells[-1] = last[:-1]
    for cell in cells:
        plain = re.sub(r"\\.", "", cell)
        if plain.count("(") != plain.count(")"):
            sys.exit(f"unbalanced CELL entry in the SDF: {cell[:80]}")
    return header, [cell.rstrip() for cell in cells]


def sdf_range(values):
    """Least and greatest of the numbers in SDF delay values such as (0.1::0.2) (0.3::0.4)."""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", values)]
    if not numbers:
        return (0.0, 0.0)
    return (min(numbers), max(numbers))


def delay_limits(cells, directions, drivers, port_nets, inputs, outputs, arcs, setups, widths):
    """How far before and after the edge at its clock port the switch can sample rate_sel
    or permit: the clock's delay to each flop that reads them less their own delay, widened
    by the flop's setup and hold limits. Also the most by which a pulse at clk_out can
    differ from a phase of its clock, and the shortest pulse at rst_core_n that is sure to
    reach every flop."""
    memo = {}

    def arrival(instance, pin):
        """Least and greatest delay from each input port to a load pin."""
        key = (instance, pin)
        if key in memo:
            return memo[key]
        memo[key] = {}
        net = cells[instance].pins[pin].strip()
        result = {}
        port = port_nets.get(net, net if net in inputs else None)
        if port is not None:
            wire = arcs.get(((None, port), key), (0.0, 0.0))
            result[port] = wire
        elif net in drivers and drivers[net][0].kind != "assign":
            driver, output = drivers[net]
            name = driver.plain_name()
            wire = arcs.get(((name, output), key), (0.0, 0.0))
            for start in driver.pins:
                if directions[driver.kind].get(start) != "input" or (name, start, output) not in arcs:
                    continue
                # through a flop or a clock gate only from its clock
                if SEQUENTIAL.match(driver.kind) and start not in CLOCK_PINS:
                    continue
                cell_delay = arcs[(name, start, output)]
                for origin, (low, high) in arrival(name, start).items():
                    total = (low + cell_delay[0] + wire[0], high + cell_delay[1] + wire[1])
                    if origin in result:
                        total = (min(total[0], result[origin][0]), max(total[1], result[origin][1]))
                    result[origin] = total
        memo[key] = result
        return result

    # clock to clk_out: a pulse there differs from its source's phase by the difference of
    # a rise and a fall delay on the way, which the spread of the path's delays bounds
    spread = 0.0
    output = outputs["clk_out"].strip()
    driver, pin = drivers[output]
    for start in driver.pins:
        if (driver.plain_name(), start, pin) in arcs:
            cell_delay = arcs[(driver.plain_name(), start, pin)]
            for port, (low, high) in arrival(driver.plain_name(), start).items():
                if port in ("clk_a", "clk_b"):
                    spread = max(spread, high + cell_delay[1] - low - cell_delay[0])

    before = 0.0
    after = 0.0
    for name, cell in cells.items():
        if not SEQUENTIAL.match(cell.kind) or "D" not in cell.pins:
            continue
        data = [delay for port, delay in arrival(name, "D").items() if port in ("rate_sel", "permit")]
        clock_pin = "CLK_N" if "CLK_N" in cell.pins else "CLK"
        clocks = [delay for port, delay in arrival(name, clock_pin).items() if port in ("clk_a", "clk_b")]
        if data and not clocks:
            sys.exit(f"no clock delay to {name}")
        for data_low, data_high in data:
            for clock_low, clock_high in clocks:
                before = max(before, data_high - clock_low + setups[name])
                after = max(after, clock_high - data_low + setups[name])
    # A reset pulse reaches the flops only if it outlasts every gate on its way and meets
    # the flops' own pulse width, after the way has shrunk it by the spread of its delays.
    reset_pulse = max(widths.values(), default=0.0)
    shrink = 0.0
    for name, cell in cells.items():
        for start in cell.pins:
            if directions[cell.kind].get(start) != "input" or "rst_core_n" not in arrival(name, start):
                continue
            if start in RESET_PINS:
                low, high = arrival(name, start)["rst_core_n"]
                shrink = max(shrink, high - low)
            elif not SEQUENTIAL.match(cell.kind):
                delays = [arc[1] for key, arc in arcs.items() if len(key) == 3 and key[0] == name and key[1] == start]
                reset_pulse = max([reset_pulse] + delays)
    return before, after, spread, reset_pulse + shrink


def reduce_sdf(netlist, directions, block_sdf, path):
    """Keeps the switch's own entries of the block's SDF. Interconnect from a driver outside
    the switch is moved to the input port that stands for that driver. Every cell with a
    timing arc and every load pin of a driven net must end up annotated."""
    cells = {cell.plain_name(): cell for cell in netlist.cells if cell.kind != "assign"}
    port_nets = {cell.pins["X"].strip(): cell.pins["A"].strip() for cell in netlist.cells
                 if cell.kind == "assign" and re.match(r"^\w+$", cell.pins["A"].strip())}
    module = netlist.module
    inputs = netlist.inputs
    drivers = connectivity(netlist, directions)

    # what needs delays
    timed = {name for name, cell in cells.items()
             if "input" in directions[cell.kind].values() and "output" in directions[cell.kind].values()}
    loads = {}
    for name, cell in cells.items():
        for pin, net in cell.pins.items():
            net = net.strip()
            if directions[cell.kind].get(pin) == "input" and (net in drivers or net in inputs):
                loads[(name, pin)] = net.lstrip("\\").strip()

    arcs = {}
    setups = defaultdict(float)
    widths = defaultdict(float)
    header, entries = sdf_blocks(Path(block_sdf).read_text())
    header = re.sub(r'\(DESIGN\s+"[^"]*"\)', f'(DESIGN "{module}")', header)
    kept = []
    annotated = set()
    wired = set()
    moved = 0
    for entry in entries:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", entry).group(1).strip()
        if instance:
            name = re.sub(r"\\(.)", r"\1", instance)
            if name in cells:
                kept.append(entry)
                annotated.add(name)
                for start, end, values in re.findall(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)\)\s*$", entry, re.M):
                    arcs[(name, start, end)] = sdf_range(values)
                for values in re.findall(r"\((?:SETUP|HOLD)\s+\([^)]*\)\s+\([^)]*\)\s+(.*)\)\s*$", entry, re.M):
                    setups[name] = max(setups[name], *(abs(value) for value in sdf_range(values)))
                for values in re.findall(r"\(WIDTH\s+\((?:negedge RESET_B|negedge SET_B)\)\s+(.*)\)\s*$", entry, re.M):
                    widths[name] = max(widths[name], sdf_range(values)[1])
            continue
        lines = []
        for line in entry.splitlines():
            wire = re.match(r"^(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$", line)
            if not wire:
                lines.append(re.sub(r'\(CELLTYPE\s+"[^"]*"\)', f'(CELLTYPE "{module}")', line))
                continue
            load = sdf_split(wire.group(3))
            if load not in loads:
                continue
            source = sdf_split(wire.group(2))
            source_name = wire.group(2)
            if source[0] not in cells and source[1] not in inputs:
                port = port_nets.get("\\" + loads[load]) or port_nets.get(loads[load])
                if port is None:
                    continue
                source_name = port
                moved += 1
            lines.append(f"{wire.group(1)}(INTERCONNECT {source_name} {wire.group(3)} {wire.group(4)}")
            wired.add(load)
            arcs[(sdf_split(source_name), load)] = sdf_range(wire.group(4))
        kept.insert(0, "\n".join(lines))

    Path(path).write_text(header + "\n".join(kept) + "\n)\n")
    nets = set(loads.values())
    wired_nets = {loads[load] for load in wired}
    print(f"cells with delays: {len(annotated & timed)} of {len(timed)} "
          f"({len(cells) - len(timed)} cells without arcs)")
    print(f"nets with delays: {len(wired_nets)} of {len(nets)}, load pins {len(wired)} of {len(loads)}, "
          f"{moved} from drivers outside moved to input ports")
    outputs = {cell.pins["X"].strip(): cell.pins["A"].strip().lstrip("~") for cell in netlist.cells
               if cell.kind == "assign"}
    before, after, spread, reset_pulse = delay_limits(cells, directions, drivers, port_nets, netlist.inputs,
                                                         outputs, arcs, setups, widths)
    print(f"sample window: {before:.3f} ns before, {after:.3f} ns after")
    print(f"pulse spread: {spread:.3f} ns")
    print(f"shortest reset: {reset_pulse:.3f} ns")
    problems = [f"no delays for {name}" for name in sorted(timed - annotated)]
    problems += [f"no wire delay to {name}/{pin}" for name, pin in sorted(set(loads) - wired)]
    for problem in problems[:20]:
        print(problem, file=sys.stderr)
    return 1 if problems else 0


# Timing checks of the clock switch

def classify_violations(netlist, directions, violations_path, start):
    """Sorts the timing check violations of a run on the extracted switch. A violation
    counts as a crossing when the checked pin hears a port or a flop of the other clock,
    directly or through the asynchronous set or reset of the flop that drives it. Clock nets
    leave X in the first cycle, so pulse width checks before START ns count apart. Any other
    violation fails."""
    drivers = connectivity(netlist, directions)
    cells = {cell.plain_name(): cell for cell in netlist.cells if cell.kind != "assign"}

    def sources(net, seen, through_reset=True):
        """Clock ports and other ports that a net hears, back through gates and through the
        asynchronous pins of the flops that drive it, but not those of the flops before."""
        net = net.strip()
        if (net, through_reset) in seen:
            return set()
        seen.add((net, through_reset))
        if net in netlist.inputs:
            return {net}
        if net not in drivers:
            return set()
        cell, _ = drivers[net]
        if cell.kind == "assign":
            return sources(cell.pins["A"].lstrip("~"), seen, through_reset)
        if SEQUENTIAL.match(cell.kind):
            found = {domain(cell)}
            for pin in RESET_PINS:
                if pin in cell.pins and through_reset:
                    found |= sources(cell.pins[pin], seen, False)
            return found
        found = set()
        for pin, source in cell.pins.items():
            if directions[cell.kind].get(pin) == "input":
                found |= sources(source, seen, through_reset)
        return found

    def domain(cell):
        clocks = set()
        for pin in CLOCK_PINS:
            if pin in cell.pins:
                clocks |= {port for port in sources(cell.pins[pin], set()) if port in ("clk_a", "clk_b")}
        if len(clocks) != 1:
            sys.exit(f"{cell.plain_name()} is clocked by {sorted(clocks) or 'nothing'}")
        return clocks.pop()

    counts = defaultdict(int)
    inside = []
    lines = Path(violations_path).read_text().splitlines()
    for line in lines:
        words = line.split()
        if len(words) != 3:
            sys.exit(f"can't read the violation: {line}")
        time, name, check = words
        if name not in cells:
            sys.exit(f"violation at {name}, which is not a cell of the switch")
        cell = cells[name]
        own = domain(cell)
        if check in ("$setup", "$hold", "$setuphold"):
            pins = [pin for pin in cell.pins if directions[cell.kind].get(pin) == "input"
                    and pin not in RESET_PINS + CLOCK_PINS]
        elif check in ("$recovery", "$removal", "$recrem"):
            pins = [pin for pin in RESET_PINS if pin in cell.pins]
        else:
            if float(time) < start:
                counts[("start-up", name, check)] += 1
                continue
            pins = [pin for pin in CLOCK_PINS + RESET_PINS if pin in cell.pins]
        heard = set()
        for pin in pins:
            heard |= sources(cell.pins[pin], set())
        if heard - {own}:
            counts[("crossing", name, check)] += 1
        else:
            inside.append(f"{time} ns {name} {check}")
    for (kind, name, check), count in sorted(counts.items(), key=lambda item: item[0][1:]):
        print(f"{kind}: {count} x {check} at {name}")
    for line in inside:
        print(f"FAIL inside one clock: {line}")
    print(f"timing checks: {len(lines)} violations, {len(lines) - len(inside)} at crossings or start-up, "
          f"{len(inside)} inside one clock")
    return 1 if inside else 0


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

    delays = commands.add_parser("sdf", help="the block's SDF reduced to the cells of an extracted switch")
    delays.add_argument("netlist", help="the switch as the switch command writes it")
    delays.add_argument("block_sdf")
    delays.add_argument("output")
    delays.add_argument("--lef", nargs="+", required=True)

    crossings = commands.add_parser("crossings", help="timing check violations of the extracted switch, sorted")
    crossings.add_argument("netlist", help="the switch as the switch command writes it")
    crossings.add_argument("violations", help="a line each: time in ns, instance, check")
    crossings.add_argument("--lef", nargs="+", required=True)
    crossings.add_argument("--start", type=float, default=0.0, help="end of start-up, ns")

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
    if args.command == "sdf":
        return reduce_sdf(netlist, directions, args.block_sdf, args.output)
    if args.command == "crossings":
        return classify_violations(netlist, directions, args.violations, args.start)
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
