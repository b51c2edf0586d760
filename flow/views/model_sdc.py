#!/usr/bin/env python3
import argparse
import os
import re
import sys

EDGE_CLOCKS = {"core": "clk", "axi": "axi_clk"}
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+)_edge(?: (-max|-min))? (\S+) (.+)$")


def fail(message):
    sys.exit(f"model_sdc: FAIL, {message}")


# Whole Tcl commands, so that a continued line or a braced block stays in one piece. Comments
# and blank lines come one line at a time.
def commands(text):
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            yield number, line, True
            continue
        pending += line + "\n"
        if pending.endswith("\\\n") or pending.count("{") > pending.count("}") or pending.count("[") > pending.count("]"):
            continue
        yield number, pending.rstrip("\n"), False
        pending = ""
    if pending:
        fail(f"the SDC ends inside a command: {pending.splitlines()[0]}")


def flat(command):
    return " ".join(command.replace("\\\n", " ").split())


def multicycles(direction, objects):
    side = "-from" if direction == "input" else "-to"
    return ["# axi_clk rises on every second clk edge",
            f"set_multicycle_path -setup 2 {side} {objects}", f"set_multicycle_path -hold 1 {side} {objects}"]


# MODEL
# The model session times every port on clk. Without axi_clk, clk reaches the AXI registers
# through their clock gate, so their ports get arcs to clk. The arcs leave the budgets out, so
# the budgets count from the clk edge itself and no register's arrival is looked up.
def model(text):
    output = []
    found = {"generated": 0, "core_edge": 0, "axi_edge": 0}
    cycled = set()
    for number, command, comment in commands(text):
        if comment:
            output.append(command)
            continue
        words = flat(command)
        if words.startswith("set_driving_cell") or re.match(r"^source \S+/sdc\.tcl$", words):
            continue
        if words.startswith("create_generated_clock") and "-name axi_clk " in words:
            found["generated"] += 1
            continue
        match = re.match(r"^set (\w+_edge) \[at_mean_arrival (\w+)\]$", words)
        if match:
            if match.group(1) not in found:
                fail(f"line {number}: unknown reference {words}")
            found[match.group(1)] += 1
            output.append(f"set {match.group(1)} {{-clock clk}}")
            continue
        code = words.split("#")[0]
        if re.search(r"\baxi_clk\b", code):
            fail(f"line {number} still names axi_clk: {words}")
        output.append(command)
        match = DELAY.match(words)
        if match and match.group(2) == "axi" and (match.group(1), match.group(5)) not in cycled:
            cycled.add((match.group(1), match.group(5)))
            output.extend(multicycles(match.group(1), match.group(5)))
    for key, count in found.items():
        if count != 1:
            fail(f"expected one {key} command, found {count}")
    if not cycled:
        fail("no port budget on axi_edge")
    return output


# WRAPPER
# Port constraints of the functional SDC for a netlist that holds only the rdec cell. The
# budgets count from a register's clock arrival in the layout, which the wrapper can't see, so
# the flat session's arrival at that register is added as a number
# ($::reference_arrival(core,late) and the like). The AXI ports move to clk, two periods apart.
DROPPED = (
    r"^set axi_enable_\w+ ", r"^set axi_clock_gate ", r"^if \{\[llength \$axi_clock_gate\]",
    r"^create_generated_clock ", r"^set_driving_cell ", r"^set_timing_derate ", r"^set typical_only ",
    r"^source \S+/sdc\.tcl$",
)
KEPT = (r"^create_clock ", r"^set_clock_uncertainty ", r"^if \{\[info exists ::clock_tree_built\]", r"^set_case_analysis ",
        r"^set_load ", r"^set \w+ \[get_ports ", r"^set_max_delay ", r"^set_false_path ")


def wrapper(text):
    output = []
    notes = []
    edges = {}
    cycled = set()
    for number, command, comment in commands(text):
        # A comment block goes with the command below it, and is left out with that command.
        if comment:
            if command.strip():
                notes.append(command)
            else:
                output.extend(notes + [command])
                notes = []
            continue
        words = flat(command)
        match = re.match(r"^set (\w+)_edge \[at_mean_arrival (\w+)\]$", words)
        if match:
            if EDGE_CLOCKS.get(match.group(1)) != match.group(2):
                fail(f"line {number}: unknown reference {words}")
            edges[match.group(1)] = match.group(2)
            notes = []
            continue
        if any(re.match(pattern, words) for pattern in DROPPED):
            notes = []
            continue
        output.extend(notes)
        notes = []
        if any(re.match(pattern, words) for pattern in KEPT):
            output.append(command)
            continue
        match = DELAY.match(words)
        if not match:
            fail(f"line {number} is not understood: {words}")
        direction, edge, side, value, objects = match.groups()
        if edge not in edges:
            fail(f"line {number} uses ${edge}_edge before it is set")
        sides = [side] if side else ["-max", "-min"]
        for one in sides:
            latency = "late" if one == "-max" else "early"
            # An output delay is subtracted from the capture edge, so the arrival enters it with a minus.
            sign = "+" if direction == "input" else "-"
            delay = f"{value} {sign} $::reference_arrival({edge},{latency})"
            output.append(f"set_{direction}_delay -clock clk {one} [expr {{{delay}}}] {objects}")
        if edges[edge] == "axi_clk" and (direction, objects) not in cycled:
            cycled.add((direction, objects))
            output.extend(multicycles(direction, objects))
    output.extend(notes)
    if set(edges) != set(EDGE_CLOCKS):
        fail(f"references found: {sorted(edges)}, expected {sorted(EDGE_CLOCKS)}")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("model", "wrapper"))
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        with open(arguments.source) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    lines = model(text) if arguments.kind == "model" else wrapper(text)

    # A driver after a semicolon or inside a block would still reach the timer.
    for line in lines:
        if re.search(r"\bset_driving_cell\b|\bset_drive\s", line.split("#")[0]):
            fail(f"a driver is left in the {arguments.kind} SDC: {line.strip()}")

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    source = os.path.relpath(os.path.abspath(arguments.source), root)
    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by flow/views/model_sdc.py ({arguments.kind}) from {source}\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
