#!/usr/bin/env python3
"""An ECO's second step: the wires of a net that loses pins are cut back to
the pins that it keeps. Shapes up to M5
and vias up to V4 that lead only to a lost pin are removed, and the frozen
layers keep every shape. The net must stay in one piece."""
import argparse
import re
import sys

FROZEN_LEVEL = 6
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        sys.exit(f"FAIL unknown routing layer {layer}")
    return int(match.group(1))


def via_levels(name):
    match = re.fullmatch(r"VIA(\d)(\d)\w*", name)
    if not match:
        sys.exit(f"FAIL via {name} is not named VIAkl")
    return int(match.group(1)), int(match.group(2))


def parse_shapes(text):
    """Shapes of one net's ROUTED wiring: (kind, layer level(s), points, source)."""
    body = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    shapes = []
    for chunk in re.split(r"\bNEW\b", body):
        chunk = chunk.strip()
        if not chunk:
            continue
        words = chunk.split()
        layer = words[0]
        points, x, y = [], None, None
        for match in POINT.finditer(chunk):
            px = x if match.group(1) == "*" else int(match.group(1))
            py = y if match.group(2) == "*" else int(match.group(2))
            points.append((px, py))
            x, y = px, py
        tail = POINT.sub(" ", chunk[len(layer):]).split()
        tail = [word for word in tail if word not in ("RECT",) and not re.fullmatch(r"-?\d+", word)]
        via = [word for word in tail if word.startswith("VIA")]
        if "RECT" in chunk:
            shapes.append(("rect", (level(layer),), points[:1], chunk))
        elif via:
            low, high = via_levels(via[0])
            if len(points) > 1:
                shapes.append(("wire", (level(layer),), points, None))
            shapes.append(("via", (low, high), points[-1:], chunk if len(points) == 1 else None))
            if len(points) > 1:
                sys.exit(f"FAIL wire with a via at its end is not handled: {chunk}")
        elif len(points) == 2:
            shapes.append(("wire", (level(layer),), points, chunk))
        elif len(points) == 1:
            shapes.append(("point", (level(layer),), points, chunk))
        else:
            sys.exit(f"FAIL unparsed wiring: {chunk}")
    return shapes


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def nodes_of(shape, candidates):
    """The (level, x, y) nodes that a shape touches among the candidates."""
    kind, levels, points, _ = shape
    if kind == "via":
        return {(levels[0],) + points[0], (levels[1],) + points[0]}
    if kind == "wire":
        touched = {(levels[0],) + point for point in points}
        touched |= {node for node in candidates if node[0] == levels[0] and on_segment(node[1:], points)}
        return touched
    return {(levels[0],) + points[0]}


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def trim(text, lost_boxes):
    shapes = parse_shapes(text)
    candidates = set()
    for kind, levels, points, _ in shapes:
        for point in points:
            for lvl in levels:
                candidates.add((lvl,) + point)
    touching = [nodes_of(shape, candidates) for shape in shapes]

    # Pin accesses: V1 vias and M1 shapes. Those on a lost pin go first.
    kept = [True] * len(shapes)
    terminals = set()
    for index, (kind, levels, points, _) in enumerate(shapes):
        if kind == "via" and levels[0] == 1 or kind in ("wire", "point") and levels[0] == 1:
            if any(inside(point, box) for point in points for box in lost_boxes):
                kept[index] = False
            else:
                terminals |= {node for node in touching[index] if node[0] == 1}
    removed_access = kept.count(False)
    if removed_access == 0:
        sys.exit("FAIL no pin access of the net lies on a lost pin")

    # Dangling shapes below the frozen layers go, leaves first. A patch does
    # not hold the wire that it lies on, or a stub to a lost pin would stay.
    # A wire that lands on a frozen via stays, because the via's landing alone
    # is below the layer's minimum area.
    anchors = {(levels[0],) + points[0] for kind, levels, points, _ in shapes
               if kind == "via" and levels[1] >= FROZEN_LEVEL}
    changed = True
    while changed:
        changed = False
        degree = {}
        for index, nodes in enumerate(touching):
            if kept[index] and shapes[index][0] != "rect":
                for node in nodes:
                    degree[node] = degree.get(node, 0) + 1
        for index, (kind, levels, points, _) in enumerate(shapes):
            if not kept[index] or max(levels) >= FROZEN_LEVEL or kind == "rect":
                continue
            if kind == "via" and levels[0] == 1:
                continue
            if kind == "wire" and touching[index] & anchors:
                continue
            loose = [node for node in touching[index] if degree[node] == 1 and node not in terminals]
            if kind == "via" or kind == "point":
                ends = touching[index]
            else:
                ends = {(levels[0],) + point for point in points}
            if any(node in loose for node in ends):
                kept[index] = False
                changed = True
    # A patch stays only where something of its level stays
    for index, (kind, levels, points, _) in enumerate(shapes):
        if kind == "rect" and kept[index]:
            node = (levels[0],) + points[0]
            if not any(kept[other] and node in touching[other] for other in range(len(shapes)) if other != index):
                kept[index] = False
    return shapes, kept, removed_access


def connected(shapes, kept):
    """Number of pieces of the kept shapes."""
    touching = []
    candidates = set()
    for index, shape in enumerate(shapes):
        if kept[index]:
            for point in shape[2]:
                for lvl in shape[1]:
                    candidates.add((lvl,) + point)
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node
    for index, shape in enumerate(shapes):
        if not kept[index]:
            continue
        nodes = list(nodes_of(shape, candidates))
        for node in nodes[1:]:
            parent[find(node)] = find(nodes[0])
        if nodes:
            find(nodes[0])
    return len({find(node) for node in parent})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--trimmed", required=True, help="net, instance, pin and pin box, one lost pin a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lost = {}
    with open(arguments.trimmed) as file:
        for line in file:
            if line.strip():
                net, inst, pin, *box = line.rstrip("\n").split("\t")
                lost.setdefault(net, []).append(tuple(int(value) for value in box))
    with open(arguments.def_path) as file:
        lines = file.readlines()

    inside_nets, start, name, done = False, None, None, set()
    out = []
    for line in lines:
        text = line.strip()
        if re.match(r"NETS \d+ ;", text):
            inside_nets = True
        elif text == "END NETS":
            inside_nets = False
        if inside_nets and start is None and text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            start = []
        if start is None:
            out.append(line)
            continue
        start.append(line)
        if text.endswith(";"):
            entry, start = "".join(start), None
            if name not in lost:
                out.append(entry)
                continue
            head, _ = entry.split("+ ROUTED", 1)
            shapes, kept, removed_access = trim(entry, lost[name])
            pieces = connected(shapes, kept)
            if pieces != 1:
                sys.exit(f"FAIL {name} is in {pieces} pieces after the trim")
            frozen = [shape for shape, keep in zip(shapes, kept) if max(shape[1]) >= FROZEN_LEVEL and not keep]
            if frozen:
                sys.exit(f"FAIL {name}: the trim would remove {len(frozen)} shapes of the frozen layers")
            chunks = [shape[3] for shape, keep in zip(shapes, kept) if keep]
            if any(chunk is None for chunk in chunks):
                sys.exit(f"FAIL {name}: a kept shape has no source text")
            out.append(head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(chunks) + " ;\n")
            print(f"{name}: {len(lost[name])} lost pins, {removed_access} pin accesses and "
                  f"{kept.count(False) - removed_access} further shapes removed, {kept.count(True)} kept, in one piece")
            done.add(name)
    missing = set(lost) - done
    if missing:
        sys.exit(f"FAIL trimmed nets not found in the DEF: {sorted(missing)}")
    with open(arguments.out, "w") as file:
        file.writelines(out)


if __name__ == "__main__":
    main()
