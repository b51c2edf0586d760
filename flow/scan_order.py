#!/usr/bin/env python3
"""Scan chain order on the clock tree.

    scan_order.py CLOCKS_SS CLOCKS_FF PLACED_CHAINS ORDER REPORT [options]

CLOCKS_SS and CLOCKS_FF are written by flow/scan_clocks.tcl: every scan flip-flop's place, leaf
net, clock gate, earliest clock arrival and setup slack at QN at that corner, and the scan ports'
places. PLACED_CHAINS is the order that placement stitched (flow/scan_stitch.tcl). ORDER gets
the new order in the same form ('chain position instance'), REPORT the figures of both orders
and every hop of the new one between two leaves.

Each chain keeps placement's members, 16 strips of equal count from west to east with both ends
at the north edge, and its walk is laid again by 2-opt with the scan ports held at both ends.
The cost of a hop is its Manhattan length, a charge for joining two leaves, a charge for each
picosecond of hold skew beyond a limit at FF or at SS, where the hold skew is what the timer
takes off the hop's hold (the capture clock late, the launch clock early, less the credit for
the two clock paths' common part), and a charge for each micron by which the hop of a flip-flop with little setup at QN grows
over its hop in placement's order, since placement's setup repair saw that load.
"""
import argparse
import sys


def read_clocks(path):
    flops = {}
    ports = {}
    leaves = {}
    nodes = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "flop" and len(fields) == 9:
                name, x, y, leaf, gate, early, late, slack = fields[1:]
                flops[name] = (float(x), float(y), leaf, gate, float(early), float(slack), float(late))
            elif fields[0] == "leaf" and len(fields) >= 2:
                leaves[fields[1]] = list(reversed(fields[2:]))
            elif fields[0] == "node" and len(fields) == 4:
                nodes[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError(f"{path} line {number}: not read: {line.strip()[:80]}")
    if not flops:
        raise ValueError(f"{path}: no flip-flop")
    for name, entry in flops.items():
        if entry[2] not in leaves:
            raise ValueError(f"{path}: the leaf {entry[2]} of {name} has no clock path")
    for cells in leaves.values():
        for cell in cells:
            if cell not in nodes:
                raise ValueError(f"{path}: clock cell {cell} has no arrival")
    return flops, ports, leaves, nodes


def read_chains(path, chains):
    order = [[] for _ in range(chains)]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[0]) >= chains:
                raise ValueError(f"{path} line {number}: expected 'CHAIN POSITION INSTANCE'")
            chain, position = int(fields[0]), int(fields[1])
            if position != len(order[chain]):
                raise ValueError(f"{path} line {number}: position {position} of chain {chain} out of order")
            order[chain].append(fields[2])
    return order


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def chain_length(names, place, start, end):
    points = [start] + [place[name] for name in names] + [end]
    return sum(manhattan(points[index], points[index + 1]) for index in range(len(points) - 1))


def main():
    parser = argparse.ArgumentParser(description="scan chain order on the clock tree")
    parser.add_argument("clocks_ss")
    parser.add_argument("clocks_ff")
    parser.add_argument("placed_chains")
    parser.add_argument("order")
    parser.add_argument("report")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--max-skew-ff", type=float, default=8.0, help="ps of hold skew at FF charged beyond")
    parser.add_argument("--max-skew-ss", type=float, default=35.0, help="ps of hold skew at SS charged beyond")
    parser.add_argument("--leaf-charge", type=float, default=2.0, help="um charged for a hop between leaves")
    parser.add_argument("--skew-charge", type=float, default=20.0, help="um charged for each ps over the skew limit")
    parser.add_argument("--neighbours", type=int, default=25)
    parser.add_argument("--critical-slack", type=float, default=60.0,
                        help="ps of setup at SS on QN under which a flip-flop's shift wire may not grow")
    parser.add_argument("--critical-charge", type=float, default=50.0,
                        help="um charged for each um that such a flip-flop's hop grows over placement's")
    args = parser.parse_args()

    try:
        ss, ports, leaves_ss, nodes_ss = read_clocks(args.clocks_ss)
        ff, ports_ff, leaves_ff, nodes_ff = read_clocks(args.clocks_ff)
        placed = read_chains(args.placed_chains, args.chains)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_order: FAIL, {error}")
    if set(ss) != set(ff):
        sys.exit(f"scan_order: FAIL, the two corners list different flip-flops ({len(ss)} and {len(ff)})")
    for name in ss:
        if ss[name][:4] != ff[name][:4]:
            sys.exit(f"scan_order: FAIL, {name} has another place, leaf or gate at FF")
    placed_names = [name for chain in placed for name in chain]
    if sorted(placed_names) != sorted(ss):
        sys.exit("scan_order: FAIL, placement's chains and the database hold different flip-flops")
    for chain in range(args.chains):
        for kind in ("in", "out"):
            if f"scan_{kind}[{chain}]" not in ports:
                sys.exit(f"scan_order: FAIL, no port scan_{kind}[{chain}]")

    place = {name: entry[:2] for name, entry in ss.items()}
    leaf_of = {name: entry[2] for name, entry in ss.items()}
    gate_of = {name: entry[3] for name, entry in ss.items()}
    early = {"SS": {name: entry[4] for name, entry in ss.items()}, "FF": {name: entry[4] for name, entry in ff.items()}}
    late = {"SS": {name: entry[6] for name, entry in ss.items()}, "FF": {name: entry[6] for name, entry in ff.items()}}
    paths = {"SS": leaves_ss, "FF": leaves_ff}
    nodes = {"SS": nodes_ss, "FF": nodes_ff}
    limits = {"FF": args.max_skew_ff, "SS": args.max_skew_ss}

    # The hold check takes the capture clock late and the launch clock early, and gives back the
    # difference on the part of the two clock paths that they share, up to the last common cell.
    credits = {"SS": {}, "FF": {}}
    def credit(corner, leaf_a, leaf_b):
        key = (leaf_a, leaf_b) if leaf_a <= leaf_b else (leaf_b, leaf_a)
        table = credits[corner]
        if key not in table:
            common = None
            for cell_a, cell_b in zip(paths[corner][leaf_a], paths[corner][leaf_b]):
                if cell_a != cell_b:
                    break
                common = cell_a
            table[key] = 0.0 if common is None else nodes[corner][common][1] - nodes[corner][common][0]
        return table[key]

    def hold_skew(corner, a, b):
        return late[corner][b] - early[corner][a] - credit(corner, leaf_of[a], leaf_of[b])
    critical = {name for name, entry in ss.items() if entry[5] < args.critical_slack}
    placed_hop = {}
    for chain, names in enumerate(placed):
        following = names[1:] + [None]
        for name, after in zip(names, following):
            end = place[after] if after is not None else ports[f"scan_out[{chain}]"]
            placed_hop[name] = manhattan(place[name], end)

    # 2-OPT ON PLACEMENT'S CHAINS
    # Each chain keeps placement's members and ends; the walk between them is improved by 2-opt,
    # with the scan ports held at both ends, on a cost of wire length, a charge for a hop between
    # leaves and a larger one for each picosecond that a hop's capture side arrives after its
    # launch side beyond the limit at either corner.
    def hop_cost(a, b, length):
        if a is None or b is None:
            return 0.0
        cost = 0.0
        if a in critical and length > placed_hop[a]:
            cost += args.critical_charge * (length - placed_hop[a])
        if leaf_of[a] != leaf_of[b]:
            cost += args.leaf_charge
        for corner in ("FF", "SS"):
            over = hold_skew(corner, a, b) - limits[corner]
            if over > 0.0:
                cost += args.skew_charge * over
        return cost

    order = []
    hop_table = []
    moves = 0
    for chain, members in enumerate(placed):
        points = [ports[f"scan_in[{chain}]"]] + [place[name] for name in members] + [ports[f"scan_out[{chain}]"]]
        names = [None] + list(members) + [None]
        size = len(names)
        nearest = {}
        for index in range(1, size - 1):
            x, y = points[index]
            others = sorted(range(1, size - 1), key=lambda other: abs(points[other][0] - x) + abs(points[other][1] - y))
            nearest[names[index]] = [names[other] for other in others[1:args.neighbours + 1]]
        path = list(range(size))
        def cost(a, b):
            length = manhattan(points[a], points[b])
            return length + hop_cost(names[a], names[b], length)
        def refresh():
            position = {names[path[index]]: index for index in range(1, size - 1)}
            prefix = [0.0]
            for k in range(size - 1):
                prefix.append(prefix[-1] + cost(path[k + 1], path[k]) - cost(path[k], path[k + 1]))
            return position, prefix
        position, prefix = refresh()
        for sweep in range(100):
            improved = False
            for i in range(2, size - 1):
                for other in nearest[names[path[i - 1]]]:
                    j = position[other]
                    lo, hi = (i, j) if j >= i else (j + 1, i - 1)
                    if hi <= lo or hi > size - 2:
                        continue
                    a, b, c, d = path[lo - 1], path[lo], path[hi], path[hi + 1]
                    delta = cost(a, c) + cost(b, d) - cost(a, b) - cost(c, d) + prefix[hi] - prefix[lo]
                    if delta < -1e-6:
                        path[lo:hi + 1] = reversed(path[lo:hi + 1])
                        moves += 1
                        improved = True
                        position, prefix = refresh()
            if not improved:
                break
        order.append([names[index] for index in path[1:-1]])

    # FIGURES
    def hops(names):
        for index in range(len(names) - 1):
            yield names[index], names[index + 1]

    lines = []
    def both(label, orders):
        lengths = [len(names) for names in orders]
        wire = [chain_length(names, place, ports[f"scan_in[{chain}]"], ports[f"scan_out[{chain}]"])
                for chain, names in enumerate(orders)]
        same_leaf = sum(leaf_of[a] == leaf_of[b] for names in orders for a, b in hops(names))
        same_gate = sum(gate_of[a] == gate_of[b] for names in orders for a, b in hops(names))
        all_hops = sum(len(names) - 1 for names in orders)
        skews = {corner: [hold_skew(corner, a, b) for names in orders for a, b in hops(names)]
                 for corner in ("FF", "SS")}
        over = {corner: sum(value > limits[corner] for value in skews[corner]) for corner in ("FF", "SS")}
        lines.append(f"{label}_chain_lengths {min(lengths)} {max(lengths)}")
        lines.append(f"{label}_wire_length_um {sum(wire):.1f}")
        lines.append(f"{label}_longest_chain_wire_um {max(wire):.1f}")
        lines.append(f"{label}_hops {all_hops}")
        lines.append(f"{label}_hops_within_a_leaf {same_leaf}")
        lines.append(f"{label}_hops_behind_one_gate {same_gate}")
        for corner in ("FF", "SS"):
            values = sorted(skews[corner])
            lines.append(f"{label}_hold_skew_{corner}_ps worst {values[-1]:.1f} "
                         f"p99 {values[int(0.99 * (len(values) - 1))]:.1f} over_{limits[corner]:g} {over[corner]}")
        ends = [max(manhattan(place[names[0]], ports[f"scan_in[{chain}]"]),
                    manhattan(place[names[-1]], ports[f"scan_out[{chain}]"])) for chain, names in enumerate(orders)]
        lines.append(f"{label}_farthest_end_from_its_port_um {max(ends):.1f}")
        grown = 0
        for chain, names in enumerate(orders):
            following = names[1:] + [None]
            for name, after in zip(names, following):
                end = place[after] if after is not None else ports[f"scan_out[{chain}]"]
                if name in critical and manhattan(place[name], end) > placed_hop[name] + 0.5:
                    grown += 1
        lines.append(f"{label}_critical_launches {len(critical)} hops_grown_over_placement {grown}")
        north = [min(place[names[0]][1], place[names[-1]][1]) for names in orders]
        lines.append(f"{label}_lowest_end_y_um {min(north):.1f}")
        return sum(wire)

    placed_wire = both("placed", placed)
    ordered_wire = both("ordered", order)
    listed = [name for names in order for name in names]
    if sorted(listed) != sorted(place) or len(set(listed)) != len(listed):
        sys.exit("scan_order: FAIL, the new order does not hold every flip-flop once")
    if max(map(len, order)) - min(map(len, order)) > 1:
        sys.exit("scan_order: FAIL, the chains differ by more than one flip-flop")

    for names in order:
        for a, b in hops(names):
            if leaf_of[a] != leaf_of[b]:
                hop_table.append((a, b, leaf_of[a], leaf_of[b], gate_of[a], gate_of[b],
                                  hold_skew("FF", a, b), hold_skew("SS", a, b)))
    with open(args.report, "w") as report:
        report.write("# generated by flow/scan_order.py: figures of placement's chain order and the new one,\n")
        report.write("# then every hop between leaves of the new order with its hold skew: the capture clock's late\n")
        report.write("# arrival less the launch clock's early one, less the credit for their common clock path (ps)\n")
        for line in lines:
            report.write(line + "\n")
        report.write("# launch capture launch_leaf capture_leaf launch_gate capture_gate skew_FF skew_SS\n")
        for entry in hop_table:
            report.write("hop {} {} {} {} {} {} {:.1f} {:.1f}\n".format(*entry))
    with open(args.order, "w") as stream:
        stream.write("# generated by flow/scan_order.py: chain, position from scan_in, instance; every stage inverts\n")
        for chain, names in enumerate(order):
            for position, name in enumerate(names):
                stream.write(f"{chain} {position} {name}\n")
    lines.append(f"two_opt_moves {moves}")
    print("\n".join(lines))
    if ordered_wire > placed_wire:
        print(f"scan_order: note, the new order's wire length {ordered_wire:.0f} um is over placement's {placed_wire:.0f} um")


if __name__ == "__main__":
    main()
