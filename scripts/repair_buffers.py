#!/usr/bin/env python3
"""Repair buffers of a layout by the stage that added them and by the net they serve, with the
cells of the designed scan enable and reset trees and the tie clusters counted apart."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_breakdown as breakdown  # noqa: E402

REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|port_scan_buffer_|memory_input_buffer)(\d+)$")
HOLD_NAME = re.compile(r"^hold(\d+)$")
# Cells of the buffer trees that the placement stage builds for scan_en and the domain resets.
# They are designed, not added by repair, and none of them is counted as a repair buffer.
TREE_NAME = re.compile(r"^(scan_enable_tree|reset_tree_[a-z_]+?)(_port)?(_inverted)?_(root|trunk_\d+|\d+(_\d+)+)(_moved_\d+_\d+)?$")
# Tie cells of the clusters that the placement stage makes on the constant nets, each for at most
# eight loads. They take the place of synthesis's tie cells and of the buffers behind them.
TIE_NAME = re.compile(r"^tie_cluster_(hi|lo)_\d+(_moved_\d+)*$")
STAGES = ["global_place", "place", "cts", "global_route", "final"]

# The placement stage's timing-driven global placement keeps the buffers of its own design
# repair, all named rebuffer. In the later stages, design repair names its buffers by the limit
# it mends and setup repair names them rebuffer, so the prefix tells the two apart there.
STEP_OF = {
    ("global_place", "rebuffer"): "design repair in global placement",
    ("place", "fanout"): "design repair after placement",
    ("place", "load_slew"): "design repair after placement",
    ("place", "max_cap"): "design repair after placement",
    ("place", "rebuffer"): "setup repair after placement",
    ("cts", "fanout"): "design repair after the clock tree",
    ("cts", "load_slew"): "design repair after the clock tree",
    ("cts", "max_cap"): "design repair after the clock tree",
    ("cts", "rebuffer"): "setup repair after the clock tree",
    ("cts", "port_scan_buffer_"): "scan port buffers of the clock-tree stage",
    ("global_route", "fanout"): "design repair after global route",
    ("global_route", "load_slew"): "design repair after global route",
    ("global_route", "max_cap"): "design repair after global route",
    ("global_route", "rebuffer"): "setup repair after global route",
    ("final", "rebuffer"): "setup repair of the ECO stage",
    ("final", "memory_input_buffer"): "memory input buffers of the ECO stage",
}

HIGH_FANOUT = 32
LONG_WIRE_UM = 400.0


def read_def(path, with_nets):
    """Components (cell and location in um) and, if asked, the pins of every net."""
    components = {}
    nets = {}
    component = re.compile(r"^\s*- (\S+) (\S+)(?: \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \S+)?.*;$")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    units = None
    section = None
    current = None
    with breakdown.open_input(path) as layout:
        for number, line in enumerate(layout, 1):
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                if not with_nets:
                    break
                section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            if section == "components":
                match = component.match(line.rstrip("\n"))
                if not match:
                    raise breakdown.InputError(f"{path}:{number}: unparsed component line: {line.strip()[:100]}")
                name = match.group(1).replace("\\", "")
                x = int(match.group(3)) / units if match.group(3) else None
                y = int(match.group(4)) / units if match.group(4) else None
                components[name] = (match.group(2), x, y)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                    stripped = stripped[2 + len(stripped.split()[1]):]
                    collecting = True
                elif current is None or not collecting:
                    continue
                head = stripped.split("+")[0]
                for inst, pin in connection.findall(head):
                    nets[current].append((inst.replace("\\", ""), pin))
                if "+" in stripped or stripped.endswith(";"):
                    collecting = False
    if units is None or not components:
        raise breakdown.InputError(f"{path}: no UNITS or COMPONENTS")
    if with_nets and not nets:
        raise breakdown.InputError(f"{path}: no NETS")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage-dir", required=True, help="folder of the stage DEFs")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--nets", type=int, default=10, help="nets listed by buffer count")
    parser.add_argument("--last-stage", default="final", choices=STAGES,
                        help="stage whose DEF is read as the layout (default final)")
    arguments = parser.parse_args()

    sizes, directions = breakdown.read_lef(arguments.lef)
    synthesized = breakdown.read_netlist(arguments.netlist)
    kinds, labels = breakdown.attribute(synthesized, directions, arguments.netlist)
    unit_of_cell = {}
    synth_net = {}
    for index, (name, cell, pins) in enumerate(synthesized):
        if kinds[index] == "macro":
            unit_of_cell[name] = "memory " + name.split("/")[1]
        elif kinds[index] == "pad":
            unit_of_cell[name] = "pad"
        elif labels[index] and labels[index][1]:
            unit_of_cell[name] = labels[index][1]
        for pin, nets in pins:
            if nets:
                synth_net[(name, pin)] = nets[0]

    # stage of each repair and hold buffer: the first stage DEF that holds its name
    first_stage = {}
    stage_counts = collections.OrderedDict()
    stages = STAGES[:STAGES.index(arguments.last_stage) + 1]
    for stage in stages:
        components, _ = read_def(os.path.join(arguments.stage_dir, stage + ".def"), False)
        names = [name for name in components if REPAIR_NAME.match(name) or HOLD_NAME.match(name)]
        for name in names:
            first_stage.setdefault(name, stage)
        stage_counts[stage] = collections.Counter(
            REPAIR_NAME.match(name).group(1) if REPAIR_NAME.match(name) else "hold" for name in names)
    final_components, nets = read_def(os.path.join(arguments.stage_dir, arguments.last_stage + ".def"), True)

    repair = {name for name in final_components if REPAIR_NAME.match(name)}
    holds = {name for name in final_components if HOLD_NAME.match(name)}
    tree_cells = collections.Counter()
    tie_cells = collections.Counter()
    for name, (cell, _, _) in final_components.items():
        match = TREE_NAME.match(name)
        if match:
            tree_cells[match.group(1)] += 1
        elif TIE_NAME.match(name):
            tie_cells["tie clusters, " + cell] += 1
        elif cell.startswith("sg13g2_tie"):
            tie_cells["other tie cells, " + cell] += 1

    # drivers and loads of every net
    driver_of = {}
    loads_of = collections.defaultdict(list)
    net_at = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_at[(inst, pin)] = net
            if inst == "PIN":
                direction = "INPUT_PORT"
            else:
                cell = final_components[inst][0]
                direction = directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))
            if direction == "OUTPUT" or direction == "INPUT_PORT":
                driver_of[net] = (inst, pin)
            elif direction in ("INPUT", "INOUT"):
                loads_of[net].append((inst, pin))

    def input_net(inst):
        return net_at.get((inst, "A"))

    # repair may place inverters in pairs as well as buffers
    def output_net(inst):
        return net_at.get((inst, "X"), net_at.get((inst, "Y")))

    # Root of every buffer tree: up through repair buffers to the first other driver
    def root_of(inst):
        seen = set()
        while inst in repair and inst not in seen:
            seen.add(inst)
            source = driver_of.get(input_net(inst))
            if source is None:
                return ("undriven", "")
            inst = source[0]
            if inst not in repair:
                return source
        return ("loop", "")

    def unit_at(inst, depth=0):
        """Unit of a cell; a cell that synthesis did not make takes that of its first driver."""
        if inst in unit_of_cell:
            return unit_of_cell[inst]
        if inst == "PIN":
            return "port"
        if depth > 20 or inst not in final_components:
            return "unknown"
        cell = final_components[inst][0]
        for pin, direction in directions.get(cell, {}).items():
            if direction == "INPUT":
                source = driver_of.get(net_at.get((inst, pin)))
                if source:
                    return unit_at(source[0], depth + 1)
        return "unknown"

    trees = collections.defaultdict(list)
    for name in repair:
        trees[root_of(name)].append(name)

    def sinks_of(root):
        found = []
        queue = [net_at.get(root)]
        visited = set()
        while queue:
            net = queue.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in loads_of.get(net, []):
                if inst in repair:
                    queue.append(output_net(inst))
                else:
                    found.append((inst, pin))
        return found

    def location(inst):
        entry = final_components.get(inst)
        return (entry[1], entry[2]) if entry and entry[1] is not None else None

    def sink_kind(sinks):
        pins = collections.Counter()
        for inst, pin in sinks:
            cell = final_components.get(inst, ("",))[0]
            if pin == "SCE" and cell.startswith("sg13g2_sdf"):
                pins["scan enable"] += 1
            elif pin in ("RESET_B", "SET_B"):
                pins["reset"] += 1
            elif pin == "GATE" and "gcp" in cell:
                pins["clock-gate enable"] += 1
            elif cell.startswith("RM_IHPSG13_"):
                pins["memory input"] += 1
            elif pin == "S" or (pin.startswith("S") and "mux" in cell):
                pins["mux select"] += 1
            elif pin == "D" or pin == "SCD":
                pins["register data"] += 1
            else:
                pins["logic"] += 1
        return pins.most_common(1)[0][0] if pins else "none"

    rows = []
    by_cause = collections.Counter()
    by_step = collections.Counter()
    by_cause_step = collections.Counter()
    long_pairs = collections.Counter()
    fanout_kinds = collections.Counter()
    logic_groups = collections.Counter()
    logic_group_nets = collections.Counter()
    short_nets = collections.Counter()
    for root, buffers in trees.items():
        sinks = sinks_of(root)
        start = location(root[0]) if root[0] != "PIN" else None
        span = 0.0
        for inst, _ in sinks:
            end = location(inst)
            if start and end:
                span = max(span, abs(end[0] - start[0]) + abs(end[1] - start[1]))
        driver_unit = unit_at(root[0]) if root[0] != "PIN" else "port " + root[1]
        load_units = collections.Counter(unit_at(inst) for inst, _ in sinks)
        kind = sink_kind(sinks)
        driver_cell = final_components.get(root[0], ("port",))[0]
        name = synth_net.get(root, net_at.get(root, "?"))
        net_cause = None
        if driver_cell.startswith("sg13g2_tie"):
            net_cause = "constant net (tie cell)"
        elif driver_cell.startswith("RM_IHPSG13_"):
            net_cause = "memory outputs"
        elif len(sinks) >= HIGH_FANOUT:
            net_cause = "high fanout"
        elif span >= LONG_WIRE_UM:
            net_cause = "long wire"
        else:
            net_cause = "short net, weak driver"
        folded = re.sub(r"\[\d+\]", "[*]", root[0]) if unit_of_cell.get(root[0]) and not re.match(r"^_\d+_$", root[0]) \
            else "logic cells"
        if kind in ("logic", "register data") and net_cause == "high fanout":
            logic_group_nets[(folded, driver_unit)] += 1
        net_steps = collections.Counter()
        for buffer in buffers:
            match = REPAIR_NAME.match(buffer)
            step = STEP_OF.get((first_stage[buffer], match.group(1)), "unknown step")
            by_step[step] += 1
            net_steps[step.split(" ")[0]] += 1
            if step.startswith("setup repair"):
                cause = "setup repair"
            elif step.startswith("scan port"):
                cause = "scan port buffers"
            else:
                cause = net_cause
            by_cause[cause] += 1
            by_cause_step[(cause, step)] += 1
            if cause == "long wire":
                ends = (driver_unit, load_units.most_common(1)[0][0] if load_units else "none")
                long_pairs[ends] += 1
            if cause == "high fanout":
                fanout_kinds[kind] += 1
                if kind in ("logic", "register data"):
                    logic_groups[(folded, driver_unit)] += 1
            if cause == "short net, weak driver":
                loads_bucket = "1" if len(sinks) == 1 else "2-7" if len(sinks) < 8 else "8-31"
                span_bucket = "under 200" if span < 200 else "200-399"
                short_nets[(loads_bucket, span_bucket)] += 1
        rows.append((len(buffers), name, root, driver_cell, driver_unit, load_units, len(sinks), span, kind, net_cause,
                     net_steps))

    print(f"repair buffers of run {arguments.run}: {len(repair)} in {arguments.last_stage}.def, "
          f"{len(holds)} hold buffers beside them")
    print()
    print(f"designed tree cells, not repair buffers: {sum(tree_cells.values())}")
    for tree, count in sorted(tree_cells.items()):
        print(f"  {count:6d}  {tree}")
    tree_fed = sum(1 for root in trees if TREE_NAME.match(root[0]))
    print(f"repair buffers on nets that a tree cell drives: {tree_fed}")
    print()
    print(f"tie cells: {sum(tie_cells.values())}")
    for kind, count in sorted(tie_cells.items()):
        print(f"  {count:6d}  {kind}")
    tie_fed = sum(len(buffers) for root, buffers in trees.items() if TIE_NAME.match(root[0]))
    print(f"repair buffers on nets that a tie cluster drives: {tie_fed}")
    print()
    print("names by the stage DEF that first holds them (present in that stage)")
    for stage, counts in stage_counts.items():
        print(f"  {stage:13s} " + " ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    print()
    print(f"repair buffers of {arguments.last_stage}.def by the step that added them")
    for step, count in by_step.most_common():
        print(f"  {count:6d} {100.0 * count / len(repair):5.1f}%  {step}")
    print()
    print(f"by cause (high fanout: {HIGH_FANOUT} or more loads; long wire: a load {LONG_WIRE_UM:.0f} um or more "
          "from the driver, Manhattan)")
    for cause, count in by_cause.most_common():
        print(f"  {count:6d} {100.0 * count / len(repair):5.1f}%  {cause}")
        for (cause_key, step), step_count in sorted(by_cause_step.items(), key=lambda item: -item[1]):
            if cause_key == cause:
                print(f"         {step_count:6d}  {step}")
    print()
    print("high-fanout buffers by the pins that their nets mostly feed")
    for kind, count in fanout_kinds.most_common():
        print(f"  {count:6d}  {kind}")
    print()
    print("high-fanout buffers on nets that feed logic, by driver (bit indices folded)")
    for group, count in logic_groups.most_common(12):
        print(f"  {count:6d}  {group[0]} ({group[1]}), {logic_group_nets[group]} nets")
    print()
    print("short-net buffers by loads and span")
    for key, count in sorted(short_nets.items()):
        print(f"  {count:6d}  {key[0]} loads, span {key[1]} um")
    print()
    print("long-wire buffers by driver unit and main load unit")
    for (driver_unit, load_unit), count in long_pairs.most_common(15):
        print(f"  {count:6d}  {driver_unit} -> {load_unit}")
    print()
    print(f"nets with the most repair buffers (of {len(rows)} nets)")
    rows.sort(key=lambda row: -row[0])
    for count, name, root, driver_cell, driver_unit, load_units, sinks, span, kind, net_cause, steps in rows[:arguments.nets]:
        loads = ", ".join(f"{unit} {number}" for unit, number in load_units.most_common(4))
        added = ", ".join(f"{step} {number}" for step, number in steps.most_common())
        print(f"  {count:5d}  {name}  driver {root[0]}/{root[1]} ({driver_cell}, {driver_unit}), "
              f"{sinks} loads mostly {kind}, span {span:.0f} um, {net_cause} ({added}); loads by unit: {loads}")
    sizes_of_trees = collections.Counter()
    for row in rows:
        bucket = "1" if row[0] == 1 else "2-4" if row[0] <= 4 else "5-19" if row[0] <= 19 else "20 or more"
        sizes_of_trees[bucket] += row[0]
    print()
    print("buffers by the number of buffers on their net: " +
          ", ".join(f"{bucket} {sizes_of_trees[bucket]}" for bucket in ["1", "2-4", "5-19", "20 or more"]))


if __name__ == "__main__":
    try:
        main()
    except breakdown.InputError as error:
        print(f"repair buffers: {error}", file=sys.stderr)
        sys.exit(1)
