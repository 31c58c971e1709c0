#!/usr/bin/env python3
"""Copies a netlist with one gate changed, for the equivalence check's planted case.

The gate is the first two-input NAND, by instance name, whose output drives a
flop's D pin directly, so that the change reaches a register. It becomes a
two-input NOR on the same pins.
"""
import re
import sys

FROM_CELL = "sg13g2_nand2_1"
TO_CELL = "sg13g2_nor2_1"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# cell, instance and pin list of every instance
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\((.*?)\)", re.S)

flop_inputs = {}
gates = []
for match in instance.finditer(text):
    cell, name, pins = match.group(1), match.group(2), dict(
        (pin_name, net.strip()) for pin_name, net in pin.findall(match.group(3)))
    if "D" in pins and "CLK" in pins:
        flop_inputs[pins["D"]] = name
    if cell == FROM_CELL and "Y" in pins:
        gates.append((name, pins["Y"], match.start(1)))

chosen = None
for name, output, offset in sorted(gates):
    if output in flop_inputs:
        chosen = (name, output, offset)
        break
if chosen is None:
    sys.exit(f"no {FROM_CELL} drives a flop's D pin in {source}")

name, output, offset = chosen
text = text[:offset] + TO_CELL + text[offset + len(FROM_CELL):]
open(target, "w").write(text)
print(f"planted {name}: {FROM_CELL} -> {TO_CELL}, driving D of {flop_inputs[output]}")
