#!/usr/bin/env python3
"""The wires of M6 to M9 and the vias above M5 of two DEFs, net by net,
regular and special nets alike: an ECO on M1 to M5 leaves them as they were."""
import argparse
import collections
import re
import sys

FIRST_FROZEN = 6
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def metal_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read(path):
    with open(path) as file:
        text = file.read()
    via_tops = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (vias.group(1).split(";") if vias else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        levels = [metal_level(layer) for layer in re.findall(r"\b(M\d+)\b", entry)]
        levels = [level for level in levels if level]
        if not levels:
            sys.exit(f"FAIL {path}: via {name.group(1)} names no metal layer")
        via_tops[name.group(1)] = max(levels)
    shapes = collections.Counter()
    wired = 0
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not body:
            sys.exit(f"FAIL {path}: no {section} section")
        for entry in body.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                if entry.strip():
                    sys.exit(f"FAIL {path}: unparsed {section} entry: {entry.strip()[:60]}")
                continue
            net = head.group(1)
            for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                level = metal_level(layer)
                if level is None:
                    sys.exit(f"FAIL {path}: {net}: wiring on {layer} is not parsed")
                wired += 1
                width = words[1] if section == "SPECIALNETS" and words[1].isdigit() else ""
                points, x, y = [], None, None
                for match in POINT.finditer(part):
                    x = x if match.group(1) == "*" else int(match.group(1))
                    y = y if match.group(2) == "*" else int(match.group(2))
                    points.append((x, y))
                rest = POINT.sub(" ", part).split()[1:]
                via = [word for word in rest if word in via_tops or re.fullmatch(r"VIA\d\d\w*", word)]
                if via:
                    name = via[0]
                    top = via_tops.get(name) or int(re.fullmatch(r"VIA\d(\d)\w*", name).group(1))
                    if top >= FIRST_FROZEN:
                        shapes[(net, "via", name, points[-1])] += 1
                    if len(points) > 1 and level >= FIRST_FROZEN:
                        shapes[(net, layer, width, tuple(points[:-1]) if len(points) > 2 else tuple(points), "wire")] += 1
                elif level >= FIRST_FROZEN:
                    shapes[(net, layer, width, tuple(points), " ".join(word for word in rest if not word.lstrip("-").isdigit()))] += 1
    if not wired:
        sys.exit(f"FAIL {path}: no wiring read")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()
    before, after = read(arguments.start), read(arguments.final)
    removed = before - after
    added = after - before
    print(f"M6 to M9 and the vias above M5: {sum(before.values())} shapes in {arguments.start}, "
          f"{sum(after.values())} in {arguments.final}")
    for label, items in (("missing", removed), ("new", added)):
        for item in sorted(items)[:10]:
            print(f"FAIL {label}: {' '.join(str(part) for part in item)}")
    if removed or added:
        print(f"FAIL {sum(removed.values())} shapes missing and {sum(added.values())} new on the frozen layers")
        sys.exit(1)
    print("PASS the frozen layers are unchanged, net by net")


if __name__ == "__main__":
    main()
