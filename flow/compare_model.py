#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# TOLERANCE
# The model and the block's own figures come from the same SPEF and kit
# tables at one corner, both without derates. Setup, hold and insertion delay
# are scalars in the model, and an output table is read on a straight line
# between load points; 1 ps covers the rounding and that line. An output arc
# also lumps the port's net into its driver's load and so misses the wire
# delay from the driver to the pin, which is added to that output's
# tolerance. A faulty model is off by tens of picoseconds or more: a driving
# cell counted into every arc (about 25 ps), ideal clocks (the whole insertion
# delay) or the slow clock-to-output in a fast view.
TOLERANCE_PS = 1.0

JUDGED = ("setup", "hold", "output_max", "latency_min", "latency_max")
# An early model (flow/early_model.py) is judged on its early arcs instead.
JUDGED_EARLY = ("setup", "hold", "output_min", "latency_min", "latency_max")
CHECK_TITLES = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock to output",
    "output_min": "clock to output, early",
    "latency_min": "insertion delay, min",
    "latency_max": "insertion delay, max",
    "output_wire": "output wire",
}

# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"]+|[{}();:,]')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            attributes[name] = value
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            inner_attributes, inner_groups, position = parse_group(tokens, position + 1)
            groups.append((name, arguments, inner_attributes, inner_groups))
        else:
            attributes[name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return attributes, groups, position


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def table_value(group, templates, load):
    name, arguments, attributes, _ = group
    values = numbers(attributes["values"])
    if len(values) == 1:
        return values[0]
    if "index_1" in attributes:
        index = numbers(attributes["index_1"])
    else:
        index = templates[arguments[0]]
    if len(index) != len(values):
        raise ValueError(f"{name} has {len(values)} values for {len(index)} load points")
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def pins_of(groups):
    for name, arguments, attributes, inner in groups:
        if name == "pin":
            yield arguments[0], attributes, inner
        elif name == "bus":
            yield from pins_of(inner)


def read_model(path, loads, early=False):
    with open(path) as handle:
        attributes, groups, _ = parse_group(tokenize(handle.read()), 0)
    if len(groups) != 1 or groups[0][0] != "library":
        raise ValueError(f"{path} holds no single library group")
    library = groups[0]
    templates = {}
    cells = []
    for name, arguments, attributes, inner in library[3]:
        if name == "lu_table_template":
            templates[arguments[0]] = numbers(attributes["index_1"])
        elif name == "cell":
            cells.append((arguments[0], inner))
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    cell_name, cell_groups = cells[0]

    figures = {}
    table_edges = {
        "rise_constraint": "rise", "fall_constraint": "fall",
        "cell_rise": "rise", "cell_fall": "fall",
    }
    for pin, pin_attributes, pin_groups in pins_of(cell_groups):
        for name, _, timing, tables in pin_groups:
            if name != "timing":
                continue
            kind = timing.get("timing_type", "combinational")
            related = timing.get("related_pin", pin)
            if kind in ("setup_rising", "hold_rising"):
                checks = [kind.split("_")[0]]
            elif kind == "rising_edge":
                checks = ["output_min"] if early else ["output_max", "output_min"]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                checks = ["latency_" + kind[:3]]
            else:
                raise ValueError(f"{path}: pin {pin} has an arc of type {kind}, which the check does not read")
            for table in tables:
                if table[0] not in table_edges:
                    continue
                # The top adds the pin's own capacitance to the load of its net.
                load = loads.get(pin, 0.0) + float(pin_attributes.get("capacitance", 0.0))
                value = table_value(table, templates, load)
                for check in checks:
                    figures[(check, pin, related, table_edges[table[0]])] = value
    return cell_name, figures


# BLOCK
def read_block(path):
    figures = {}
    derated = {}
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            check, port, clock, edge, nominal, with_derates, load = fields
            key = (check, port, clock, edge)
            figures[key] = float(nominal)
            derated[key] = float(with_derates)
            if check.startswith("output"):
                loads[port] = float(load)
    return figures, derated, loads


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="Compare a block timing model with the block's own timing.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--block", required=True, help="figures written by flow/block_timing.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--early", action="store_true",
                        help="the model is the early one: judge its arcs as the early clock to output")
    options = parser.parse_args()
    judged_checks = JUDGED_EARLY if options.early else JUDGED

    try:
        block, derated, loads = read_block(options.block)
        cell, model = read_model(options.lib, loads, options.early)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {options.corner}: {error}")
        return 1
    if not block:
        print(f"FAIL {options.corner}: {options.block} holds no figures")
        return 1

    # PAIRS
    problems = []
    rows = defaultdict(lambda: {"ports": set(), "model": [], "block": [], "difference": 0.0, "ocv": 0.0,
                                "tolerance": 0.0})
    worst = (0.0, None)
    for key in sorted(set(block) | set(model)):
        check, port, clock, edge = key
        judged = check in judged_checks
        if key not in model:
            if judged:
                problems.append(f"{check} {port} {edge} against {clock}: the block has it, the model not")
            continue
        if key not in block:
            if judged:
                problems.append(f"{check} {port} {edge} against {clock}: the model has it, the block not")
            continue
        difference = model[key] - block[key]
        tolerance = TOLERANCE_PS
        if check == "output_max":
            tolerance += block.get(("output_wire", port, clock, edge), 0.0)
        row = rows[(group_name(port), clock, check)]
        row["tolerance"] = max(row["tolerance"], tolerance)
        row["ports"].add(port)
        row["model"].append(model[key])
        row["block"].append(block[key])
        if abs(difference) > abs(row["difference"]):
            row["difference"] = difference
        ocv = derated[key] - block[key]
        if abs(ocv) > abs(row["ocv"]):
            row["ocv"] = ocv
        if judged and abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if judged and abs(difference) > tolerance:
            problems.append(f"{CHECK_TITLES[check]} {port} {edge} against {clock}: "
                            f"model {model[key]:.2f} ps, block {block[key]:.2f} ps, tolerance {tolerance:.2f} ps")

    # TABLE
    print(f"Timing model {cell} against the routed block, {options.corner} corner (ps)")
    header = ("group", "clock", "check", "ports", "model", "block", "difference", "tolerance", "OCV share")
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    order = {check: index for index, check in enumerate(CHECK_TITLES)}
    for (group, clock, check) in sorted(rows, key=lambda item: (order[item[2]], item[1], item[0])):
        row = rows[(group, clock, check)]
        pick = min if check == "latency_min" or check == "output_min" else max
        limit = f"{row['tolerance']:.2f}" if check in judged_checks else "not judged"
        print(f"| {group} | {clock} | {CHECK_TITLES[check]} | {len(row['ports'])} | {pick(row['model']):.2f} | "
              f"{pick(row['block']):.2f} | {row['difference']:+.2f} | {limit} | {row['ocv']:+.2f} |")
    print()
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    where = ""
    if worst[1]:
        check, port, clock, edge = worst[1]
        where = f" ({CHECK_TITLES[check]} of {port}, {edge})"
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} {options.corner}: largest difference {worst[0]:+.2f} ps{where}, "
          f"tolerance {TOLERANCE_PS:.1f} ps, {len(problems)} over it or unmatched")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
