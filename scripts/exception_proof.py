#!/usr/bin/env python3
"""Proof of the timing exceptions that sit inside one clock.

Three exceptions of the constraints drop hold checks inside one clock:

- func.sdc drops hold to every scan flop's SI pin, because scan_en is held at 0;
- shift.sdc drops hold to the D pins of the functional crossing ends, and to the D pins that the
  register port's held address, write flag and data reach, because scan_en is held at 1.

They are safe if a scan flop's next state ignores SI while SE is 0 and ignores D while SE is 1, if
every SE pin follows scan_en, and if every D pin that the shift-mode exceptions can reach belongs to
a scan flop. This script proves those three facts from the cell library and the netlist:

1. The next-state function of every scan flop master in the given Liberty files, evaluated over all
   its inputs, does not depend on SI when SE = 0 nor on D when SE = 1.
2. Every scan flop's SE pin is driven from the scan_en port through buffers and inverters only, with
   an even number of inversions. A buffer or an inverter is a cell whose one output's
   Liberty function is A or !A.
   A spare flip-flop (an instance named spare_*) whose SE is not held by a tie cell is used, and
   its SE must follow scan_en as any other's. One whose SE a tie cell holds, through buffers and
   inverters, must be unused: SE held at 0, every other input held by a tie cell and its output
   open, so it never shifts and no path of either mode reaches it. A spare with SE held but
   another pin connected would take D while shifting, so it fails.
3. Every edge-triggered flop of the netlist is a scan flop, except the reset synchronizers' stages,
   whose D pins are tied or driven, through buffers and inverters, by another stage of the same synchronizer, so no register
   port or crossing path reaches them.

It prints PASS or FAIL with the reason and exits 1 on any failure, on a file that can't be read or a
line that can't be parsed.
"""

import argparse
import gzip
import itertools
import re
import sys

SCAN_PREFIX = "SDF"
# A master that looks like a flop must be described by the Liberty files
FLOP_PATTERN = re.compile(r"DFF|SDF")
# Buffers and inverters by their Liberty function, and the edge-triggered cells (those with an ff
# group), filled from the Liberty files
KINDS = {}
FLOPS = set()
# Spare flip-flops whose SE a tie cell holds at 0, and those whose SE follows scan_en
HELD_SPARES = []
USED_SPARES = []


def fail(message):
    print(f"FAIL exception_proof: {message}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ---------------------------------------------------------------------------------------------
# 1. Liberty next-state functions

def read_cells(paths):
    """Returns ({scan cell: next_state}, {cell: {output pin: function}}) from the Liberty files."""
    functions = {}
    outputs = {}
    FLOPS.clear()
    for path in paths:
        text = read_text(path)
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*ff\s*\(", line) and cell is not None:
                FLOPS.add(cell)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell is not None and pin is not None:
                outputs.setdefault(cell, {})[pin] = match.group(1)
            match = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
            if match and cell is not None and cell.startswith(SCAN_PREFIX):
                if cell in functions and functions[cell] != match.group(1):
                    fail(f"{cell} has two next-state functions: {functions[cell]!r} and {match.group(1)!r}")
                functions[cell] = match.group(1)
            elif "next_state" in line and cell is not None and cell.startswith(SCAN_PREFIX):
                fail(f"{path}: next_state of {cell} not parsed: {line.strip()}")
    return functions, outputs


def one_input_kind(functions):
    """A cell with one output Y whose function is A is a buffer, and one whose function is !A an
    inverter. Returns {cell: 0 or 1 inversions}, decided by evaluating each function."""
    kinds = {}
    for cell, pins in functions.items():
        if list(pins) != ["Y"]:
            continue
        expression = pins["Y"]
        try:
            low = evaluate(expression, {"A": False})
            high = evaluate(expression, {"A": True})
        except ValueError:
            continue
        if (low, high) == (False, True):
            kinds[cell] = 0
        elif (low, high) == (True, False):
            kinds[cell] = 1
    return kinds


def evaluate(expression, values):
    """Evaluates a Liberty Boolean expression of !, *, +, parentheses and pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        value = parse_and()
        while peek() == "+":
            take()
            value = parse_and() or value
        return value

    def parse_and():
        value = parse_not()
        while peek() == "*":
            take()
            value = parse_not() and value
        return value

    def parse_not():
        if peek() == "!":
            take()
            return not parse_not()
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {expression!r}")
            return value
        if token is None or not re.match(r"[A-Za-z_]\w*$", token):
            raise ValueError(f"unexpected {token!r} in {expression!r}")
        if token not in values:
            raise ValueError(f"unknown pin {token} in {expression!r}")
        return values[token]

    value = parse_or()
    if peek() is not None:
        raise ValueError(f"unparsed {tokens[position:]} in {expression!r}")
    return value


def check_functions(functions):
    for cell, expression in sorted(functions.items()):
        for se, held, other in ((False, "SI", "D"), (True, "D", "SI")):
            for other_value in (False, True):
                outputs = set()
                for held_value in (False, True):
                    values = {"SE": se, held: held_value, other: other_value}
                    try:
                        outputs.add(evaluate(expression, values))
                    except ValueError as error:
                        fail(f"{cell}: {error}")
                if len(outputs) != 1:
                    fail(f"{cell}: next state {expression!r} depends on {held} with SE = {int(se)}")


# ---------------------------------------------------------------------------------------------
# 2 and 3. Netlist

def read_netlist(path):
    """Returns (instances, drivers, ports): instances {name: (master, {pin: net})}, drivers
    {net: (instance, pin)} for outputs of the cells used here, and the module's input ports."""
    text = read_text(path)
    body = re.sub(r"//[^\n]*", "", text)
    ports = set()
    for match in re.finditer(r"\binput\s+(?:\[[^\]]*\]\s*)?([^;]+);", body):
        for name in match.group(1).split(","):
            ports.add(name.strip())
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in statement.finditer(body):
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).lstrip("\\").strip()
        instances[name] = (master, pins)
    if not instances:
        fail(f"no cell instance parsed in {path}")
    assigns = {}
    for match in re.finditer(r"\bassign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body):
        assigns[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "H", "L", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return instances, drivers, assigns, ports


def trace_to_port(net, instances, drivers, assigns, ports, port):
    """Follows a net back through buffers and inverters. Returns the number of inversions."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"loop at net {net}")
        seen.add(net)
        if net == port:
            return inversions
        if net in assigns:
            net = assigns[net]
            continue
        if net in ports:
            raise ValueError(f"reaches port {net}, not {port}")
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, _ = drivers[net]
        master, pins = instances[name]
        if master in KINDS:
            inversions += KINDS[master]
            net = pins.get("A")
        else:
            raise ValueError(f"net {net} is driven by {name} ({master}), neither a buffer nor an inverter")
        if net is None:
            raise ValueError(f"{name} ({master}) has no input A")


SPARE_PREFIX = "spare_"
SPARE_OUTPUTS = ("Q", "QN")


def tied_value(net, instances, drivers, assigns):
    """The constant on a net driven by a tie cell through buffers and inverters, or None."""
    inversions = 0
    for _ in range(100):
        net = assigns.get(net, net)
        if net not in drivers:
            return None
        name, _ = drivers[net]
        master, pins = instances[name]
        if master.startswith("TIEHI"):
            return 1 - inversions % 2
        if master.startswith("TIELO"):
            return inversions % 2
        if master not in KINDS:
            return None
        inversions += KINDS[master]
        net = pins.get("A")
    return None


def check_netlist(instances, drivers, assigns, ports, functions, scan_enable, reset_pattern):
    scan_flops = 0
    traced = {}
    for name, (master, pins) in sorted(instances.items()):
        if master not in FLOPS:
            if FLOP_PATTERN.search(master):
                fail(f"{name} is a {master}, which none of the Liberty files describes")
            continue
        if master.startswith(SCAN_PREFIX):
            if master not in functions:
                fail(f"{name} is a {master}, whose next-state function is in none of the Liberty files")
            if "SE" not in pins:
                fail(f"{name} ({master}) has no SE connection")
            net = pins["SE"]
            held = tied_value(net, instances, drivers, assigns) if name.startswith(SPARE_PREFIX) else None
            if held is not None:
                connected = [pin for pin, other in sorted(pins.items()) if pin != "SE"
                             and (pin in SPARE_OUTPUTS or tied_value(other, instances, drivers, assigns) is None)]
                if connected:
                    fail(f"SE of used spare {name} is held at {held} by a tie cell on {net}, but its "
                         f"{' '.join(connected)} are connected; a used spare's SE must come from {scan_enable}")
                if held != 0:
                    fail(f"SE of spare {name} is held at 1 by a tie cell, not at 0")
                HELD_SPARES.append(name)
                continue
            if name.startswith(SPARE_PREFIX):
                USED_SPARES.append(name)
            if net not in traced:
                try:
                    traced[net] = trace_to_port(net, instances, drivers, assigns, ports, scan_enable)
                except ValueError as error:
                    fail(f"SE of {name}: {error}")
            if traced[net] % 2:
                fail(f"SE of {name} is scan_en inverted {traced[net]} times")
            scan_flops += 1
            continue
        if not re.match(reset_pattern, name):
            fail(f"{name} is a {master}, not a scan flop, and not a reset synchronizer stage")
        source = pins.get("D")
        steps = 0
        while True:
            source = assigns.get(source, source)
            if source in ("1'b1", "1'h1", "1'b0", "1'h0"):
                break
            driver = drivers.get(source)
            if driver is None:
                fail(f"the D pin of reset synchronizer stage {name} traces back to the undriven net {source}")
            driver_name, _ = driver
            driver_master, driver_pins = instances[driver_name]
            if re.match(r"^TIE(HI|LO)", driver_master):
                break
            if driver_master in FLOPS and re.match(reset_pattern, driver_name) \
                    and driver_name.split(".")[0] == name.split(".")[0]:
                break
            if driver_master in KINDS and steps < 100:
                source = driver_pins.get("A")
                steps += 1
                continue
            fail(f"the D pin of reset synchronizer stage {name} is reached from {driver_name} ({driver_master})")
    if scan_flops == 0:
        fail("the netlist has no scan flop")
    return scan_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--reset-pattern", default=r"u_\w*rst\w*_sync\.stage")
    args = parser.parse_args()

    functions, outputs = read_cells(args.liberty)
    KINDS.update(one_input_kind(outputs))
    if not KINDS:
        fail("no buffer or inverter found in the Liberty files")
    if not functions:
        fail("no scan flop cell found in the Liberty files")
    check_functions(functions)
    instances, drivers, assigns, ports = read_netlist(args.netlist)
    count = check_netlist(instances, drivers, assigns, ports, functions, args.scan_enable, args.reset_pattern)
    print(f"PASS exception_proof: {len(functions)} scan flop cells ignore SI with SE = 0 and D with SE = 1; "
          f"{count} scan flops take SE from {args.scan_enable} uninverted"
          + (f", among them the used spares {' '.join(USED_SPARES)}" if USED_SPARES else "")
          + (f", {len(HELD_SPARES)} unused spare scan flops have SE held at 0 by a tie cell" if HELD_SPARES else "")
          + f"; every other flop is a reset "
          f"synchronizer stage fed by a tie or by its own synchronizer ({args.netlist})")


if __name__ == "__main__":
    main()
