#!/usr/bin/env python3
"""Late and early timing models with the block's on-chip variation.

OpenSTA's write_timing_model sets the constraints' timing derates aside while it builds the arcs, and
gives each output one clock-to-output table, that of its latest path. This writes two libraries from
such a model, with the derates' share of each port's timing measured on the block itself
(flow/views.tcl, model step):

  late library   setup and hold arcs shifted by the derates' share of the port's setup or hold slack;
                 clock-to-output tables as the latest derated arrival, max_clock_tree_path late-derated
  early library  the same setup and hold arcs; clock-to-output tables as the earliest derated arrival,
                 min_clock_tree_path early-derated

A clock-to-output table T(C) becomes k (T(C) - T(L + P)) + A, where L is the port's load in the
constraints, P the output pin's capacitance in the model, A the derated arrival at the port that the
library stands for (latest or earliest, measured on the block with that load) and k the design-wide cell
derate of that side. A timing tool looks the table up at the net's whole capacitance, the pin's own
included: on a routed block write_timing_model gives an output pin the capacitance of its wire inside
the block (4.1 fF for desc_valid), and a table anchored at L alone read 14 ps late there. The table
then gives the block's own arrival at the constraints' load, and keeps the derate's slope over the load.

usage: model_ocv.py MODEL SHARES LATE_LIB EARLY_LIB
SHARES holds one line a figure:
  derate late|early K
  library NAME                      (library name of the late model; the early one gets _early)
  input PORT setup|hold rise|fall SHIFT_PS        (none where no path reaches the port)
  load PORT CAP_FF                                (the output's load in the constraints)
  output PORT late|early rise|fall ARRIVAL_PS     (none where no path reaches the port)
rise and fall are the data's edge at the port: rise_constraint and cell_rise take the rise figures.
"""
import re
import sys


def fail(message):
    sys.exit(f"model_ocv: {message}")


def read_shares(path):
    derates, library, inputs, outputs, loads = {}, None, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "derate" and len(fields) == 3 and fields[1] in ("late", "early"):
                    derates[fields[1]] = float(fields[2])
                elif fields[0] == "library" and len(fields) == 2:
                    library = fields[1]
                elif (fields[0] == "input" and len(fields) == 5 and fields[2] in ("setup", "hold")
                      and fields[3] in ("rise", "fall")):
                    inputs.setdefault(fields[1], {})[(fields[2], fields[3])] = (
                        None if fields[4] == "none" else float(fields[4]))
                elif (fields[0] == "output" and len(fields) == 5 and fields[2] in ("late", "early")
                      and fields[3] in ("rise", "fall")):
                    outputs.setdefault(fields[1], {})[(fields[2], fields[3])] = (
                        None if fields[4] == "none" else float(fields[4]))
                elif fields[0] == "load" and len(fields) == 3:
                    loads[fields[1]] = float(fields[2])
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: can't read '{line.strip()}'")
    if set(derates) != {"late", "early"}:
        fail(f"{path} gives no late and early derate")
    if library is None:
        fail(f"{path} names no library")
    missing = sorted(set(outputs) - set(loads))
    if missing:
        fail(f"{path} gives no load for {missing[:5]}")
    return derates, library, inputs, outputs, loads


def interpolate(index, values, load):
    """OpenSTA's reading of a one-dimensional table: linear, and extrapolated from the end segments."""
    if len(index) != len(values) or len(index) < 2:
        fail(f"a table of {len(values)} values over {len(index)} loads")
    for position in range(1, len(index)):
        if load <= index[position] or position == len(index) - 1:
            x0, x1 = index[position - 1], index[position]
            y0, y1 = values[position - 1], values[position]
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def scale_values(text, transform):
    """Apply transform to every number of a values(...) attribute."""
    def one(match):
        return f"{transform(float(match.group(0))):.5f}"
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", one, text)


def write_model(lines, side, derates, library, inputs, outputs, loads, path):
    k = derates[side]
    out = []
    pin = None
    timing_type = None
    table = None
    seen_inputs, seen_outputs = set(), set()
    in_values = False
    for line in lines:
        stripped = line.strip()
        match = re.match(r'library\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            name = library if side == "late" else f"{library}_early"
            out.append(line.replace(match.group(1), name, 1))
            continue
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_capacitance = 0.0
        match = re.match(r"capacitance\s*:\s*([-0-9.eE+]+)\s*;", stripped)
        if match and pin is not None:
            pin_capacitance = float(match.group(1))
        if stripped.startswith("timing()"):
            timing_type = None
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(\w+)\s*\([^)]*\)\s*\{", stripped)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                         "rise_constraint", "fall_constraint"):
            table = match.group(1)
            index = None
        if stripped.startswith("index_1("):
            index = numbers(stripped[len("index_1("):])
        if stripped.startswith("index_2("):
            fail(f"pin {pin}: a two-dimensional {table} table, which this script does not adjust")
        if stripped.startswith("values(") or in_values:
            in_values = not stripped.endswith(");")
            transform = None
            if timing_type in ("setup_rising", "hold_rising") and table is not None and table.endswith("constraint"):
                key = (timing_type.split("_")[0], table.split("_")[0])
                shares = inputs.get(pin)
                if shares is None or key not in shares:
                    fail(f"no {key[0]} share for the {key[1]} of input {pin}")
                shift = shares[key]
                if shift is None:
                    fail(f"input {pin} has a {key[1]} {key[0]} arc in the model but no such path in the block")
                transform = lambda value, shift=shift: value + shift
                seen_inputs.add((pin, key))
            elif timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
                edge = table.split("_")[1]
                figures = outputs.get(pin, {}).get((side, edge))
                if figures is None:
                    fail(f"no {side} {edge} arrival for output {pin}")
                if index is None or not stripped.endswith(");"):
                    fail(f"pin {pin}: its {table} table is not one line of values over index_1")
                anchor = interpolate(index, numbers(stripped[len("values("):]), loads[pin] + pin_capacitance)
                transform = lambda value, arrival=figures, anchor=anchor: k * (value - anchor) + arrival
                seen_outputs.add((pin, edge))
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                factor = derates["early" if timing_type.startswith("min") else "late"]
                transform = lambda value, factor=factor: factor * value
            elif timing_type == "rising_edge" and table is not None and table.endswith("transition"):
                transform = None
            else:
                fail(f"pin {pin}: timing_type {timing_type}, table {table} is not one this script adjusts")
            if transform is not None:
                if "values(" in line:
                    head, _, rest = line.partition("values(")
                    line = head + "values(" + scale_values(rest, transform)
                else:
                    line = scale_values(line, transform)
        out.append(line)
    missing_inputs = {(port, key) for port, shares in inputs.items()
                      for key, value in shares.items() if value is not None} - seen_inputs
    missing_outputs = {(port, key[1]) for port, figures in outputs.items()
                       for key, value in figures.items() if key[0] == side and value is not None} - seen_outputs
    if missing_inputs or missing_outputs:
        fail(f"ports timed in the block but without an arc in the model: "
             f"{sorted(map(str, missing_inputs | missing_outputs))[:10]}")
    with open(path, "w") as handle:
        handle.writelines(out)


def main():
    if len(sys.argv) != 5:
        fail("usage: model_ocv.py MODEL SHARES LATE_LIB EARLY_LIB")
    model, shares, late, early = sys.argv[1:]
    derates, library, inputs, outputs, loads = read_shares(shares)
    with open(model) as handle:
        lines = handle.readlines()
    write_model(lines, "late", derates, library, inputs, outputs, loads, late)
    write_model(lines, "early", derates, library, inputs, outputs, loads, early)


if __name__ == "__main__":
    main()
