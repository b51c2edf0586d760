#!/usr/bin/env python3
import collections
import re
import sys

CORNERS = ("FF", "TT", "SS")  # fast to slow
SUPPLIES = {"VDD", "VSS"}


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"check_views: FAIL, {error}")


def lef_pins(text):
    return set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M)) - SUPPLIES


def netlist_ports(text):
    header = re.search(r"^module\s+rdec\b(.*?)^endmodule", text, re.M | re.S)
    if not header:
        sys.exit("check_views: FAIL, no module rdec in the netlist")
    ports = set()
    for msb, lsb, name in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", header.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    return ports


# {pin: [timing groups]} of the cell rdec, each group as {key: text}
def liberty_pins(text):
    pins = {}
    for name, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.M | re.S):
        groups = []
        for group in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            groups.append(group)
        pins[name] = groups
    return pins


# Largest clock-to-output delay of each output, over its rise and fall tables.
def clock_to_output(pins):
    delays = {}
    for name, groups in pins.items():
        for group in groups:
            if "timing_type : rising_edge" not in group:
                continue
            values = [float(value) for table in re.findall(r'cell_(?:rise|fall)\(\w+\)\s*\{.*?values\("([^"]+)"\)', group, re.S)
                      for value in table.split(",")]
            if values:
                delays[name] = max(values + [delays.get(name, 0.0)])
    return delays


def main(arguments):
    if len(arguments) != 2 + len(CORNERS):
        sys.exit("usage: check_views.py LEF NETLIST FF.lib TT.lib SS.lib")
    lef_path, netlist_path, *lib_paths = arguments
    failures = []

    # PINS
    lef = lef_pins(read(lef_path))
    netlist = netlist_ports(read(netlist_path))
    libs = {corner: liberty_pins(read(path)) for corner, path in zip(CORNERS, lib_paths)}
    for corner, pins in libs.items():
        names = set(pins) - SUPPLIES
        for label, other in (("LEF", lef), ("netlist", netlist)):
            if names != other:
                missing = sorted(other - names)[:5]
                extra = sorted(names - other)[:5]
                failures.append(f"{corner} pins differ from the {label}: missing {missing}, extra {extra}")
    print(f"check_views: {len(lef)} signal pins in the LEF, {len(netlist)} ports in the netlist")

    # CLOCK TO OUTPUT BY CORNER
    delays = {corner: clock_to_output(pins) for corner, pins in libs.items()}
    outputs = set(delays["SS"])
    for corner in CORNERS:
        if set(delays[corner]) != outputs:
            failures.append(f"{corner} has clock-to-output arcs on {len(delays[corner])} outputs, SS on {len(outputs)}")
    for faster, slower in zip(CORNERS, CORNERS[1:]):
        wrong = sorted(name for name in outputs & set(delays[faster]) & set(delays[slower])
                       if delays[faster][name] >= delays[slower][name])
        if wrong:
            failures.append(f"{faster} clock-to-output not below {slower} on {len(wrong)} outputs, such as {wrong[0]}"
                            f" ({delays[faster][wrong[0]]:.1f} ps against {delays[slower][wrong[0]]:.1f} ps)")
    if outputs:
        worst = {corner: max(delays[corner].values(), default=0.0) for corner in CORNERS}
        print("check_views: longest clock to output " + ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in CORNERS)
              + f", on {len(outputs)} outputs")
    else:
        failures.append("no clock-to-output arc in the SS view")

    # PINS WITHOUT ARCS
    bare = sorted(name for name, groups in libs["SS"].items() if not groups and name not in SUPPLIES)
    if bare:
        families = collections.Counter(re.sub(r"\[\d+\]$", "", name) for name in bare)
        print(f"check_views: note, {len(bare)} pins without a timing arc in SS: "
              + ", ".join(f"{family} {count}" for family, count in sorted(families.items())))

    for failure in failures:
        print(f"check_views: {failure}")
    if failures:
        print("check_views: FAIL")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
