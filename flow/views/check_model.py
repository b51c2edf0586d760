#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_views import liberty_pins

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLAT_COLUMNS = ("port", "direction", "setup", "hold", "setup_without_crpr", "hold_without_crpr")
WRAPPER_COLUMNS = ("port", "direction", "setup", "hold")

# Difference = the view's slack in the wrapper less the flat slack. A budget that counts from a
# register inside the block lets the flat run remove the clock reconvergence pessimism between
# that register and the capturing one. A view can't hold that credit, so it may be pessimistic by
# it. Otherwise the view and the flat run differ only by the bound either way: the input arcs
# are the flat run's own numbers, and the clock-to-output tables are interpolated linearly
# between their loads (2.88, 5.76 and 11.52 fF around the SDC's 3, 4 and 8 fF). The delay bends
# by well under 1 ps over one such step (0.57 ps at most on run 07, at SS).
BOUND = 1.0  # ps


def fail(message):
    sys.exit(f"check_model: FAIL, {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# [(direction, name, width or None)] in the order of the hand-off netlist
def netlist_ports(text):
    module = re.search(r"^module\s+rdec\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail("no module rdec in the netlist")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", module.group(1), re.M):
        ports.append((direction, name, (msb, lsb) if msb else None))
    if not ports:
        fail("no port declarations in module rdec")
    return ports


def write_wrapper(arguments):
    ports = netlist_ports(read(arguments.netlist))
    lines = [f"module rdec_wrapper ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, bits in ports:
        lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += ["", f"  rdec u_rdec (\n{connections}\n  );", "endmodule", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))


# {port: [direction, setup, hold, ...]} with None for "none"
def read_slacks(path, columns):
    lines = read(path).splitlines()
    if not lines or lines[0] != ",".join(columns):
        fail(f"{path} does not start with the header {','.join(columns)}")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(columns) or fields[1] not in ("input", "output"):
            fail(f"{path} line {number} not understood: {line}")
        try:
            slacks[fields[0]] = [fields[1]] + [None if value == "none" else float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number} has no number where one is due: {line}")
    return slacks


def group(name, direction):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in ("axi_clk_en", "rst_n", "scan_en", "scan_in", "scan_out"):
        return base
    return f"{base.split('_')[0]}_* {direction}s"


def bits(names):
    return ", ".join(sorted(names)[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")


def compare_corner(corner, flat_path, model_path, lib_path, ports, report):
    flat = read_slacks(flat_path, FLAT_COLUMNS)
    model = read_slacks(model_path, WRAPPER_COLUMNS)
    arcs = {name: len(groups) for name, groups in liberty_pins(read(lib_path)).items()}
    failures = []
    for label, found in (("flat run", flat), ("wrapper run", model)):
        if set(found) != ports:
            failures.append(f"the {label} has ports {bits(set(found) ^ ports)} that differ from the netlist")
    rows = {}
    untimed = []
    for name in sorted(ports & set(flat) & set(model)):
        direction, flat_setup, flat_hold, plain_setup, plain_hold = flat[name]
        model_setup, model_hold = model[name][1:]
        if flat_setup is None and flat_hold is None:
            untimed.append(name)
            if model_setup is not None or model_hold is not None:
                failures.append(f"{name} has a path through the view but none in the flat run")
            continue
        if not arcs.get(name):
            failures.append(f"{name} has no arc in {lib_path}")
        row = rows.setdefault(group(name, direction), {"ports": 0, "setup": None, "hold": None, "credit": 0.0})
        row["ports"] += 1
        for side, reference, plain, value in (("setup", flat_setup, plain_setup, model_setup),
                                              ("hold", flat_hold, plain_hold, model_hold)):
            if reference is None and value is None:
                continue
            if reference is None or value is None:
                failures.append(f"{name} has a {side} path in the {'wrapper' if reference is None else 'flat'} run only")
                continue
            difference = value - reference
            credit = max(reference - plain, 0.0)
            row["credit"] = max(row["credit"], credit)
            if row[side] is None or abs(difference) > abs(row[side]):
                row[side] = difference
            if difference > BOUND or difference < -(credit + BOUND):
                failures.append(f"{name} {side} differs by {difference:+.2f} ps, CRPR credit {credit:.2f} ps")

    def cell(value):
        if value is None:
            return "-"
        return "0.00" if abs(value) < 0.005 else f"{value:+.2f}"

    report.append(f"{corner}: view {os.path.relpath(os.path.abspath(lib_path), ROOT)}")
    report.append(f"  {'group':<18} {'ports':>5} {'setup':>9} {'hold':>9} {'CRPR credit':>12}")
    for name, row in sorted(rows.items()):
        report.append(f"  {name:<18} {row['ports']:>5} {cell(row['setup']):>9} {cell(row['hold']):>9} {row['credit']:>12.2f}")
    report.append(f"  no path in the flat run, so no arc expected: {len(untimed)} ports ({bits(untimed)})")
    for failure in failures[:20]:
        report.append(f"  {failure}")
    if len(failures) > 20:
        report.append(f"  and {len(failures) - 20} more")
    report.append(f"  {corner}: {'FAIL' if failures else 'PASS'}, {sum(row['ports'] for row in rows.values())} ports compared,"
                  f" {len(failures)} outside the bound or without an arc")
    report.append("")
    return not failures


def compare(arguments):
    declared = netlist_ports(read(arguments.netlist))
    if "clk" not in {name for _, name, _ in declared}:
        fail("no clk port in the netlist")
    ports = set()
    for _, name, width in declared:
        if name == "clk":
            continue
        if width:
            low, high = sorted((int(width[0]), int(width[1])))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    report = [
        f"Timing views in a one-instance wrapper against the flat run on {arguments.source},",
        "both under the functional SDC without set_driving_cell. In the wrapper, budgets that count from a",
        "register inside the block take that register's clock arrival from the flat run.",
        "Differences are the wrapper's slack less the flat slack, in ps, the worst of each group.",
        "A negative difference is pessimistic.",
        f"A port passes when its difference lies between -(its CRPR credit in the flat run + {BOUND:g} ps)",
        f"and +{BOUND:g} ps.",
        "",
    ]
    passed = [compare_corner(corner, flat, model, lib, ports, report)
              for corner, flat, model, lib in arguments.corner]
    verdict = "PASS" if all(passed) else "FAIL"
    report.append(f"check_model: {verdict}")
    text = "\n".join(report) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    check = commands.add_parser("compare")
    check.add_argument("--netlist", required=True)
    check.add_argument("--source", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--corner", nargs=4, action="append", required=True, metavar=("CORNER", "FLAT", "WRAPPER", "LIB"))
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
