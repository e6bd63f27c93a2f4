#!/usr/bin/env python3
"""Spare check on the tables that scripts/spare_dump.tcl writes from a final database.

A spare is used when any of its inputs is off its island's tie nets (<island>_low, <island>_high) or
any of its outputs is connected; a tie cell is used when its net leaves its own island. The check
reports used and unused spares by kind and what is left in each register-block island (spare_reg*).
It fails unless: every island has its 13 cells by kind and master, no spare master is
fractional-drive (*xp*), no spare input is left open, every input of an unused spare is driven by its
own island's tie cell (the flip-flop's held low), every used flip-flop has CLK on a leaf net of the
ungated core_clk tree, and for every other standard cell the Manhattan distance from its centre to
the nearest unused spare of each kind is at most the bound (20 um). For each unused register-block
flip-flop it gives the Manhattan distance from its centre to the nearest pin (driver or register
clock pin) of such a leaf net; a tap along the wire can only be nearer. It fails when there is no
such leaf net or no register-block flip-flop. Writes islands.tsv (each island's cells by kind and
their centres) unless --drop ISLAND is given, which leaves one island out, as a faulty input that
must fail.
"""
import argparse, collections, sys

ISLAND = {"inv0": "INVx2", "inv1": "INVx2", "buf": "BUFx4f", "nand0": "NAND2x1", "nand1": "NAND2x1",
          "nor0": "NOR2x1", "nor1": "NOR2x1", "aoi": "AOI22x1", "oai": "OAI22x1", "xnor": "XNOR2x1",
          "dff": "SDFHx1", "tiehi": "TIEHIx1", "tielo": "TIELOx1"}
HIGH = {"inv0", "inv1", "buf"}
TIES = {"tiehi": "high", "tielo": "low"}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("folder")
    ap.add_argument("--bound-um", type=float, default=20.0)
    ap.add_argument("--drop", help="leave this island out (a faulty input)")
    a = ap.parse_args()
    faults = []
    spares, others = {}, []
    for line in open(f"{a.folder}/cells.tsv"):
        name, master, x, y, status = line.rstrip("\n").split("\t")
        if name.startswith("spare_"):
            island, _, kind = name.rpartition("_")
            if island == a.drop:
                continue
            spares[name] = (island, kind, master, float(x), float(y), status)
        else:
            others.append((name, float(x), float(y)))
    if not spares:
        print("FAIL spare_check: no spare cells")
        sys.exit(1)
    islands = collections.defaultdict(dict)
    for name, (island, kind, master, x, y, status) in spares.items():
        islands[island][kind] = master
        if kind not in ISLAND:
            faults.append(f"{name}: unknown kind {kind}")
        elif not master.startswith(ISLAND[kind] + "_") or not master.endswith("_L"):
            faults.append(f"{name}: master {master}, not LVT {ISLAND[kind]}")
        if "xp" in master:
            faults.append(f"{name}: fractional-drive master {master}")
        if status not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name}: placement {status}, not fixed")
    for island, kinds in sorted(islands.items()):
        missing = set(ISLAND) - set(kinds)
        if missing:
            faults.append(f"{island}: missing {' '.join(sorted(missing))}")

    # Used spares, from the nets on their pins
    inputs = collections.defaultdict(list)
    for line in open(f"{a.folder}/spare_inputs.tsv"):
        name, pin, driver, net = line.rstrip("\n").split("\t")
        if name in spares:
            inputs[name].append((pin, driver, net))
    outputs = collections.defaultdict(list)
    for line in open(f"{a.folder}/spare_outputs.tsv"):
        name, pin, net, loads, outside = line.rstrip("\n").split("\t")
        if name in spares:
            outputs[name].append((pin, net, int(loads), int(outside)))
    used = {}
    for name, (island, kind, master, x, y, status) in spares.items():
        if kind in TIES:
            moved = [f"{pin} on {net} ({outside} loads outside the island)" for pin, net, loads, outside in outputs[name]
                     if net != f"{island}_{TIES[kind]}" or outside]
        else:
            moved = [f"{pin} on {net}" for pin, driver, net in inputs[name] if net not in (f"{island}_low", f"{island}_high")]
            moved += [f"{pin} on {net}" for pin, net, loads, outside in outputs[name] if net != "-"]
        if moved:
            used[name] = moved
    for name in spares:
        if spares[name][1] not in TIES and name not in inputs:
            faults.append(f"{name}: no input in spare_inputs.tsv")
        for pin, driver, net in inputs[name]:
            if net == "-":
                faults.append(f"{name}/{pin}: open")

    # Unused spares' inputs on their own island's ties
    tied = 0
    for name, pins in sorted(inputs.items()):
        if name in used:
            continue
        island, kind = spares[name][0], spares[name][1]
        want = f"{island}_tiehi/H" if kind in HIGH else f"{island}_tielo/L"
        for pin, driver, net in pins:
            if driver != want:
                faults.append(f"{name}/{pin}: driven by {driver}, not {want}")
            tied += 1
    by_master = collections.Counter(v[2] for v in spares.values())
    print(f"spare_check: {len(islands)} islands, {len(spares)} cells, {len(used)} used, {tied} inputs of unused spares tied")
    for master, n in sorted(by_master.items()):
        print(f"  {master}\t{n}")
    print("  kind\tused\tunused")
    for kind in sorted(ISLAND):
        count = sum(1 for name, v in spares.items() if v[1] == kind and name in used)
        total = sum(1 for v in spares.values() if v[1] == kind)
        print(f"  {kind}\t{count}\t{total - count}")
    for name, moved in sorted(used.items()):
        print(f"  used {name}: {', '.join(moved)}")
    print("  register-block islands, unused kinds left:")
    for island in sorted(i for i in islands if i.startswith("spare_reg")):
        left = sorted(kind for kind in islands[island] if f"{island}_{kind}" not in used)
        print(f"  {island}\t{len(left)} of {len(islands[island])}\t{' '.join(left)}")

    # Nearest unused spare of each kind (inv0/inv1, nand0/nand1 and nor0/nor1 count as one kind each)
    kinds = collections.defaultdict(list)
    for name, (island, kind, master, x, y, status) in spares.items():
        if name not in used:
            kinds[kind.rstrip("01")].append((x, y))
    counted = len(spares) - len(used)
    print(f"  worst Manhattan distance from {len(others)} cells to the nearest unused spare, bound {a.bound_um} um, "
          f"over {counted} unused spares ({'every spare' if not used else 'left out: ' + ' '.join(sorted(used))}):")
    for kind in sorted({v[1].rstrip("01") for v in spares.values()}):
        points = kinds[kind]
        if not points:
            faults.append(f"{kind}: no unused spare left")
            continue
        worst, where = 0.0, ""
        for name, x, y in others:
            d = min(abs(x - px) + abs(y - py) for px, py in points)
            if d > worst:
                worst, where = d, name
        print(f"  {kind}\t{worst:.2f} um\t{where}")
        if worst > a.bound_um:
            faults.append(f"{kind}: {where} is {worst:.2f} um from the nearest spare")

    # Register-block flip-flops against the ungated core_clk leaf nets
    leaves = []
    for line in open(f"{a.folder}/clock_leaves.tsv"):
        net, registers, pin, x, y = line.rstrip("\n").split("\t")
        leaves.append((net, int(registers), pin, float(x), float(y)))
    leaf_nets = {l[0]: l[1] for l in leaves}
    print(f"  register-block flip-flops to the nearest pin of {len(leaf_nets)} ungated core_clk leaf nets:")
    reg_dffs = sorted(n for n, v in spares.items() if v[0].startswith("spare_reg") and v[1] == "dff")
    if not reg_dffs:
        faults.append("no register-block spare flip-flop (spare_reg*_dff)")
    if not leaves:
        faults.append("no ungated core_clk leaf net")
    for name in reg_dffs:
        if name in used:
            continue
        x, y = spares[name][3], spares[name][4]
        d, net, registers, pin = min((abs(x - lx) + abs(y - ly), n, r, p) for n, r, p, lx, ly in leaves)
        print(f"  {name}\t{d:.2f} um\t{net} ({registers} registers) at {pin}")

    # Used flip-flops on the ungated tree
    for name in sorted(n for n in used if spares[n][1] == "dff"):
        clock = next((net for pin, driver, net in inputs[name] if pin == "CLK"), "-")
        if clock in leaf_nets:
            print(f"  used {name}: CLK on {clock}, an ungated core_clk leaf net of {leaf_nets[clock]} registers")
        else:
            faults.append(f"{name}: used, CLK on {clock}, which is no leaf net of the ungated core_clk tree")
    if not a.drop:
        with open(f"{a.folder}/islands.tsv", "w") as f:
            f.write("# generated by scripts/spare_check.py: island, kind, master, x um, y um\n")
            for name, (island, kind, master, x, y, status) in sorted(spares.items()):
                f.write(f"{island}\t{kind}\t{master}\t{x:.3f}\t{y:.3f}\n")
    for f in faults[:20]:
        print(f"  FAULT {f}")
    if faults:
        print(f"FAIL spare_check: {len(faults)} faults")
        sys.exit(1)
    print("PASS spare_check")


if __name__ == "__main__":
    main()
