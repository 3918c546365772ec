#!/usr/bin/env python3
"""Write a level's timing view with slew-indexed setup and hold tables.

Usage: view_tables.py MODEL.lib CHECKS.tsv OUT.lib

MODEL.lib is write_timing_model's view of one corner, whose setup_rising and hold_rising arcs hold one scalar value
each. CHECKS.tsv (flow/view_checks.tcl, same session) holds each input's setup and hold margins at a grid of input
slews and clock-pin slews with the SDC's derates, and at one point ("plain") without derates at zero slew, which is
write_timing_model's own run. Every scalar of the model must equal its plain margin within 0.05 ps; the script stops
on any that differs, on an arc with no margins, on margins with no arc and on any line it cannot read. Each scalar is
then replaced by a table over constrained_pin_transition (index_1, the input's slew) and related_pin_transition
(index_2, the clock pin's slew). Other arcs (clock to output, the clock tree's paths) are kept as written.
"""
import os
import re
import sys

TOLERANCE = 0.05
TEMPLATE = "check_slew"


def fail(message):
    sys.exit(f"view_tables: {message}")


def read_checks(path):
    """Return ({(pin, check, rf): margin} of the plain point, {(pin, check, rf): {(data, clock): margin}}, slews)."""
    plain = {}
    grid = {}
    data_slews = []
    clock_slews = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall"):
                fail(f"{path}:{number}: unreadable line {line!r}")
            point, pin, check, rf, margin = fields
            if margin == "none":
                value = None
            else:
                try:
                    value = float(margin)
                except ValueError:
                    fail(f"{path}:{number}: unreadable margin {margin!r}")
            key = (pin, check, rf)
            if point == "plain":
                plain[key] = value
                continue
            match = re.fullmatch(r"([0-9.]+)/([0-9.]+)", point)
            if not match:
                fail(f"{path}:{number}: unreadable point {point!r}")
            data, clock = float(match.group(1)), float(match.group(2))
            if data not in data_slews:
                data_slews.append(data)
            if clock not in clock_slews:
                clock_slews.append(clock)
            grid.setdefault(key, {})[(data, clock)] = value
    if not plain or not grid:
        fail(f"{path}: no plain point or no grid")
    return plain, grid, sorted(data_slews), sorted(clock_slews)


def number_list(values):
    return ", ".join(f"{value:g}" for value in values)


def table(kind, values, data_slews, clock_slews, indent):
    rows = ", ".join('"' + ", ".join(f"{values[(d, c)]:.5f}" for c in clock_slews) + '"' for d in data_slews)
    return (f"{indent}{kind}({TEMPLATE}) {{\n"
            f"{indent}  index_1(\"{number_list(data_slews)}\");\n"
            f"{indent}  index_2(\"{number_list(clock_slews)}\");\n"
            f"{indent}  values({rows});\n"
            f"{indent}}}\n")


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[2])
    model_path, checks_path, out_path = sys.argv[1:]
    plain, grid, data_slews, clock_slews = read_checks(checks_path)
    with open(model_path) as stream:
        text = stream.read()

    templates = list(re.finditer(r"^  lu_table_template\(", text, re.M))
    if not templates:
        fail(f"{model_path}: no lu_table_template")
    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f"    variable_2 : related_pin_transition;\n"
                f"    index_1(\"{number_list(data_slews)}\");\n"
                f"    index_2(\"{number_list(clock_slews)}\");\n"
                f"  }}\n")
    text = text[:templates[0].start()] + template + text[templates[0].start():]

    arc = re.compile(
        r"^(?P<indent> +)timing\(\) \{\n"
        r"(?P=indent)  related_pin : \"clk\";\n"
        r"(?P=indent)  timing_type : (?P<type>setup|hold)_rising;\n"
        r"(?P<body>(?:(?P=indent)  (?:rise|fall)_constraint\(scalar\) \{\n"
        r"(?P=indent)    values\(\"[-0-9.e]+\"\);\n"
        r"(?P=indent)  \}\n)+)"
        r"(?P=indent)\}\n", re.M)
    constraint = re.compile(r"(rise|fall)_constraint\(scalar\) \{\n\s*values\(\"([-0-9.e]+)\"\);")
    pin_starts = [(m.start(), m.group(1)) for m in re.finditer(r"^    pin\(\"([^\"]+)\"\) \{", text, re.M)]

    def pin_at(offset):
        name = None
        for start, pin in pin_starts:
            if start > offset:
                break
            name = pin
        return name

    seen = set()
    worst = 0.0
    pieces = []
    last = 0
    for match in arc.finditer(text):
        pin = pin_at(match.start())
        if pin is None:
            fail(f"{model_path}: arc outside a pin at offset {match.start()}")
        check = match.group("type")
        indent = match.group("indent")
        body = ""
        for kind, value in constraint.findall(match.group("body")):
            key = (pin, check, kind)
            if key in seen:
                fail(f"{model_path}: two {check} {kind} arcs at {pin}")
            seen.add(key)
            if plain.get(key) is None:
                fail(f"{pin} {check} {kind}: the model has {value} and the checks have no plain margin")
            difference = abs(float(value) - plain[key])
            worst = max(worst, difference)
            if difference > TOLERANCE:
                fail(f"{pin} {check} {kind}: the model has {value}, the plain margin {plain[key]:.5f}")
            values = grid.get(key, {})
            missing = [(d, c) for d in data_slews for c in clock_slews if values.get((d, c)) is None]
            if missing:
                fail(f"{pin} {check} {kind}: no margin at slews {missing}")
            body += table(f"{kind}_constraint", values, data_slews, clock_slews, indent + "  ")
        pieces.append(text[last:match.start()])
        pieces.append(f"{indent}timing() {{\n{indent}  related_pin : \"clk\";\n"
                      f"{indent}  timing_type : {check}_rising;\n{body}{indent}}}\n")
        last = match.end()
    pieces.append(text[last:])
    out = "".join(pieces)

    if re.search(r"timing_type : (setup|hold)_rising;\n\s+(rise|fall)_constraint\(scalar\)", out):
        fail(f"{model_path}: a setup or hold arc was not read")
    extra = sorted(key for key, value in plain.items() if value is not None and key not in seen)
    if extra:
        fail(f"margins with no arc in the model: {extra[:5]} ({len(extra)} in all)")
    if not seen:
        fail(f"{model_path}: no setup or hold arc")

    with open(out_path + ".part", "w") as stream:
        stream.write(out)
    os.replace(out_path + ".part", out_path)
    print(f"view_tables: {len(seen)} check arcs as tables over {len(data_slews)} x {len(clock_slews)} slews, "
          f"model and plain margins within {worst:.5f} ps, written to {out_path}")


if __name__ == "__main__":
    main()
