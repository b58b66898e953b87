#!/usr/bin/env python3
"""Power of a signed-off layout by class of cell, and where its SLVT cells are.

The figures are the sign-off's own: power/instances.tsv of the run gives each
leaf instance's internal, switching and leakage power at TT on the simulated
workload, and this script only sorts them. The sign-off's power figure
(power_mw) is that table's sum plus the SRAM power that the limits file states
per macro ([power] macro_mw), on top of what the SRAMs' Liberty views give.

The clock network is the list that scripts/clock_network.tcl writes from the
final database. Clock power in the customary sense is the clock network plus
the registers' internal power, since a register's internal power is mostly
that of its clock pin, which toggles every cycle whatever the data does.
"""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys
import tomllib

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_HEADER = "# instance cell kind clocks"
SLVT = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
SRAM = re.compile(r"^(fakeram|fakeregfile)")
CLASSES = ["clock network", "registers", "SRAMs", "logic", "physical-only"]

# Instance name prefixes of the flow's own cells
REPAIR_BUFFERS = ("rebuffer", "split", "wire", "max_cap", "load_slew", "fanout", "hold")
PORT_BUFFERS = ("input", "output")
CLOCK_TREE = re.compile(r"^(clkbuf_|clk_trunk_|clk_pad_|clk_scan_port$)")


class ReportError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_signoff_report(folder, def_path):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"{folder} holds no finished sign-off run (no report.json)")
    try:
        report = json.load(open(path))
        power_mw = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"cannot read the power figure of {path}: {error}")

    # The run must be of this layout, or its table describes another one
    current = digest(def_path)
    recorded = [value for key, value in report.get("inputs", {}).items()
                if os.path.realpath(key) == os.path.realpath(def_path)]
    if not recorded:
        raise ReportError(f"{path} does not list {def_path} among its inputs")
    if recorded[0] != current:
        raise ReportError(f"{path} signed off another version of {def_path} "
                          f"(sha256 {recorded[0][:12]}, now {current[:12]})")
    return report, power_mw


def read_def_components(path):
    components = {}
    expected = None
    with open(path) as source:
        for line in source:
            if expected is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    if expected is None:
        raise ReportError(f"{path} has no COMPONENTS section")
    if len(components) != expected:
        raise ReportError(f"{path} names {len(components)} components, its header {expected}")
    return components


def read_instances(path):
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise ReportError(f"{path}:1: header is {header}, not {TSV_HEADER}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER):
                raise ReportError(f"{path}:{number}: {len(fields)} fields, not {len(TSV_HEADER)}: {line.strip()!r}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise ReportError(f"{path}:{number}: a power figure is not a number: {line.strip()!r}")
            if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise ReportError(f"{path}:{number}: empty name or figure that is not finite: {line.strip()!r}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise ReportError(f"{path}:{number}: total {total} is not the sum of its parts")
            if name in rows:
                raise ReportError(f"{path}:{number}: instance {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise ReportError(f"{path} lists no instance")
    return rows


def read_clock_network(path):
    cells = {}
    count = None
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0] != CLOCK_HEADER:
        raise ReportError(f"{path}:1: not a clock network list")
    for number, line in enumerate(lines[1:], start=2):
        if count is not None:
            raise ReportError(f"{path}:{number}: text after the count line")
        match = re.match(r"count (\d+) cells", line)
        if match:
            count = int(match.group(1))
            continue
        fields = line.split(" ")
        if len(fields) != 4 or not re.fullmatch(r"\w+(,\w+)*", fields[3]):
            raise ReportError(f"{path}:{number}: cannot parse {line!r}")
        cells[fields[0]] = (fields[1], fields[2], fields[3].split(","))
    if count is None:
        raise ReportError(f"{path} ends without its count line, so the list is incomplete")
    if count != len(cells) or count == 0:
        raise ReportError(f"{path} lists {len(cells)} cells, its count line {count}")
    return cells


def cell_class(name, cell, clock_cells):
    if name in clock_cells:
        return "clock network"
    if PHYSICAL.match(cell):
        return "physical-only"
    if SRAM.match(cell):
        return "SRAMs"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def unit_of(name, clock_cells):
    if name in clock_cells or CLOCK_TREE.match(name):
        return "clock tree"
    if "." in name:
        levels = name.split(".")
        # A generate scope is named with its instance beneath (gen_lane[0].u_lane)
        if re.fullmatch(r"gen_\w+\[\d+\]", levels[0]) and len(levels) > 2:
            return ".".join(levels[:2])
        return levels[0]
    if re.fullmatch(r"_\d+_", name):
        return "top level"
    if name.startswith("spare_"):
        return "spare cells"
    # The tap port rows' enable multiplexers, split after the floorplan
    if re.fullmatch(r"_\d+__(enable|rest)", name):
        return "top level"
    prefix = re.sub(r"\d+$", "", name)
    if prefix in REPAIR_BUFFERS:
        return "repair buffers"
    if prefix in PORT_BUFFERS:
        return "port buffers"
    if prefix == "remap":
        return "repair remaps"
    if prefix.startswith("eco_") and prefix.endswith("_cell_"):
        return f"{prefix[4:-6]} ECO"
    return f"other ({prefix})"


def mw(value):
    return 1e3 * value


def stated_sram_power(path, rows):
    """SRAM power that the limits file adds to the table, in mW, by macro."""
    try:
        with open(path, "rb") as source:
            stated = tomllib.load(source).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"cannot read {path}: {error}")
    counts = collections.Counter(cell for cell, *_ in rows.values() if SRAM.match(cell))
    unknown = sorted(set(stated) - set(counts))
    if unknown:
        raise ReportError(f"{path} states power for {', '.join(unknown)}, which the layout does not hold")
    return {cell: (count, float(stated.get(cell, 0.0))) for cell, count in sorted(counts.items())}


def power_table(rows, clock_cells, report, power_mw, stated):
    sums = {name: [0, 0.0, 0.0, 0.0] for name in CLASSES}
    for name, (cell, internal, switching, leakage) in rows.items():
        entry = sums[cell_class(name, cell, clock_cells)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    tsv_total = math.fsum(internal + switching + leakage for _, internal, switching, leakage in rows.values())
    grand = [sum(entry[index] for entry in sums.values()) for index in range(4)]
    grand_total = math.fsum(grand[1:])
    if sum(entry[0] for entry in sums.values()) != len(rows):
        raise ReportError("the classes do not hold every instance exactly once")
    if not math.isclose(grand_total, tsv_total, rel_tol=1e-9):
        raise ReportError(f"the classes add up to {mw(grand_total):.6f} mW, the table to {mw(tsv_total):.6f} mW")
    # A table and a report.json of different runs would not add up
    stated_mw = sum(count * value for count, value in stated.values())
    if not math.isclose(mw(tsv_total) + stated_mw, power_mw, rel_tol=1e-6):
        raise ReportError(f"the table's {mw(tsv_total):.6f} mW and the stated SRAM power's {stated_mw:.3f} mW "
                          f"do not add up to the sign-off's power_mw of {power_mw:.6f}")

    lines = [f"{'class':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}",
             f"{'':<16} {'':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>6}"]
    for name in CLASSES + ["total"]:
        count, internal, switching, leakage = grand if name == "total" else sums[name]
        total = internal + switching + leakage
        lines.append(f"{name:<16} {count:>7} {mw(internal):>9.3f} {mw(switching):>9.3f} {mw(leakage):>9.4f} "
                     f"{mw(total):>9.3f} {100 * total / grand_total:>6.1f}")

    lines.append("")
    lines.append(f"SRAM power stated in the limits file, which the sign-off adds: {stated_mw:.3f} mW (" + ", ".join(
        f"{count} x {value:g} mW {cell}" for cell, (count, value) in stated.items()) + ")")
    lines.append(f"Sign-off power (power_mw): {mw(grand_total):.3f} + {stated_mw:.3f} = {power_mw:.3f} mW")

    network = sums["clock network"]
    clock_mw = mw(network[1] + network[2] + network[3] + sums["registers"][1])
    lines.append("")
    lines.append(f"Clock power (clock network and the registers' internal power): {clock_mw:.3f} mW, "
                 f"{100 * clock_mw / mw(grand_total):.1f}% of the table and {100 * clock_mw / power_mw:.1f}% of power_mw")
    figures = report["figures"]
    groups = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("macro", "macro_power_mw"), ("combinational", "combinational_power_mw")]
    lines.append("The sign-off's own groups: " + ", ".join(
        f"{label} {figures[key]:.3f} mW" for label, key in groups if key in figures) + ".")
    if sums["physical-only"][1:] != [0.0, 0.0, 0.0]:
        lines.append("Note that the physical-only cells carry power, which fill, decap and taps should not.")
    return lines


def slvt_table(rows, clock_cells):
    units = collections.defaultdict(lambda: [0, 0, 0.0])
    cells = slvt = 0
    slvt_leakage = leakage_all = cell_leakage = 0.0
    for name, (cell, _, _, leakage) in rows.items():
        leakage_all += leakage
        if PHYSICAL.match(cell):
            continue
        unit = units[unit_of(name, clock_cells)]
        unit[0] += 1
        cells += 1
        if not SRAM.match(cell):
            cell_leakage += leakage
        if SLVT.search(cell):
            unit[1] += 1
            unit[2] += leakage
            slvt += 1
            slvt_leakage += leakage
    if slvt == 0:
        raise ReportError("no SLVT cell in the table")

    lines = [f"{'unit':<24} {'SLVT':>6} {'of SLVT':>8} {'cells':>7} {'of unit':>8} {'leakage':>8}",
             f"{'':<24} {'':>6} {'%':>8} {'':>7} {'%':>8} {'uW':>8}"]
    order = sorted(units.items(), key=lambda item: (-item[1][1], -item[1][0], item[0]))
    for name, (count, slvt_count, leakage) in order:
        if slvt_count == 0:
            continue
        lines.append(f"{name:<24} {slvt_count:>6} {100 * slvt_count / slvt:>8.1f} {count:>7} "
                     f"{100 * slvt_count / count:>8.1f} {1e6 * leakage:>8.2f}")
    lines.append(f"{'total':<24} {slvt:>6} {100.0:>8.1f} {cells:>7} {100 * slvt / cells:>8.1f} {1e6 * slvt_leakage:>8.2f}")
    lines.append("")
    lines.append("No SLVT cells in: " + ", ".join(name for name, entry in order if entry[1] == 0) + ".")
    lines.append(f"SLVT cells: {slvt} of {cells} cells without fill, decap and taps ({100 * slvt / cells:.1f}%).")
    lines.append(f"SLVT leakage: {mw(slvt_leakage):.4f} mW, {100 * slvt_leakage / leakage_all:.1f}% of the block's "
                 f"{mw(leakage_all):.4f} mW and {100 * slvt_leakage / cell_leakage:.1f}% of the standard cells' "
                 f"{mw(cell_leakage):.4f} mW.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="sign-off run folder (power/instances.tsv, report.json)")
    parser.add_argument("--clock-network", required=True, help="list written by scripts/clock_network.tcl")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--limits", required=True, help="the sign-off's limits file, for the stated SRAM power")
    parser.add_argument("--title", default="", help="layout named in the report's first line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        for path in (arguments.clock_network, arguments.def_path, arguments.limits):
            if not os.path.isfile(path):
                raise ReportError(f"{path} does not exist")
        report, power_mw = read_signoff_report(arguments.signoff, arguments.def_path)
        rows = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
        components = read_def_components(arguments.def_path)
        clock_cells = read_clock_network(arguments.clock_network)

        missing = sorted(set(components) - set(rows))
        extra = sorted(set(rows) - set(components))
        if missing or extra:
            raise ReportError(f"the power table and the DEF differ: {len(missing)} components without a row "
                              f"({', '.join(missing[:3])}), {len(extra)} rows without a component ({', '.join(extra[:3])})")
        changed = [name for name, row in rows.items() if components[name] != row[0]]
        if changed:
            raise ReportError(f"{len(changed)} instances have another cell in the DEF, {changed[0]} among them")
        for name, (cell, _, _) in clock_cells.items():
            if name not in rows or rows[name][0] != cell:
                raise ReportError(f"clock network cell {name} ({cell}) is not in the power table as such")

        figures = report.get("figures", {})
        lines = [f"Power at TT on the workload, {arguments.title or arguments.def_path}",
                 f"Sign-off run {report.get('name')} (SIGNOFF {report.get('verdict')}), {arguments.signoff}, "
                 f"core_clk {figures.get('period_core_clk_ns', '?')} ns, workload {figures.get('workload_ns', '?')} ns",
                 ""]
        stated = stated_sram_power(arguments.limits, rows)
        lines += power_table(rows, clock_cells, report, power_mw, stated)
        lines += ["", "SLVT cells by unit (fill, decap and taps left out)", ""]
        lines += slvt_table(rows, clock_cells)
    except (OSError, ReportError) as error:
        print(f"FAIL power report: {error}")
        sys.exit(1)

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as out:
        out.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
