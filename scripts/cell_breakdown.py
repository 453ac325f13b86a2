#!/usr/bin/env python3
"""Cells and registers of bridge_chip by unit and by storage item, and the placed cells by kind."""

import argparse
import collections
import re
import sys
import textwrap

# Units by instance path; the longest matching prefix wins. Paths are taken without the leading
# backslash of an escaped name.
UNITS = [
    ("tag_table", "u_core/u_uas_unit/u_tag_table/"),
    ("uas_unit", "u_core/u_uas_unit/"),
    ("usb_fifo_port", "u_core/u_usb_fifo_port/"),
    ("cmd_builder", "u_core/u_cmd_builder/"),
    ("correlator", "u_core/u_correlator/"),
    ("tlp_unit", "u_core/u_tlp_unit/"),
    ("xbar", "u_core/u_xbar/"),
    ("config_regs", "u_core/u_config_regs/"),
    ("spi_slave", "u_core/u_spi_slave/"),
    ("clock_reset", "u_core/u_clock_reset/"),
    ("SRAM macros", "u_core/u_bank"),
    ("SRAM macros", "u_core/u_sq_mem/"),
    ("SRAM macros", "u_core/u_prp_mem/"),
    ("SRAM macros", "u_core/u_cq_mem/"),
    ("bridge_core top", "u_core/"),
    ("pad ring", "u_pad_"),
]
UNIT_ORDER = ["usb_fifo_port", "uas_unit", "tag_table", "cmd_builder", "correlator", "tlp_unit",
              "xbar", "config_regs", "spi_slave", "clock_reset", "bridge_core top"]

# Storage items: unit and register name pattern, matched against the path below u_core/.
# Every register must match at most one pattern; registers that match none are counted
# under "other".
ITEMS = [
    ("USB I/O registers", "usb_fifo_port", r"^u_usb_fifo_port/io_"),
    ("USB crossings", "usb_fifo_port",
     r"^u_usb_fifo_port/u_(allowance|command|data_in|data_out|order|ready|status)_queue/"),
    ("USB landing buffers", "usb_fifo_port", r"^u_usb_fifo_port/u_(command|data_out)_landing/"),
    ("USB bus and IU control", "usb_fifo_port", r"^u_usb_fifo_port/(?!io_)[^/]+$"),
    ("IU parsing and status fields", "uas_unit", r"^u_uas_unit/[^/]+$"),
    ("status queue", "uas_unit", r"^u_uas_unit/u_status_queue/"),
    ("data mover", "uas_unit", r"^u_uas_unit/u_data_mover/"),
    ("tag table", "tag_table", r"^u_uas_unit/u_tag_table/"),
    ("command engine, waiting commands", "cmd_builder", r"^u_cmd_builder/wait_"),
    ("command engine, sub-commands", "cmd_builder", r"^u_cmd_builder/sub_"),
    ("command engine, pages", "cmd_builder", r"^u_cmd_builder/page_"),
    ("command engine, builder control", "cmd_builder", r"^u_cmd_builder/(?!wait_|sub_|page_)"),
    ("command engine, correlator", "correlator", r"^u_correlator/"),
    ("TLP receive ring, framing and credits", "tlp_unit", r"^u_tlp_unit/u_receive/"),
    ("inbound crossing", "tlp_unit", r"^u_tlp_unit/u_inbound_fifo/"),
    ("TLP execution and queue memory reads", "tlp_unit", r"^u_tlp_unit/u_(execute|queue_memory)/"),
    ("outbound TLP builder", "tlp_unit", r"^u_tlp_unit/u_outbound/"),
    ("outbound crossing", "tlp_unit", r"^u_tlp_unit/u_outbound_fifo/"),
    ("TLP transmitter", "tlp_unit", r"^u_tlp_unit/u_transmit/"),
    ("crossbar bank write registers", "xbar",
     r"^u_xbar/(address_q|write_data_q|byte_enable_q|chip_enable_q|write_enable_q)\["),
    ("crossbar read data registers", "xbar", r"^u_xbar/read_data_q\["),
    ("crossbar arbitration", "xbar",
     r"^u_xbar/(?!(address_q|write_data_q|byte_enable_q|chip_enable_q|write_enable_q|read_data_q)\[)"),
    ("configuration registers", "config_regs", r"^u_config_regs/"),
    ("SPI slave", "spi_slave", r"^u_spi_slave/"),
    ("clock and reset", "clock_reset", r"^u_clock_reset/"),
]
OTHER = "other"
UNATTRIBUTED = "no register in reach"

REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp")

# Kinds of the placed instances. Fill, pads and macros are taken by cell first, then the
# instances that synthesis named, then the layout's own cells by name. An instance that
# matches none stops the script.
PLACED_KINDS = [
    ("decap cells", "cell", r"^sg13g2_decap_"),
    ("fill cells", "cell", r"^sg13g2_fill_"),
    ("antenna diodes", "cell", r"^sg13g2_antennanp$"),
    ("SRAM macros", "cell", r"^RM_IHPSG13_"),
    ("I/O pads", "cell", r"^sg13g2_IOPad"),
    ("pad ring corners", "cell", r"^sg13g2_Corner$"),
    ("pad ring fillers", "cell", r"^sg13g2_Filler\d+$"),
    ("bond pads", "cell", r"^bondpad_"),
    ("scan lockup latches and their ties", "name", r"^scan_lockup_"),
    ("clock tree buffers and delay cells", "name",
     r"^clkbuf_|_clock_buffer_|_clock_delay_\d+$|^core_watch_clock_root$|^memory_feed_buffer_|^skew_balance_"),
    ("scan enable and reset tree buffers", "name", r"^(scan_enable_tree|reset_tree)_"),
    ("tie clusters", "name", r"^tie_cluster_(hi|lo)_"),
    ("hold buffers", "name", r"^hold\d+$"),
    ("repair buffers (slew, load, fanout, setup)", "name",
     r"^(rebuffer|fanout|load_slew|max_cap|port_scan_buffer_|memory_input_buffer)\d+$"),
    ("logic rebuilt by timing repair", "name", r"^remap\d+$"),
    ("tie cells at the SRAM pins", "name", r"^u_core/u_(bank\d|sq_mem|prp_mem|cq_mem)/u_macro_\d+$"),
]
NOT_STANDARD = {"decap cells", "fill cells", "SRAM macros", "I/O pads", "pad ring corners",
                "pad ring fillers", "bond pads", "antenna diodes"}

BEGIN_MARK = ".. cell_breakdown begin"
END_MARK = ".. cell_breakdown end"


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    """Macro sizes (um) and pin directions."""
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open_input(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    # bus pins are listed bit by bit, and the netlist connects them as one port
                    port = re.sub(r"\[\d+\]$", "", pin)
                    direction = words[1].rstrip(";")
                    if directions[macro].get(port, direction) != direction:
                        raise InputError(f"{path}:{number}: bits of {macro} {port} differ in direction")
                    directions[macro][port] = direction
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        raise InputError("no MACRO with a SIZE in the LEF files")
    return sizes, directions


def plain(name):
    return name[1:] if name.startswith("\\") else name


NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ_]+|[{},]")


def nets_of(expression, where):
    nets = []
    position = 0
    text = expression.strip()
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = NET_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: unparsed connection: {expression}")
        token = match.group(0)
        position = match.end()
        if token in "{}," or "'" in token:
            continue
        nets.append(token.rstrip())
    return nets


def read_netlist(path):
    """Instances of a flat gate-level netlist: name, cell, and (pin, nets) pairs."""
    instances = []
    declaration = re.compile(r"^  (wire|input|output|inout) (\[\d+:\d+\] )?(\\\S+ |[\w$]+ ?);$")
    header = re.compile(r"^  ([\w$]+) (\\\S+ +|[\w$]+ +)\($")
    connection = re.compile(r"^    \.([\w$]+)\((.*)\),?$")
    current = None
    in_module_header = False
    modules = 0
    with open_input(path) as netlist:
        for number, line in enumerate(netlist, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if current is not None:
                match = connection.match(line)
                if match:
                    current[2].append((match.group(1), nets_of(match.group(2), where)))
                    continue
                if line == "  );":
                    instances.append(current)
                    current = None
                    continue
                raise InputError(f"{where}: unparsed line inside instance {current[0]}: {line[:100]}")
            if in_module_header:
                if line.rstrip().endswith(");"):
                    in_module_header = False
                continue
            if not line.strip() or re.match(r"^/\*.*\*/$", line) or line.startswith("//"):
                continue
            if line.startswith("module "):
                modules += 1
                in_module_header = not line.rstrip().endswith(");")
                continue
            if line == "endmodule":
                continue
            if declaration.match(line):
                continue
            match = header.match(line)
            if match:
                current = (plain(match.group(2).strip()), match.group(1), [])
                continue
            raise InputError(f"{where}: unparsed line: {line[:100]}")
    if current is not None:
        raise InputError(f"{path}: ends inside instance {current[0]}")
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist of one was expected")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_def_components(path):
    components = []
    expected = None
    component = re.compile(r"^\s*- (\S+) (\S+)( \+ .*)? ;$")
    with open_input(path) as layout:
        inside = False
        for number, line in enumerate(layout, 1):
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: unparsed component line: {line.strip()[:100]}")
            components.append((match.group(1).replace("\\", ""), match.group(2)))
    if expected is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise InputError(f"{path}: COMPONENTS says {expected}, read {len(components)}")
    return components


def unit_of(name):
    best = None
    for unit, prefix in UNITS:
        if name.startswith(prefix) and (best is None or len(prefix) > len(best[1])):
            best = (unit, prefix)
    return best[0] if best else None


def item_of(name, unit, where):
    local = name[len("u_core/"):] if name.startswith("u_core/") else name
    found = [(item, item_unit) for item, item_unit, pattern in ITEMS if re.search(pattern, local)]
    if len(found) > 1:
        raise InputError(f"{where}: register {name} matches items {', '.join(i for i, _ in found)}")
    if not found:
        return (OTHER, unit)
    item, item_unit = found[0]
    if item_unit != unit:
        raise InputError(f"{where}: register {name} of unit {unit} matches item {item} of {item_unit}")
    return (item, unit)


def normalize(votes):
    total = sum(votes.values())
    if total == 0:
        return {}
    kept = {label: weight / total for label, weight in votes.items() if weight / total >= 0.005}
    total = sum(kept.values())
    return {label: weight / total for label, weight in kept.items()}


def mix(distributions):
    votes = collections.Counter()
    count = 0
    for distribution in distributions:
        if distribution:
            count += 1
            for label, weight in distribution.items():
                votes[label] += weight
    return normalize(votes) if count else {}


def best_label(distribution, allowed=None, size=None):
    """Label of the largest weight; among equal weights, that of the larger item."""
    candidates = {label: weight for label, weight in distribution.items()
                  if allowed is None or allowed(label)}
    if not candidates:
        return None, []
    top = max(candidates.values())
    tied = sorted(label for label, weight in candidates.items() if weight > top - 1e-9)
    if size:
        tied.sort(key=lambda label: -size[label])
    return tied[0], tied


def attribute(instances, directions, netlist_path):
    """Storage item of every synthesized instance.

    A register takes its item from its name. A logic cell goes to the item with the largest share of
    its inputs, where every input weighs the same and an input from another logic cell passes on that
    cell's shares. A tie is settled the same way by its loads, then by the larger item, and a cell
    with no register behind its inputs takes its loads alone. A named cell that is not a register (a clock gate or clock mux) goes to the item
    among its own unit's that it drives most.
    """
    kinds = []
    labels = [None] * len(instances)
    driver = {}
    sinks = collections.defaultdict(list)
    for index, (name, cell, pins) in enumerate(instances):
        where = f"{netlist_path}: instance {name}"
        if cell not in directions:
            raise InputError(f"{where}: cell {cell} has no pin directions in the LEF files")
        unit = unit_of(name)
        if cell.startswith("RM_IHPSG13_"):
            kinds.append("macro")
        elif cell.startswith("sg13g2_IOPad"):
            kinds.append("pad")
        elif REGISTER_CELL.match(cell):
            if unit is None:
                raise InputError(f"{where}: register outside every unit")
            kinds.append("register")
            labels[index] = item_of(name, unit, where)
        elif unit is not None:
            kinds.append("named")
        elif re.match(r"^_\d+_$", name):
            kinds.append("logic")
        else:
            raise InputError(f"{where}: name neither in a unit nor generated")
        for pin, nets in pins:
            direction = directions[cell].get(pin)
            if direction is None:
                raise InputError(f"{where}: cell {cell} has no pin {pin} in the LEF files")
            for net in nets:
                if direction == "OUTPUT":
                    if net in driver:
                        raise InputError(f"{where}: net {net} has a second driver")
                    driver[net] = index
                elif direction == "INPUT":
                    sinks[net].append(index)

    # order of the logic and named cells, drivers first
    combinational = [i for i, kind in enumerate(kinds) if kind in ("logic", "named")]
    fanins = collections.defaultdict(list)
    fanouts = collections.defaultdict(list)
    pending = {}
    for index in combinational:
        name, cell, pins = instances[index]
        sources = []
        for pin, nets in pins:
            if directions[cell][pin] == "INPUT":
                sources.extend(driver[net] for net in nets if net in driver)
        fanins[index] = sources
        pending[index] = sum(1 for source in sources if kinds[source] in ("logic", "named"))
        for source in sources:
            fanouts[source].append(index)
    order = [index for index in combinational if pending[index] == 0]
    for index in order:
        for load in fanouts[index]:
            if kinds[load] in ("logic", "named"):
                pending[load] -= 1
                if pending[load] == 0:
                    order.append(load)
    if len(order) != len(combinational):
        looped = [instances[i][0] for i in combinational if pending[i] > 0][:5]
        raise InputError(f"{netlist_path}: combinational loop through {', '.join(looped)}")

    def own(index):
        return {labels[index]: 1.0}

    fanin_cone = {}
    for index in order:
        fanin_cone[index] = mix(own(source) if kinds[source] == "register" else fanin_cone.get(source, {})
                                for source in fanins[index] if kinds[source] in ("register", "logic", "named"))
    load_cone = {}
    for index in reversed(order):
        name, cell, pins = instances[index]
        loads = []
        for pin, nets in pins:
            if directions[cell][pin] == "OUTPUT":
                for net in nets:
                    loads.extend(sinks.get(net, []))
        load_cone[index] = mix(own(load) if kinds[load] == "register" else load_cone.get(load, {})
                               for load in loads if kinds[load] in ("register", "logic", "named"))

    size = collections.Counter(labels[i] for i, kind in enumerate(kinds) if kind == "register")
    for index in order:
        name = instances[index][0]
        if kinds[index] == "named":
            unit = unit_of(name)
            label, _ = best_label(load_cone[index], lambda label: label[1] == unit, size)
            if label is None:
                label, _ = best_label(fanin_cone[index], lambda label: label[1] == unit, size)
            labels[index] = label or (OTHER, unit)
            continue
        label, tied = best_label(fanin_cone[index], None, size)
        if len(tied) > 1:
            label, _ = best_label({t: load_cone[index].get(t, 0.0) for t in tied}, None, size)
        elif label is None:
            label, _ = best_label(load_cone[index], None, size)
        labels[index] = label or (UNATTRIBUTED, None)
    return kinds, labels


def table(header, rows, title=None):
    """A reStructuredText simple table."""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [f".. table:: {title}", ""]
    indent = "   " if title else ""
    lines.append(indent + rule)
    lines.append(indent + " ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip())
    lines.append(indent + rule)
    for row in text[1:]:
        lines.append(indent + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(indent + rule)
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 100, break_on_hyphens=False) + "\n"


def number(value):
    return f"{value:,.0f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def report(netlist_path, def_path, lef_paths, run, groups_path):
    sizes, directions = read_lef(lef_paths)
    instances = read_netlist(netlist_path)
    kinds, labels = attribute(instances, directions, netlist_path)
    components = read_def_components(def_path)
    for name, cell in components:
        if cell not in sizes:
            raise InputError(f"{def_path}: cell {cell} of {name} has no SIZE in the LEF files")

    placed_names = {name for name, _ in components}
    item_unit = {item: unit for item, unit, _ in ITEMS}

    # by unit
    by_unit = collections.defaultdict(lambda: collections.Counter())
    totals = collections.Counter()
    for index, (name, cell, _) in enumerate(instances):
        kind = kinds[index]
        area = sizes[cell]
        if kind == "macro":
            unit = "SRAM macros"
        elif kind == "pad":
            unit = "pad ring"
        else:
            unit = labels[index][1] or UNATTRIBUTED
        counts = by_unit[unit]
        counts["cells"] += 1
        counts["area"] += area
        if kind == "register":
            counts["registers"] += 1
        elif CLOCK_GATE_CELL.match(cell):
            counts["clock gates"] += 1
        if name in placed_names:
            counts["placed"] += 1
        totals["cells"] += 1
        totals["area"] += area
        totals["registers"] += kind == "register"
        totals["placed"] += name in placed_names
    standard_area = sum(c["area"] for u, c in by_unit.items() if u not in ("SRAM macros", "pad ring"))
    unit_rows = []
    for unit in UNIT_ORDER + [UNATTRIBUTED, "SRAM macros", "pad ring"]:
        if unit not in by_unit:
            continue
        counts = by_unit[unit]
        logic = counts["cells"] - counts["registers"] - counts["clock gates"]
        if unit in ("SRAM macros", "pad ring"):
            unit_rows.append([unit, "", "", "", number(counts["cells"]), number(counts["area"]), "",
                              number(counts["placed"])])
            continue
        unit_rows.append([unit, number(counts["registers"]), number(counts["clock gates"]), number(logic),
                          number(counts["cells"]), number(counts["area"]), share(counts["area"], standard_area),
                          number(counts["placed"])])
    gates = sum(c["clock gates"] for c in by_unit.values())
    logic = sum(c["cells"] - c["registers"] - c["clock gates"] for u, c in by_unit.items()
                if u not in ("SRAM macros", "pad ring"))
    unit_rows.append(["total", number(totals["registers"]), number(gates), number(logic),
                      number(totals["cells"]), number(totals["area"]), "", number(totals["placed"])])

    # by storage item
    by_item = collections.defaultdict(collections.Counter)
    other_groups = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    for index, (name, cell, _) in enumerate(instances):
        if kinds[index] in ("macro", "pad"):
            continue
        item = labels[index][0]
        counts = by_item[item]
        counts["area"] += sizes[cell]
        if kinds[index] == "register":
            counts["registers"] += 1
            group = re.sub(r"\$_.*$", "", name)
            group = re.sub(r"\[\d+\]", "[]", group)
            groups[group][item] += 1
            if item == OTHER:
                other_groups[group] += 1
        else:
            counts["cells"] += 1
    item_rows = []
    patterns = {item: pattern for item, _, pattern in ITEMS}
    for item, unit, _ in ITEMS:
        counts = by_item[item]
        item_rows.append([item, unit, number(counts["registers"]), number(counts["cells"]),
                          number(counts["area"]), share(counts["area"], standard_area)])
    for item in (OTHER, UNATTRIBUTED):
        counts = by_item[item]
        item_rows.append([item, "", number(counts["registers"]), number(counts["cells"]),
                          number(counts["area"]), share(counts["area"], standard_area)])
    item_rows.append(["total", "", number(sum(c["registers"] for c in by_item.values())),
                      number(sum(c["cells"] for c in by_item.values())),
                      number(sum(c["area"] for c in by_item.values())), ""])
    pattern_rows = [[item, "``" + patterns[item] + "``"] for item, _, _ in ITEMS]

    # placed cells by kind
    synthesized = {name: index for index, (name, _, _) in enumerate(instances)}
    placed = collections.defaultdict(collections.Counter)
    for name, cell in components:
        kind = None
        for label, field, pattern in PLACED_KINDS:
            if label in NOT_STANDARD and re.search(pattern, cell if field == "cell" else name):
                kind = label
                break
        if kind is None and name in synthesized:
            kind = "registers (scan flops) from synthesis" if REGISTER_CELL.match(cell) else \
                "clock gates from synthesis" if CLOCK_GATE_CELL.match(cell) else "logic cells from synthesis"
        if kind is None:
            for label, field, pattern in PLACED_KINDS:
                if re.search(pattern, cell if field == "cell" else name):
                    kind = label
                    break
        if kind is None:
            raise InputError(f"{def_path}: no kind for component {name} ({cell})")
        placed[kind]["cells"] += 1
        placed[kind]["area"] += sizes[cell]
    standard_kinds = ["registers (scan flops) from synthesis", "clock gates from synthesis",
                      "logic cells from synthesis"] + \
        [label for label, _, _ in PLACED_KINDS if label not in NOT_STANDARD]
    placed_rows = []
    standard = collections.Counter()
    for kind in standard_kinds:
        counts = placed[kind]
        placed_rows.append([kind, number(counts["cells"]), number(counts["area"])])
        standard.update(counts)
    placed_rows.append(["standard cells placed", number(standard["cells"]), number(standard["area"])])
    for kind in ["antenna diodes", "decap cells", "fill cells", "SRAM macros", "I/O pads", "pad ring corners",
                 "pad ring fillers", "bond pads"]:
        counts = placed[kind]
        placed_rows.append([kind, number(counts["cells"]), number(counts["area"])])
    placed_rows.append(["components", number(len(components)), number(sum(c["area"] for c in placed.values()))])
    removed = [cell for index, (name, cell, _) in enumerate(instances)
               if name not in placed_names and kinds[index] not in ("macro", "pad")]
    removed_buffers = sum(1 for cell in removed if re.match(r"^sg13g2_(buf|inv)_", cell))

    out = []
    out.append(paragraph(f"The tables up to the end of this section are written by scripts/cell_breakdown.py "
                         f"(make cell-breakdown) from the synthesized netlist (synth.v) and the routed DEF "
                         f"(final.def) of run {run}."))
    out.append(table(["unit", "registers", "clock gates", "logic", "cells", "area um2", "of std cells",
                      f"placed in {run}"], unit_rows, f"Synthesized cells by unit, run {run}"))
    out.append(table(["storage item", "unit", "registers", "logic and gates", "area um2", "of std cells"], item_rows,
                     f"Registers and the logic attributed to them by storage item, run {run}"))
    other_text = ", ".join(f"{group} ({count})" for group, count in sorted(other_groups.items()))
    out.append(paragraph(f"Registers under other: {other_text or 'none'}."))
    out.append(table(["storage item", "register name pattern, below u_core/"], pattern_rows,
                     "Name patterns of the storage items"))
    out.append(table(["kind", "cells", "area um2"], placed_rows, f"Placed cells by kind, run {run}"))
    out.append(paragraph(f"{number(len(removed))} synthesized cells, {number(removed_buffers)} of them buffers and "
                         f"inverters, were removed by the layout and are not in {run}."))

    if groups_path:
        with open(groups_path, "w") as listing:
            listing.write("# register group, registers, storage item\n")
            for group in sorted(groups):
                for item, count in groups[group].items():
                    listing.write(f"{group}\t{count}\t{item}\n")
    return "\n".join(out)


def update(document, text):
    with open_input(document) as source:
        content = source.read()
    begin = content.find(BEGIN_MARK)
    end = content.find(END_MARK)
    if begin < 0 or end < begin:
        raise InputError(f"{document}: no '{BEGIN_MARK}' ... '{END_MARK}' block")
    begin = content.index("\n", begin) + 1
    with open(document, "w") as target:
        target.write(content[:begin] + "\n" + text + "\n" + content[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist (synth.v)")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF (final.def)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--run", required=True, help="run name for the table titles")
    parser.add_argument("--groups", help="write every register group and its storage item to this file")
    parser.add_argument("--update", help="replace the marked block of this document")
    arguments = parser.parse_args()
    try:
        text = report(arguments.netlist, arguments.layout, arguments.lef, arguments.run, arguments.groups)
        if arguments.update:
            update(arguments.update, text)
        else:
            sys.stdout.write(text)
    except InputError as error:
        print(f"CELL-BREAKDOWN FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
