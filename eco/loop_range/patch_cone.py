#!/usr/bin/env python3
"""Works out the loop filter's functional patch from two cone files of cone.tcl.

The new cone (the patched RTL's synthesized netlist) is simulated beside the old one (the routed
database) on the same random register values. Where a net of the new cone carries the same values
as a net of the old one, the old net is used, and only the gates whose output has no equal in the
old cone are put in. The old gates that then drive nothing are swept by the ECO script.

Writes a Tcl file with three lists (cells, pins, roots) for eco.tcl, and prints the counts."""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"FAIL patch_cone: {message}")
    sys.exit(1)


# Liberty output functions

def read_functions(paths):
    """Returns {cell: {output pin: function}} from Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over pin values held as bit vectors."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    for pin in pins:
        if not re.fullmatch(r"[A-Z]\w*", pin):
            fail(f"unexpected name {pin!r} in the function {text!r}")
    body = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", expression)
    return pins, eval(f"lambda v: ({body}) & {MASK}")


# Cone files

class Cone:
    def __init__(self, path):
        self.roots = {}
        self.cells = {}
        self.pins = {}
        self.leaves = {}
        self.driver = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "root":
                    self.roots[words[1]] = words[2]
                elif words[0] == "cell":
                    self.cells[words[1]] = words[2]
                    self.pins[words[1]] = []
                elif words[0] == "pin":
                    instance, pin, direction, net = words[1:5]
                    self.pins[instance].append((pin, direction, net))
                    if direction == "out":
                        self.driver[net] = (instance, pin)
                elif words[0] == "leaf":
                    self.leaves[words[1]] = (words[2], words[3])
                else:
                    fail(f"{path}: unread line {line.strip()!r}")
        if len(self.roots) != 44:
            fail(f"{path}: {len(self.roots)} roots")

    def simulate(self, functions, state):
        """Values of every net, from the register values in state."""
        values = {}
        for net, (instance, pin) in self.leaves.items():
            if instance == "port":
                key = ("port", pin)
            else:
                key = ("register", instance)
            if key not in state:
                state[key] = random.getrandbits(WIDTH)
            value = state[key]
            if pin == "QN":
                value = ~value & MASK
            elif pin not in ("Q", "port") and instance != "port":
                fail(f"leaf {net} from {instance}/{pin}, an output that is neither Q nor QN")
            values[net] = value
        compiled = {}
        order = self.order()
        for instance in order:
            master = self.cells[instance]
            if master not in functions:
                fail(f"{instance} is a {master}, which no Liberty file gives")
            inputs = {pin: values[net] for pin, direction, net in self.pins[instance] if direction == "in"}
            for pin, direction, net in self.pins[instance]:
                if direction != "out":
                    continue
                key = (master, pin)
                if key not in compiled:
                    if pin not in functions[master]:
                        fail(f"{master}/{pin} has no function")
                    compiled[key] = compile_function(functions[master][pin])
                names, evaluate = compiled[key]
                missing = [name for name in names if name not in inputs]
                if missing:
                    fail(f"{instance} ({master}) has no net on {missing}")
                values[net] = evaluate(inputs)
        return values

    def order(self):
        """Cells in an order where each comes after the drivers of its inputs."""
        done = set()
        order = []
        for start in self.cells:
            stack = [(start, False)]
            while stack:
                instance, expanded = stack.pop()
                if instance in done:
                    continue
                if expanded:
                    done.add(instance)
                    order.append(instance)
                    continue
                stack.append((instance, True))
                for pin, direction, net in self.pins[instance]:
                    if direction == "in" and net in self.driver and self.driver[net][0] not in done:
                        stack.append((self.driver[net][0], False))
        return order


def loop_state(seed):
    """Register values for the simulation, as bit vectors of WIDTH samples.

    Half the samples are uniform. The rest put the integrator's sum or the filter's sum within two
    of a limit, old or new, where a clamp's comparison changes, since uniform values almost never
    land there."""
    rng = random.Random(seed)
    limits = [516095, 516096, -516096, -516097, (1 << 21) - 1, 1 << 21, -(1 << 21), -(1 << 21) - 1]
    words = {"integ": [], "error_ki": [], "integ_kp": []}
    for sample in range(WIDTH):
        values = {name: rng.randrange(-(1 << 21), 1 << 21) for name in words}
        target = rng.choice(limits) + rng.randint(-2, 2)
        other = target - values["integ"]
        if sample % 4 == 1 and -(1 << 21) <= other < (1 << 21):
            values["error_ki"] = other
        elif sample % 4 == 3 and -(1 << 21) <= other < (1 << 21):
            values["integ_kp"] = other
        for name, value in values.items():
            words[name].append(value & ((1 << 22) - 1))
    state = {}
    for name, samples in words.items():
        for bit in range(22):
            vector = 0
            for sample, value in enumerate(samples):
                vector |= ((value >> bit) & 1) << sample
            state[("register", f"u_timing_loop.{name}\\[{bit}\\]$_DFF_P_")] = vector
    return state


def leaf_key(cone, net):
    instance, pin = cone.leaves[net]
    return ("port", pin) if instance == "port" else (instance, pin)


def plan(old, new, functions, seed):
    """Which gates of the new cone go in, and where each of their pins connects."""
    random.seed(seed)
    state = loop_state(seed)
    old_values = old.simulate(functions, state)
    new_values = new.simulate(functions, state)

    # Old nets by value: a leaf first, then a gate's output, the first found
    by_value = {}
    old_leaves = {}
    for net, value in old_values.items():
        if net in old.leaves:
            old_leaves[leaf_key(old, net)] = net
    for net in list(old.leaves) + [net for net in old_values if net not in old.leaves]:
        by_value.setdefault(old_values[net], net)

    added = {}
    wiring = []
    reference = {}

    def net_of(net):
        """The old net or a new one for a net of the new cone, putting in its driver if needed."""
        if net in reference:
            return reference[net]
        if net in new.leaves:
            key = leaf_key(new, net)
            if key in old_leaves:
                reference[net] = ("old", old_leaves[key])
            else:
                reference[net] = ("pin", f"{key[0]}/{key[1]}")
            return reference[net]
        value = new_values[net]
        if value in by_value:
            reference[net] = ("old", by_value[value])
            return reference[net]
        instance, _ = new.driver[net]
        if instance not in added:
            added[instance] = new.cells[instance]
            for pin, direction, other in new.pins[instance]:
                if direction == "out":
                    reference[other] = ("new", other)
            for pin, direction, other in new.pins[instance]:
                if direction == "out":
                    wiring.append((instance, pin, ("new", other)))
                else:
                    wiring.append((instance, pin, net_of(other)))
        return reference[net]

    roots = []
    for register, net in sorted(new.roots.items()):
        if register not in old.roots:
            fail(f"register {register} is in the new cone only")
        roots.append((register, net_of(net)))
    unchanged = sum(1 for register, target in roots if target == ("old", old.roots[register]))
    return added, wiring, roots, unchanged


def verilog_expression(function, nets):
    """A Liberty function as a Verilog expression over the given wire names."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"[A-Za-z_]\w*", lambda match: nets[match.group(0)], text)


def write_cones(golden_path, candidate_path, old, new, functions, added, wiring, roots):
    """The new cone and the patched cone as two modules of one name, ports and outputs alike."""
    keys = sorted({leaf_key(cone, net) for cone in (old, new) for net in cone.leaves})
    index = {key[0] if key[0] != "port" else key: number for number, key in enumerate(keys)}

    def leaf_value(instance, pin):
        position = index[("port", pin)] if instance == "port" else index[instance]
        return f"~r[{position}]" if pin == "QN" else f"r[{position}]"

    def module(lines, body, outputs):
        head = [f"module loop_cone(input [{len(keys) - 1}:0] r, output [{len(roots) - 1}:0] d);"]
        tail = [f"  assign d[{bit}] = {value};" for bit, value in enumerate(outputs)] + ["endmodule"]
        return "\n".join(head + lines + body + tail) + "\n"

    def cone_lines(prefix, cone, names, lines):
        def wire(net):
            if net not in names:
                names[net] = f"{prefix}{len(names)}"
                lines.append(f"  wire {names[net]};")
            return names[net]
        for net, (instance, pin) in cone.leaves.items():
            lines.append(f"  assign {wire(net)} = {leaf_value(instance, pin)};")
        for instance, master in cone.cells.items():
            inputs = {pin: wire(net) for pin, direction, net in cone.pins[instance] if direction == "in"}
            for pin, direction, net in cone.pins[instance]:
                if direction == "out":
                    lines.append(f"  assign {wire(net)} = {verilog_expression(functions[master][pin], inputs)};")
        return wire

    # Golden: the new cone as synthesized
    new_names = {}
    new_lines = []
    new_wire = cone_lines("n", new, new_names, new_lines)
    golden = module(new_lines, [], [new_wire(new.roots[register]) for register, _ in roots])

    # Candidate: the old cone with the patch's cells
    old_names = {}
    old_lines = []
    old_wire = cone_lines("o", old, old_names, old_lines)
    patch_names = {}
    patch_lines = []

    def patched(reference):
        kind, name = reference
        if kind == "old":
            return old_wire(name)
        if kind == "new":
            if name not in patch_names:
                patch_names[name] = f"p{len(patch_names)}"
                patch_lines.append(f"  wire {patch_names[name]};")
            return patch_names[name]
        instance, pin = name.rsplit("/", 1)
        return leaf_value(instance, pin)

    connections = {}
    for instance, pin, reference in wiring:
        connections.setdefault(instance, {})[pin] = reference
    for instance, master in added.items():
        inputs = {pin: patched(reference) for pin, reference in connections[instance].items()
                  if (pin, "in") in {(p, d) for p, d, _ in new.pins[instance]}}
        for pin, direction, net in new.pins[instance]:
            if direction == "out":
                patch_lines.append(f"  assign {patched(('new', net))} = {verilog_expression(functions[master][pin], inputs)};")
    outputs = [patched(reference) for _, reference in roots]
    candidate = module(old_lines, patch_lines, outputs)

    for path, text in ((golden_path, golden), (candidate_path, candidate)):
        with open(path, "w") as handle:
            handle.write(text)


def prove_cones(folder, command, count):
    """Exit 0 only for a proof that the patched cone equals the new one at every register."""
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    golden = os.path.join(inputs, "new_cone.v")
    candidate = os.path.join(inputs, "patched_cone.v")
    log = os.path.join(folder, "prove.log")
    result = subprocess.run(command.split() + [golden, candidate, "--top", "loop_cone"], cwd=folder,
                            capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the patched cone is not proved equal to the new one (exit {result.returncode}): see {log}")
    print(f"patch_cone: the patched cone is proved equal to the new cone at all {count} registers ({log})")


def tcl_item(reference):
    kind, name = reference
    return "{" + kind + " {" + name + "}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="cone file of the routed database (or of the old netlist)")
    parser.add_argument("new", help="cone file of the patched RTL's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", help="patch for eco.tcl")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prove", help="folder for the proof that the patched cone equals the new one")
    parser.add_argument("--prover", help="equivalence command line, given GOLDEN CANDIDATE --top NAME")
    args = parser.parse_args()

    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not paths:
        fail("no Liberty files")
    functions = read_functions(paths)
    old = Cone(args.old)
    new = Cone(args.new)
    added, wiring, roots, unchanged = plan(old, new, functions, args.seed)

    # Old gates that the patch still reads, directly or behind other old gates
    kept = set()
    stack = [target[1] for _, _, target in wiring if target[0] == "old"]
    stack += [target[1] for _, target in roots if target[0] == "old"]
    while stack:
        net = stack.pop()
        if net in old.driver and old.driver[net][0] not in kept:
            instance = old.driver[net][0]
            kept.add(instance)
            stack += [other for pin, direction, other in old.pins[instance] if direction == "in"]
    print(f"patch_cone: new cone {len(new.cells)} cells, old cone {len(old.cells)} cells")
    print(f"patch_cone: {len(added)} cells put in, {len(old.cells) - len(kept)} old cells left without a load "
          f"(unless read outside the cone), {len(kept)} old cells kept, {unchanged} of {len(roots)} registers unchanged")

    if args.prove:
        if not args.prover:
            fail("--prove needs --prover")
        folder = os.path.realpath(args.prove)
        os.makedirs(os.path.join(folder, "in"), exist_ok=True)
        write_cones(os.path.join(folder, "in", "new_cone.v"), os.path.join(folder, "in", "patched_cone.v"),
                    old, new, functions, added, wiring, roots)
        prove_cones(folder, args.prover, len(roots))

    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"# Generated by eco/loop_range/patch_cone.py from {os.path.basename(args.old)} and "
                         f"{os.path.basename(args.new)}\n")
            handle.write("set patch_cells {\n")
            for instance, master in added.items():
                handle.write(f"  {{{{{instance}}} {master}}}\n")
            handle.write("}\nset patch_pins {\n")
            for instance, pin, target in wiring:
                handle.write(f"  {{{{{instance}}} {pin} {tcl_item(target)}}}\n")
            handle.write("}\nset patch_old_cells {\n")
            for instance in old.cells:
                handle.write(f"  {{{instance}}}\n")
            handle.write("}\nset patch_roots {\n")
            for register, target in roots:
                handle.write(f"  {{{{{register}}} {tcl_item(target)}}}\n")
            handle.write("}\n")


if __name__ == "__main__":
    main()
