#!/usr/bin/env python3
"""Nets whose wiring the ECO changed, split into the nets that the patch
touched and the untouched nets that the router moved to make room."""

import argparse
import re


def routed_nets(path):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    found = {}
    for match in re.finditer(r"\n    - (\S+)(.*?);", section, re.S):
        body = match.group(2)
        start = body.find("+ ROUTED")
        found[match.group(1)] = body[start:] if start >= 0 else ""
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="the patch stage's list of touched nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = routed_nets(arguments.start)
    final = routed_nets(arguments.final)
    touched = {line.split()[0] for line in open(arguments.touched) if line.strip()}
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    moved = [name for name in changed if name not in touched and name in start and name in final]
    new = [name for name in changed if name not in start]
    gone = [name for name in changed if name not in final]
    rerouted = [name for name in changed if name in touched and name in start and name in final]
    with open(arguments.out, "w") as out:
        out.write("nets with changed wiring %d: touched and rerouted %d, new %d, removed %d, "
                  "untouched and moved by the router %d\n" % (len(changed), len(rerouted), len(new), len(gone), len(moved)))
        for title, names in (("touched and rerouted", rerouted), ("new", new), ("removed", gone),
                             ("untouched and moved by the router", moved)):
            out.write("\n%s\n" % title)
            for name in names:
                out.write("  %s\n" % name)
    print(open(arguments.out).readline().strip())


if __name__ == "__main__":
    main()
