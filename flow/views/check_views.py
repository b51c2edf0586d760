#!/usr/bin/env python3
import collections
import re
import sys

CORNERS = ("FF", "TT", "SS")  # fast to slow
SUPPLIES = {"VDD", "VSS"}
OBSTRUCTED = [f"M{level}" for level in range(1, 8)]
OPEN_BELOW = 6  # the keep-out is open on M1 to M5
KEEPOUT = 24.0  # um, north-east corner (physical design, Keep-out)
PIN_LAYERS = {f"M{level}" for level in range(2, 8)}  # signal layers
TOLERANCE = 0.0005  # um, half a database unit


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


# {pin: [(layer, x0, y0, x1, y1)]}, {layer: [(x0, y0, x1, y1)]}, (width, height) and the stated keep-out
def lef_shapes(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    stated = re.search(r"^\s*# keep-out (\S+) (\S+) (\S+) (\S+) um", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if name in SUPPLIES:
            continue
        shapes = pins.setdefault(name, [])
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
    obstructions = {}
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    layer = None
    for line in block.group(1).splitlines() if block else []:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return (pins, obstructions, tuple(map(float, size.groups())) if size else None,
            tuple(map(float, stated.groups())) if stated else None)


# {port: [(layer, x0, y0, x1, y1)]} from the pin-order file
def csv_shapes(text):
    lines = [line for line in text.splitlines() if not line.startswith("#")]
    if not lines or lines[0] != "edge,order,port,direction,layer,x_um,y_um,width_um,height_um":
        sys.exit("check_views: FAIL, the pin-order file has no header line")
    shapes = {}
    for line in lines[1:]:
        fields = line.split(",")
        try:
            x, y, width, height = map(float, fields[5:9])
        except ValueError:
            sys.exit(f"check_views: FAIL, pin-order line not understood: {line}")
        shapes.setdefault(fields[2], []).append((fields[4], x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    return shapes


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE and \
        min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE


# Area of the union of rectangles inside a window, on the grid of their own edges.
def covered(rects, window):
    xs = sorted({window[0], window[2], *[value for rect in rects for value in (rect[0], rect[2])]})
    ys = sorted({window[1], window[3], *[value for rect in rects for value in (rect[1], rect[3])]})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            inside = window[0] <= x0 and x1 <= window[2] and window[1] <= y0 and y1 <= window[3]
            if inside and any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def check_abstract(text, pin_order, failures):
    pins, obstructions, size, stated = lef_shapes(text)
    if size is None:
        failures.append("the abstract has no SIZE")
        return
    width, height = size
    keepout = (width - KEEPOUT, height - KEEPOUT, width, height)

    # PIN SHAPES
    expected = csv_shapes(pin_order)
    wrong = []
    for name in sorted(set(pins) | set(expected)):
        shapes, reference = sorted(pins.get(name, [])), sorted(expected.get(name, []))
        same = len(shapes) == len(reference) and all(
            one[0] == two[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(one[1:], two[1:]))
            for one, two in zip(shapes, reference))
        if not same:
            def text(found):
                return "; ".join(f"{layer} {' '.join(f'{value:.3f}' for value in rect)}" for layer, *rect in found) or "none"
            wrong.append(f"{name} ({text(shapes)}) against the database's ({text(reference)})")
    if wrong:
        failures.append(f"{len(wrong)} pins differ from the database's shapes, such as {wrong[0]}")
    for name, shapes in sorted(pins.items()):
        for layer, *rect in shapes:
            on_edge = (abs(rect[0]) <= TOLERANCE or abs(rect[1]) <= TOLERANCE or abs(rect[2] - width) <= TOLERANCE
                       or abs(rect[3] - height) <= TOLERANCE)
            if layer not in PIN_LAYERS or not on_edge or overlap(rect, keepout):
                failures.append(f"pin {name} on {layer} at {' '.join(f'{value:.3f}' for value in rect)} is off the die edge,"
                                " in the keep-out or not on a signal layer")
                break

    # OBSTRUCTIONS AND KEEP-OUT
    die = (0.0, 0.0, width, height)
    die_area = width * height
    keepout_area = KEEPOUT * KEEPOUT
    for layer in OBSTRUCTED:
        rects = obstructions.get(layer, [])
        level = int(layer[1:])
        wanted = die_area - keepout_area if level < OPEN_BELOW else die_area
        area = covered(rects, die)
        if abs(area - wanted) > 0.01 or (level < OPEN_BELOW and covered(rects, keepout) > 0.0):
            failures.append(f"obstructions on {layer} cover {area:.2f} um2, not {wanted:.2f} um2"
                            f"{' with the keep-out open' if level < OPEN_BELOW else ''}")
    if stated is None:
        failures.append("the abstract does not state its keep-out")
    elif any(abs(a - b) > TOLERANCE for a, b in zip(stated, keepout)):
        failures.append(f"the abstract states the keep-out {stated}, not the north-east corner {keepout}")
    print(f"check_views: {len(pins)} pin shapes against the database, obstructions on {', '.join(OBSTRUCTED)},"
          f" keep-out {' '.join(f'{value:g}' for value in keepout)} um open below M{OPEN_BELOW}")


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
    if len(arguments) != 3 + len(CORNERS):
        sys.exit("usage: check_views.py LEF NETLIST PINS.csv FF.lib TT.lib SS.lib")
    lef_path, netlist_path, pins_path, *lib_paths = arguments
    failures = []

    # PINS
    lef_text = read(lef_path)
    check_abstract(lef_text, read(pins_path), failures)
    lef = lef_pins(lef_text)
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
