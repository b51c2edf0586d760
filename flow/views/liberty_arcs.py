#!/usr/bin/env python3
import collections
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')


def fail(message):
    sys.exit(f"liberty_arcs: FAIL, {message}")


def read_arcs(path):
    inputs = collections.defaultdict(dict)  # {port: {(kind, transition): value}}
    outputs = collections.defaultdict(lambda: collections.defaultdict(dict))  # {port: {(kind, transition): {load: (delay, slew)}}}
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(",")
            if len(fields) != 6 or fields[1] not in ("setup", "hold", "late", "early") or fields[2] not in ("rise", "fall"):
                fail(f"{path} line {number} not understood: {line}")
            port, kind, transition, load, value, slew = fields
            try:
                if kind in ("setup", "hold"):
                    inputs[port][(kind, transition)] = float(value)
                else:
                    outputs[port][(kind, transition)][float(load)] = (float(value), float(slew))
            except ValueError:
                fail(f"{path} line {number} has no number where one is due: {line}")
    return inputs, outputs


def numbers(values):
    return ", ".join(f"{value:.4f}" for value in values)


def constraint_group(kind, values, pad):
    timing_type = "setup_rising" if kind == "setup" else "hold_rising"
    lines = [f"{pad}timing() {{", f'{pad}  related_pin : "clk";', f"{pad}  timing_type : {timing_type};"]
    for transition in ("rise", "fall"):
        if transition in values:
            lines += [f"{pad}  {transition}_constraint(scalar) {{", f'{pad}    values("{values[transition]:.4f}");', f"{pad}  }}"]
    return lines + [f"{pad}}}"]


def delay_group(kind, tables, loads, pad):
    lines = [f"{pad}timing() {{", f'{pad}  related_pin : "clk";', f"{pad}  timing_type : rising_edge;",
             f'{pad}  sdf_cond : "{kind}";']
    for transition in ("rise", "fall"):
        if transition not in tables:
            continue
        table = tables[transition]
        if sorted(table) != loads:
            fail(f"a {transition} table has the loads {sorted(table)}, the template {loads}")
        index = f'{pad}    index_1("{numbers(loads)}");'
        for name, column in ((f"cell_{transition}", 0), (f"{transition}_transition", 1)):
            lines += [f"{pad}  {name}(template_1) {{", index,
                      f'{pad}    values("{numbers(table[load][column] for load in loads)}");', f"{pad}  }}"]
    return lines + [f"{pad}}}"]


# Liberty holds one delay in an arc, so each output gets two clock-to-output arcs, from the late
# and from the early paths. A timer takes the larger for setup and the smaller for hold. OpenSTA
# keeps only one of two arcs that differ in nothing but their values, so sdf_cond tells them apart.
def new_groups(name, inputs, outputs, loads, pad):
    lines = []
    for kind in ("hold", "setup"):
        values = {transition: value for (found, transition), value in inputs.get(name, {}).items() if found == kind}
        if values:
            lines += constraint_group(kind, values, pad)
    for kind in ("late", "early"):
        tables = {transition: table for (found, transition), table in outputs.get(name, {}).items() if found == kind}
        if tables:
            lines += delay_group(kind, tables, loads, pad)
    return lines


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: liberty_arcs.py SKELETON ARCS OUTPUT")
    skeleton_path, arcs_path, output_path = arguments
    inputs, outputs = read_arcs(arcs_path)
    try:
        with open(skeleton_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    template = re.search(r'lu_table_template\(template_1\)\s*\{[^}]*index_1\("([^"]+)"\)', "\n".join(lines))
    if not template:
        fail("no load template in the skeleton")
    loads = sorted(float(value) for value in template.group(1).split(","))

    result = []
    placed = set()
    position = 0
    while position < len(lines):
        line = lines[position]
        match = PIN.match(line)
        position += 1
        if not match or match.group(2) == "clk":
            result.append(line)
            continue
        pad, name = match.groups()
        result.append(line)
        depth = 1
        skipping = 0
        while depth:
            if position >= len(lines):
                fail(f"pin {name} is not closed")
            inner = lines[position]
            position += 1
            opening, closing = inner.count("{"), inner.count("}")
            if depth == 1 and re.match(r"^\s*timing\(\)\s*\{", inner):
                skipping = depth
            depth += opening - closing
            if skipping:
                if depth <= skipping:
                    skipping = 0
                continue
            if depth == 0:
                result += new_groups(name, inputs, outputs, loads, pad + "  ")
                placed.add(name)
            result.append(inner)

    unknown = (set(inputs) | set(outputs)) - placed
    if unknown:
        fail(f"arcs for pins the skeleton lacks: {sorted(unknown)[:5]}")
    with open(output_path, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"liberty_arcs: {len(inputs)} inputs with constraints, {len(outputs)} outputs with clock-to-output")


if __name__ == "__main__":
    main(sys.argv[1:])
