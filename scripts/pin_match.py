#!/usr/bin/env python3
# Pins of a revision against the base

import argparse
import sys


def read_pins(path):
    pins = {}
    edges = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 9:
                print(f"PIN MATCH FAIL: {path} line {number} is not a pin line: {line.strip()}")
                sys.exit(1)
            facing, position, order, name, layer = fields[:5]
            box = tuple(float(value) for value in fields[5:])
            key = (facing, float(position))
            pins[name] = {"edge": key, "order": int(order), "layer": layer, "box": box}
            edges.setdefault(key, []).append(name)
    if not pins:
        print(f"PIN MATCH FAIL: no pins in {path}")
        sys.exit(1)
    return pins, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--moved", nargs=3, metavar=("FACING", "FROM", "TO"), required=True,
                        help="the edge that moves: facing and its position in the base and the revision, in um")
    args = parser.parse_args()
    facing, moved_from, moved_to = args.moved[0], float(args.moved[1]), float(args.moved[2])

    base, base_edges = read_pins(args.base)
    revision, revision_edges = read_pins(args.revision)
    print(f"PIN MATCH: {len(base)} pins in {args.base}, {len(revision)} in {args.revision}")
    misses = []

    # Same ports in both
    for name in sorted(set(base) ^ set(revision)):
        misses.append(f"{name} is in only one of the two")

    # Pins on unchanged edges keep their exact place
    kept = 0
    moved = 0
    shift = moved_to - moved_from
    for name in sorted(set(base) & set(revision)):
        old = base[name]
        new = revision[name]
        if old["edge"] == (facing, moved_from):
            if new["edge"] != (facing, moved_to):
                misses.append(f"{name} left the moved edge for {new['edge']}")
                continue
            if new["layer"] != old["layer"] or new["order"] != old["order"]:
                misses.append(f"{name} changed layer or order on the moved edge")
                continue
            x1, y1, x2, y2 = old["box"]
            expected = (round(x1 + shift, 3), y1, round(x2 + shift, 3), y2)
            if tuple(round(value, 3) for value in new["box"]) != expected:
                misses.append(f"{name} on the moved edge is at {new['box']}, expected {expected}")
                continue
            moved += 1
        else:
            if new != old:
                misses.append(f"{name} moved from {old['edge']} {old['box']} to {new['edge']} {new['box']}")
                continue
            kept += 1

    if not moved:
        misses.append(f"no pin of the base lies on the {facing} edge at {moved_from} um")
    if len(revision_edges.get((facing, moved_to), [])) != len(base_edges.get((facing, moved_from), [])):
        misses.append("the moved edge has a different number of pins")

    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        print(f"PIN MATCH FAIL: {len(misses)} misses; {kept} pins kept, {moved} moved")
        sys.exit(1)
    print(f"PIN MATCH PASS: {kept} pins on the unchanged edges match exactly; {moved} pins moved with the "
          f"{facing} edge from {moved_from} to {moved_to} um in the same order")


if __name__ == "__main__":
    main()
