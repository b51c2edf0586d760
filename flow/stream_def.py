#!/usr/bin/env python3
"""Copy the final DEF for the stream, dropping zero-extension stubs shorter than half a wire.

The router ends some wires with a stub of a few nanometres and no end extension, such as
( 50409 28197 ) VIA12 ( 50730 * ) ( 50733 * 0 ). The database keeps the segment before the
stub with its half-width extension, while a DEF reader draws the whole path with the stub's
zero extension, so the stream lost up to 6 nm of metal at each such end. Dropping the stub
ends the path at the vertex before it with the default extension, which covers the stub. A
path that is nothing but such a stub is dropped by the reader altogether, so it is written as
the rectangle that the database holds.
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
PATH_START = re.compile(r"\s*(?:\+ ROUTED|NEW)\s")
# the narrowest signal wire's half width, M1 to M3, in database units
SHORTEST_EXTENSION = 9


def text_between(lines, before_line, before, last_line, last):
    if before_line == last_line:
        return lines[last_line][before.end():last.start()]
    return lines[before_line][before.end():] + lines[last_line][:last.start()]


def drop_stub(lines, tokens, counts):
    """tokens: (line index, match, x, y) of every point of one path, in order."""
    if len(tokens) < 2:
        return
    (before_line, before, x0, y0), (last_line, last, x1, y1) = tokens[-2], tokens[-1]
    if last.group(3) != "0" or before.group(3) is not None or None in (x0, y0):
        return
    if len(tokens) == 2 and before_line == last_line:
        # The reader drops a whole path shorter than half a wire, such as
        # ( 13110 183717 ) ( 13113 * 0 ), so it is written as the rectangle that the database holds.
        dx, dy = int(x1) - int(x0), int(y1) - int(y0)
        half = SHORTEST_EXTENSION
        if abs(dx) + abs(dy) >= half or (dx and dy):
            return
        if text_between(lines, before_line, before, last_line, last).strip():
            return
        if dx > 0:
            box = (-half, -half, dx, half)
        elif dx < 0:
            box = (dx, -half, half, half)
        elif dy > 0:
            box = (-half, -half, half, dy)
        else:
            box = (-half, dy, half, half)
        text = lines[last_line]
        rect = "RECT ( %d %d %d %d )" % box
        lines[last_line] = text[:before.end()] + " " + rect + text[last.end():]
        counts.append((x1, y1))
        return
    if lines[last_line][last.end():].strip() not in ("", ";"):
        return
    if text_between(lines, before_line, before, last_line, last).strip():
        return
    if abs(int(x1) - int(x0)) + abs(int(y1) - int(y0)) >= SHORTEST_EXTENSION:
        return
    text = lines[last_line]
    lines[last_line] = text[:last.start()].rstrip() + text[last.end():]
    counts.append((x1, y1))


def main(source, target):
    lines = open(source).read().split("\n")
    counts = []
    in_nets = False
    tokens = []
    x = y = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        starts_path = PATH_START.match(line) is not None
        ends_nets = line.startswith("END NETS")
        if starts_path or ends_nets or line.lstrip().startswith("- "):
            drop_stub(lines, tokens, counts)
            tokens = []
            x = y = None
        if ends_nets:
            in_nets = False
            continue
        if starts_path or tokens:
            for match in POINT.finditer(line):
                x = x if match.group(1) == "*" else match.group(1)
                y = y if match.group(2) == "*" else match.group(2)
                tokens.append((index, match, x, y))
    open(target, "w").write("\n".join(lines))
    print(f"stream_def: {len(counts)} zero-extension stubs dropped")
    for x, y in counts:
        print(f"stream_def: stub at {int(x) / 1000:.3f} {int(y) / 1000:.3f} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: stream_def.py FINAL_DEF STREAM_DEF")
    main(sys.argv[1], sys.argv[2])
