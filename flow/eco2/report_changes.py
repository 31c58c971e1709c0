#!/usr/bin/env python3
"""What a metal-only ECO changed between two DEFs of one top: the cells
(which must be the same, in the same places), the nets whose wiring changed
(touched and rerouted, new, and untouched nets that the router moved), and
the layers on which any wire or via changed."""

import argparse
import re
import sys
from collections import Counter


def via_layers(lef_paths, def_text):
    """Via name -> its cut layer, from the LEFs and the DEF's own VIAS."""
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END\s+\1\b", text, re.S | re.M | re.I):
            for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M):
                if re.match(r"(Cont|Via\d|TopVia\d)$", layer):
                    layers[match.group(1)] = layer
    if "\nVIAS " in def_text:
        section = def_text[def_text.index("\nVIAS "):def_text.index("END VIAS")]
        for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
            for layer in re.findall(r"(?:\+ LAYERS|\+ RECT)\s+(\S+)", match.group(2)) + re.findall(r"\b(Via\d|TopVia\d|Cont)\b", match.group(2)):
                if re.match(r"(Cont|Via\d|TopVia\d)$", layer):
                    layers[match.group(1)] = layer
    return layers


def components(text):
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    return sorted(line.strip() for line in re.split(r";\s*\n", section)[1:] if line.strip())


def routed_nets(text, vias):
    """Net -> Counter of (layer, shape text) for each wire piece and via."""
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
        body = match.group(2)
        start = body.find("+ ROUTED")
        shapes = Counter()
        if start >= 0:
            for clause in re.split(r"\+ ROUTED|\bNEW\b", body[start:])[1:]:
                tokens = clause.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = re.findall(r"\(\s*([^)]*)\)", clause)
                shapes[(layer, " ".join(points))] += 1
                for token in tokens[1:]:
                    if token in vias:
                        shapes[(vias[token], token + " " + " ".join(points))] += 1
        nets[match.group(1)] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="the ECO stage's list of touched nets")
    parser.add_argument("--table", required=True, help="the connection table, for its renames")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start_text = open(arguments.start).read()
    final_text = open(arguments.final).read()
    vias = via_layers(arguments.lef, start_text + final_text)
    failures = []
    if components(start_text) != components(final_text):
        failures.append("the cells differ from the start's")

    renames = {}
    for line in open(arguments.table):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "rename":
            renames[fields[2]] = fields[1]

    start = routed_nets(start_text, vias)
    final = routed_nets(final_text, vias)
    touched = {line.strip() for line in open(arguments.touched) if line.strip()}
    rerouted, new, moved = [], [], []
    layers = Counter()
    for name, shapes in final.items():
        old_name = renames.get(name, name)
        before = start.get(old_name)
        if before is None:
            new.append(name)
            changed = shapes
        elif before != shapes:
            (rerouted if name in touched or old_name in touched else moved).append(name)
            changed = (before - shapes) + (shapes - before)
        else:
            continue
        for layer, _ in changed:
            layers[layer] += 1
    gone = [name for name in start if name not in final and name not in renames.values()]
    for name in gone:
        for layer, _ in start[name]:
            layers[layer] += 1

    lines = [
        "cells added 0, removed 0, resized 0, moved 0" if not failures else failures[0],
        "nets with changed wiring %d: touched and rerouted %d, new %d, removed %d, untouched and moved by the router %d"
        % (len(rerouted) + len(new) + len(moved) + len(gone), len(rerouted), len(new), len(gone), len(moved)),
        "layers changed: " + " ".join("%s (%d)" % (layer, count) for layer, count in sorted(layers.items())),
        "renamed: " + ", ".join("%s to %s" % (old, new_name) for new_name, old in sorted(renames.items())),
    ]
    for title, names in (("touched and rerouted", rerouted), ("new", new), ("removed", gone),
                         ("untouched and moved by the router", moved)):
        lines.append("")
        lines.append(title)
        lines.extend("  " + name for name in sorted(names))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    if failures:
        sys.exit("FAIL: " + "; ".join(failures))


if __name__ == "__main__":
    main()
