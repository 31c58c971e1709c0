#!/usr/bin/env python3
"""Count the results of each case that two versions of the reference model
compute differently from the same beats."""

import argparse
import importlib.util
import os
import sys


def load_model(folder, name):
    spec = importlib.util.spec_from_file_location(
        name, os.path.join(folder, "ste_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def case_results(model, prefix):
    configs = model.case_configs(model.read_hex(prefix + ".cfg.hex"))
    beats = model.read_hex(prefix + ".rf.hex")
    return [(entry["words"][0] << 32) | entry["words"][1]
            for entry in model.run_stream(configs, beats)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True,
                        help="folder of the earlier model")
    parser.add_argument("--after", required=True,
                        help="folder of the later model, which wrote the cases")
    parser.add_argument("--cases", required=True, help="folder of the cases")
    args = parser.parse_args()

    before = load_model(args.before, "model_before")
    after = load_model(args.after, "model_after")
    names = sorted(name[:-len(".cfg.hex")] for name in os.listdir(args.cases)
                   if name.endswith(".cfg.hex"))
    if not names:
        print("no cases in %s" % args.cases)
        return 1

    print("%-11s %8s %8s %8s %8s" % ("Case", "Results", "Differ", "F = 0",
                                     "Was 0"))
    totals = [0, 0, 0, 0]
    status = 0
    for name in names:
        prefix = os.path.join(args.cases, name)
        expected = before.read_hex(prefix + ".res.hex")
        new = case_results(after, prefix)
        old = case_results(before, prefix)
        if new != expected:
            print("%s: the later model does not reproduce its results" % name)
            status = 1
        differ = sum(1 for a, b in zip(new, old) if a != b)
        zero = sum(1 for word in new if (word >> 32) & 0xFFF == 0)
        was_zero = sum(1 for word in old if (word >> 32) & 0xFFF == 0)
        row = [len(new), differ, zero, was_zero]
        totals = [a + b for a, b in zip(totals, row)]
        print("%-11s %8d %8d %8d %8d" % (name, *row))
    print("%-11s %8d %8d %8d %8d" % ("all", *totals))
    return status


if __name__ == "__main__":
    sys.exit(main())
