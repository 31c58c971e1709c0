"""Copy of a routed netlist for the scan shift simulation, without the spare
buffers and inverters whose outputs are open."""

import argparse
import re
import sys
from pathlib import Path

# The chain table reads every buffer and inverter as a step of a chain and
# needs its output. An unused spare has none, and it drives nothing, so
# leaving it out changes nothing that the simulation sees.
INSTANCE = re.compile(r"^\s*(sg13g2_(?:buf|inv|dlygate)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
OUTPUT = re.compile(r"\.(X|Y)\(\s*[^()\s]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    removed = []

    def keep_or_drop(match):
        name = match.group(2).lstrip("\\")
        if OUTPUT.search(match.group(3)):
            return match.group(0)
        if not name.startswith("spare_"):
            raise ValueError(f"{name} ({match.group(1)}) has an open output and is not a spare cell")
        removed.append(name)
        return ""

    try:
        copy = INSTANCE.sub(keep_or_drop, text)
    except ValueError as error:
        print(f"FAIL scan_netlist: {args.netlist}: {error}")
        return 1
    if "endmodule" not in copy:
        print(f"FAIL scan_netlist: {args.netlist} holds no module")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(copy)
    print(f"scan_netlist: {args.out}, {len(removed)} spare buffers and inverters with open outputs left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
