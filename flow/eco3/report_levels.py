#!/usr/bin/env python3
"""ECO 3's changes at both levels: each level's change report (flow/eco2's)
with the stage's list of what it did to each touched net, how much of each
kept net's start wiring is still there, and the union of the changed
layers, which sets the masks of the release."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco2"))
import report_changes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "START_DEF", "FINAL_DEF", "CUTS", "CHANGES"),
                        help="a level: its name, start and final DEF, the stage's cut list and its change report")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--aim", default="Metal1 Metal2 Metal3 Via1 Via2")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    union = set()
    for name, start_path, final_path, cuts_path, changes_path in arguments.level:
        changes = open(changes_path).read()
        match = re.search(r"^layers changed: (.*)$", changes, re.M)
        if not match:
            failures.append("%s: no layers line in %s" % (name, changes_path))
            continue
        layers = re.findall(r"(\S+) \(\d+\)", match.group(1))
        union.update(layers)

        start_text = open(start_path).read()
        final_text = open(final_path).read()
        vias = report_changes.via_layers(arguments.lef, start_text + final_text)
        start = report_changes.routed_nets(start_text, vias)
        final = report_changes.routed_nets(final_text, vias)

        results = {}
        for line in open(cuts_path):
            fields = line.split()
            if len(fields) < 2:
                continue
            results[fields[0]] = " ".join(fields[1:])
        if not results:
            failures.append("%s: empty cut list %s" % (name, cuts_path))

        lines.append("%s" % name)
        lines.append("  " + changes.splitlines()[1])
        lines.append("  layers changed: " + " ".join(layers))
        classes = {}
        for result in results.values():
            kind = result.split()[0]
            classes[kind] = classes.get(kind, 0) + 1
        lines.append("  touched nets: " + ", ".join("%s %d" % (kind, classes.get(kind, 0))
                                                  for kind in ("kept", "cut", "all", "whole", "new", "removed")))
        for net, result in sorted(results.items()):
            escaped = re.sub(r"([\[\]])", r"\\\1", net)
            key = escaped if escaped in start or escaped in final else net
            note = ""
            if result == "kept":
                before = start.get(key)
                after = final.get(key)
                if before is None or after is None:
                    failures.append("%s: kept net %s missing from a DEF" % (name, net))
                    continue
                redrawn = sum((before - after).values())
                added = sum((after - before).values())
                note = "%d of %d start shapes kept, %d redrawn, %d added" % (
                    sum(before.values()) - redrawn, sum(before.values()), redrawn, added)
            elif result in ("all", "whole", "removed") and key in start:
                note = "%d start shapes" % sum(start[key].values())
            lines.append("    %-36s %-8s %s" % (net, result, note))
        lines.append("")

    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    ordered = sorted(union, key=lambda layer: order.index(layer) if layer in order else len(order))
    beyond = [layer for layer in ordered if layer not in arguments.aim.split()]
    lines.append("union of changed layers: " + " ".join(ordered))
    lines.append("beyond the aim (%s): %s" % (arguments.aim, " ".join(beyond) if beyond else "none"))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit("FAIL: " + "; ".join(failures))


if __name__ == "__main__":
    main()
