"""Power by cell group of one level, in the functional mode and in scan shift."""

import argparse
import math
import os
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = [
    ("clock", "clock network"),
    ("register", "registers"),
    ("sram", "SRAMs *"),
    ("combinational", "combinational"),
    ("partition", "partitions"),
]
KNOWN_GROUPS = {group for group, _ in GROUPS} | {"excluded"}
HOLD_PREFIXES = ["hold", "port_hold"]
DESIGNS = {"track": "ste_track", "top": "ste_top"}
SUMMARY_KEYS = ["level", "read", "clock_port", "clock_nets", "random_pins", "partition_outputs", "scan_inputs",
                "held_inputs", "tie_cells", "clock_gates", "open_clock_gates", "shift_total_w", "activity_origin",
                "sram_outputs_without_activity", "unannotated_drivers"]


class PowerError(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path):
        raise PowerError(f"missing input file {path}")
    return path


def number(text, where, column):
    try:
        value = float(text)
    except ValueError:
        raise PowerError(f"{where}: {column} '{text}' is not a number") from None
    if not math.isfinite(value):
        raise PowerError(f"{where}: {column} is {text}")
    return value


def read_table(path, with_group=False):
    """A per-instance power table as {instance: (cell, group, [internal, switching, leakage, total])}."""
    header = COLUMNS[:2] + (["group"] if with_group else []) + COLUMNS[2:]
    rows = {}
    with open(need(path)) as table:
        if table.readline().rstrip("\n").split("\t") != header:
            raise PowerError(f"{path}:1: the header is not {' '.join(header)}")
        for line_number, line in enumerate(table, start=2):
            where = f"{path}:{line_number}"
            if not line.endswith("\n"):
                raise PowerError(f"{where}: the last line ends without a newline, so the table is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise PowerError(f"{where}: {len(fields)} fields where {len(header)} are expected")
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise PowerError(f"{where}: no instance or cell name")
            if instance in rows:
                raise PowerError(f"{where}: instance {instance} is listed twice")
            group = fields[2] if with_group else None
            if with_group and group not in KNOWN_GROUPS:
                raise PowerError(f"{where}: {instance} ({cell}) is in no known group ('{group}')")
            watts = [number(text, where, column) for text, column in zip(fields[-4:], header[-4:])]
            rows[instance] = (cell, group, watts)
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def read_summary(path):
    summary = {}
    with open(need(path)) as text:
        for line in text:
            key, _, value = line.rstrip("\n").partition(" ")
            summary.setdefault(key, []).append(value)
    for key in SUMMARY_KEYS:
        if key not in summary:
            raise PowerError(f"{path}: no '{key}' line, so the session did not finish")
    return summary


def groups_of(table, layout, path):
    """The layout's group of each instance of the table; both must list the same cells."""
    groups = {}
    for instance, (cell, _, _) in table.items():
        if instance not in layout:
            raise PowerError(f"{path}: instance {instance} is not in the layout")
        layout_cell, group, _ = layout[instance]
        if cell != layout_cell:
            raise PowerError(f"{path}: instance {instance} is {cell} here and {layout_cell} in the layout")
        groups[instance] = group
    missing = [instance for instance in layout if instance not in groups]
    if missing:
        raise PowerError(f"{path}: {len(missing)} instances of the layout are not in the table ({missing[0]} first)")
    return groups


def add(sums, key, watts):
    entry = sums.setdefault(key, [0, [0.0] * 4])
    entry[0] += 1
    entry[1] = [a + b for a, b in zip(entry[1], watts)]


def row(label, count, watts):
    internal, switching, leakage, total = (value * 1e3 for value in watts)
    return f"{label:<24} {count:>7} {internal:>10.4f} {switching:>10.4f} {leakage:>10.5f} {total:>10.4f}"


def mode_section(title, table, groups, level):
    sums = {}
    holds = {prefix: {} for prefix in HOLD_PREFIXES}
    for instance, (_, _, watts) in table.items():
        add(sums, groups[instance], watts)
        for prefix in HOLD_PREFIXES:
            if instance.startswith(prefix):
                add(holds[prefix], groups[instance], watts)

    lines = [title, "", f"{'group':<24} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"]
    total = [0, [0.0] * 4]
    for group, label in GROUPS:
        if group == "partition" and level != "top":
            continue
        count, watts = sums.get(group, [0, [0.0] * 4])
        lines.append(row(label, count, watts))
        total[0] += count
        total[1] = [a + b for a, b in zip(total[1], watts)]
    lines.append(row("total *", *total))
    count, watts = sums.get("excluded", [0, [0.0] * 4])
    lines.append(f"Fill, tap and decap cells ({count}) are left out. They carry {watts[3] * 1e3:.4f} mW.")
    lines.append("")

    for prefix in HOLD_PREFIXES:
        by_group = holds[prefix]
        count = sum(entry[0] for entry in by_group.values())
        if count == 0 and prefix != "hold":
            continue
        watts = [sum(entry[1][index] for entry in by_group.values()) for index in range(4)]
        share = 100.0 * watts[3] / total[1][3] if total[1][3] else 0.0
        where = ", ".join(f"{entry[0]} {group}" for group, entry in sorted(by_group.items())) or "none"
        lines.append(row(f"hold buffers {prefix}*", count, watts) + f"  {share:.1f}% of the total, cells: {where}")
    lines.append("")
    return lines, total


def main(args):
    summary = read_summary(os.path.join(args.session, "summary.txt"))
    level = summary["level"][0]
    if level not in DESIGNS:
        raise PowerError(f"{args.session}: unknown level '{level}'")
    shift_path = os.path.join(args.session, "shift.tsv")
    shift = read_table(shift_path, with_group=True)
    functional = read_table(args.functional)
    functional_groups = groups_of(functional, shift, args.functional)
    shift_groups = {instance: entry[1] for instance, entry in shift.items()}
    shift_sum = sum(entry[2][3] for entry in shift.values())
    if not math.isclose(shift_sum, float(summary["shift_total_w"][0]), rel_tol=1e-6):
        raise PowerError(f"{shift_path}: the cells add up to {shift_sum} W, and the session found {summary['shift_total_w'][0]} W")

    read = [os.path.abspath(args.functional)] + summary["read"]
    black_boxes = "".join(f" The shift session reads {partition} as a black box, from its LEF alone."
                          for partition in summary.get("partition", []))
    design = summary.get("design", [DESIGNS[level]])[0]
    lines = [f"{design} power at typ_1p20V_25C (1.20 V, 25 C). Read: {', '.join(read)}.{black_boxes}"
             " Figures marked * are or include SRAM power, which rests on the SRAMs' Liberty"
             " (RM_IHPSG13_*_typ_1p20V_25C) and is an estimate.", ""]

    partition_outputs = ", the partitions' outputs included" if level == "top" else ""
    lines.append("Shift activity is an assumption. The scan data is taken as random, so every register output"
                 f" ({summary['random_pins'][0]} pins{partition_outputs}) and every scan input port"
                 f" ({summary['scan_inputs'][0]}) toggles 0.5 times per 40 ns clock cycle. scan_en and test_mode"
                 f" are held at 1, the other {summary['held_inputs'][0]} input ports are held steady, and the"
                 f" {summary['tie_cells'][0]} tie cells are constant. The test enable holds"
                 f" {summary['open_clock_gates'][0]} of the {summary['clock_gates'][0]} clock gates open, and"
                 " they pass the full clock. The tool propagates the rest.")
    lines.append("All figures are in mW.")
    lines.append("")

    functional_lines, functional_total = mode_section(
        "Functional mode (func) at the workload's activity, from the sign-off table", functional,
        functional_groups, level)
    shift_lines, shift_total = mode_section("Scan shift (shift) at 25 MHz", shift, shift_groups, level)
    lines += functional_lines + shift_lines

    lines += ["Notes", ""]
    ends = ", ".join(f"{value.split()[2]} {value.split()[0]}/{value.split()[1]}" for value in summary.get("clock_end", []))
    clock_cells = sum(1 for group in shift_groups.values() if group == "clock")
    lines.append(f"The clock network is the {clock_cells} buffers, inverters and clock gates that are reached from"
                 f" {', '.join(summary['clock_port'])} over {summary['clock_nets'][0]} nets of the layout. It ends"
                 f" at {ends}. The clock pin power of the registers and SRAMs stays in their own groups.")
    kinds = {}
    for cell, group, _ in shift.values():
        if group == "combinational" and cell.startswith(("sg13g2_tie", "sg13g2_antenna")):
            kinds[cell] = kinds.get(cell, 0) + 1
    if kinds:
        lines.append("Combinational includes " + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items())) + ".")
    if level == "top":
        copies = sorted(instance for instance, group in shift_groups.items() if group == "partition")
        lines.append(f"The partition copies ({', '.join(copies)}) are one line each in the sign-off table, at zero"
                     " power, since the partition's Liberty view has no power data. The table holds the top's own"
                     " cells alone, and so do both modes here. The shift session reads the copies as black boxes,"
                     " which carry the random activity of their outputs into the top and add no power. The"
                     f" switching of the top's {summary['partition_outputs'][0]} nets that the copies' outputs"
                     " drive is counted in neither mode, since the tool puts switching on the driving cell.")
        if args.partition_functional and args.partition_session:
            partition_functional = sum(entry[2][3] for entry in read_table(args.partition_functional).values())
            partition_shift = sum(entry[2][3] for entry in
                                  read_table(os.path.join(args.partition_session, "shift.tsv"), True).values())
            lines.append(f"With the {len(copies)} copies at {summary['partition'][0]}'s own totals ({partition_functional * 1e3:.4f} mW"
                         f" in func and {partition_shift * 1e3:.4f} mW in shift), the block would draw about"
                         f" {(functional_total[1][3] + len(copies) * partition_functional) * 1e3:.4f} mW in func and"
                         f" {(shift_total[1][3] + len(copies) * partition_shift) * 1e3:.4f} mW in shift *. The"
                         " partition's func total comes from its own testbench, not from its place in the top.")
    duties = [float(value.split()[1]) for value in summary.get("sram_enable_duty", [])]
    if duties:
        low, high = f"{min(duties):.2f}", f"{max(duties):.2f}"
        spread = low if low == high else f"{low} to {high}"
        lines.append(f"In shift the SRAMs' enables (A_MEN) are high for {spread} of the"
                     " time as the tool propagates them from the shifting registers, and the SRAMs' shift power"
                     " follows from that.")
    origins = ", ".join(f"{value.split()[1]} {value.split()[0]}" for value in summary["activity_origin"])
    lines.append(f"Shift activity by origin, over the cells' signal pins: {origins}. The tool gives the unknown"
                 f" pins no activity. {summary['sram_outputs_without_activity'][0]} of them are SRAM data outputs,"
                 " which have no Liberty function.")
    lines.append(f"The extraction leaves {summary['unannotated_drivers'][0]} drivers without parasitics.")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    temporary = args.out + ".new"
    with open(temporary, "w") as report:
        report.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--functional", required=True, help="the sign-off's per-instance table (instances.tsv)")
    parser.add_argument("--session", required=True, help="folder of the level's shift session")
    parser.add_argument("--partition-functional", help="the partition's own sign-off table, for the top")
    parser.add_argument("--partition-session", help="the partition's own shift session folder, for the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        main(arguments)
    except (PowerError, OSError) as error:
        # An older report must not stand in for the one that failed
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"FAIL power: {error}", file=sys.stderr)
        sys.exit(1)
