#!/usr/bin/env python3
import sys

# Release 1.1's setup margin at SS on the next-step loop, and the distance from it inside which
# the ECO may not touch a net.
RELEASE_MARGIN_PS = 0.086
GUARD_PS = 10.0


def read(path):
    figures = {}
    nets = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("worst_setup_ps", "total_negative_ps") and len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif fields[0] == "net" and len(fields) == 3:
                nets[fields[1]] = fields[2]
            elif fields[0] == "endpoint" and len(fields) == 3:
                nets["endpoint " + fields[1]] = fields[2]
            else:
                sys.exit(f"touched_nets: unread line in {path}: {line.rstrip()}")
    for key in ("worst_setup_ps", "total_negative_ps"):
        if key not in figures:
            sys.exit(f"touched_nets: {path} has no {key}")
    if not nets:
        sys.exit(f"touched_nets: {path} lists no net")
    return figures, nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: touched_nets.py START_REPORT ECO_REPORT")
    start_figures, start_nets = read(sys.argv[1])
    eco_figures, eco_nets = read(sys.argv[2])

    print(f"{'':52} {'start':>10} {'eco':>10}")
    for key in ("worst_setup_ps", "total_negative_ps"):
        print(f"{key:52} {start_figures[key]:10.3f} {eco_figures[key]:10.3f}")
    close = []
    for name in sorted(set(start_nets) | set(eco_nets)):
        before = start_nets.get(name, "absent")
        after = eco_nets.get(name, "absent")
        print(f"{name:52} {before:>10} {after:>10}")
        if name.startswith("endpoint "):
            continue
        try:
            slack = float(before)
        except ValueError:
            continue
        if slack < RELEASE_MARGIN_PS + GUARD_PS:
            close.append((name, slack))
    for name, slack in close:
        print(f"touched_nets: FAIL, {name} carries a path of {slack:.1f} ps at the start, "
              f"within {GUARD_PS:.0f} ps of the release's {RELEASE_MARGIN_PS} ps")
    if close:
        sys.exit(1)
    print(f"touched_nets: PASS, no touched net carries a path within {GUARD_PS:.0f} ps of the release's margin")


if __name__ == "__main__":
    main()
