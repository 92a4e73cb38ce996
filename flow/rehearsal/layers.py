#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROUTE_WORDS = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\b")


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}, "VIAS": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in sections and len(words) >= 2:
                section = words[0]
                body = []
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                for statement in statements(body):
                    if statement.startswith("-"):
                        sections[section][statement.split()[1]] = statement
                section = None
                continue
            if section:
                body.append(line)
    return sections


def via_layers(tech_lef, vias):
    layers = {}
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) > 1:
            name = words[1]
            layers[name] = set()
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layers[name].add(words[1])
    for name, statement in vias.items():
        found = set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement))
        layers[name] = {layer for group in found for layer in group}
        layers[name] |= set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))
    return layers


# wiring of a net as a count of its pieces, each a layer with its points
# and vias
def pieces(statement):
    match = ROUTE_WORDS.search(statement)
    if not match:
        return Counter()
    text = statement[match.start():].rstrip(";")
    text = re.split(r"\s\+\s*(?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", text)[0]
    result = Counter()
    for part in ROUTE_WORDS.split(text):
        part = " ".join(part.split())
        if part:
            result[part] += 1
    return result


def piece_layers(piece, vias):
    words = piece.replace("(", " ").replace(")", " ").split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            layers |= vias[word]
    return layers


def connections(statement):
    head = ROUTE_WORDS.split(statement)[0]
    head = re.split(r"\s\+\s", head)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the routed top")
    parser.add_argument("--changed", required=True, help="DEF after the metal-only change")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    base = read_def(args.base)
    changed = read_def(args.changed)
    if not base["COMPONENTS"] or not base["NETS"] or not changed["COMPONENTS"] or not changed["NETS"]:
        sys.exit("layers: a DEF has no components or no nets")

    # base layers: the same cells in the same places, fill included
    faults = 0
    for name in sorted(set(base["COMPONENTS"]) | set(changed["COMPONENTS"])):
        if base["COMPONENTS"].get(name) != changed["COMPONENTS"].get(name):
            print(f"layers: FAULT cell {name}: {base['COMPONENTS'].get(name, 'absent')} "
                  f"against {changed['COMPONENTS'].get(name, 'absent')}")
            faults += 1
    for name in sorted(set(base["SPECIALNETS"]) | set(changed["SPECIALNETS"])):
        if base["SPECIALNETS"].get(name) != changed["SPECIALNETS"].get(name):
            print(f"layers: FAULT supply net {name} changed")
            faults += 1
    print(f"layers: {len(changed['COMPONENTS'])} cells, {faults} differences in cells and supply nets")

    # wiring by layer
    vias = via_layers(args.tech_lef, {**base["VIAS"], **changed["VIAS"]})
    removed = Counter()
    added = Counter()
    rerouted = []
    rewired = []
    new_nets = []
    for name in sorted(set(base["NETS"]) | set(changed["NETS"])):
        old = base["NETS"].get(name)
        new = changed["NETS"].get(name)
        if old is None:
            new_nets.append(name)
        elif new is None or connections(old) != connections(new):
            rewired.append(name)
        old_pieces = pieces(old or "")
        new_pieces = pieces(new or "")
        if old_pieces != new_pieces:
            rerouted.append(name)
            for piece, number in (old_pieces - new_pieces).items():
                for layer in piece_layers(piece, vias):
                    removed[layer] += number
            for piece, number in (new_pieces - old_pieces).items():
                for layer in piece_layers(piece, vias):
                    added[layer] += number
    print(f"layers: {len(rerouted)} nets rerouted, of which {len(new_nets)} new and {len(rewired)} with changed pins; "
          f"{len(rerouted) - len(new_nets) - len(rewired)} only moved aside")
    touched = sorted(set(removed) | set(added), key=lambda layer: (layer[0], int(re.sub(r"\D", "", layer) or 0)))
    for layer in touched:
        print(f"layers: {layer} {removed[layer]} pieces removed, {added[layer]} added")
    print(f"layers touched: {' '.join(touched)}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
