#!/usr/bin/env python3
"""Power census and hold buffer census of a signed-off layout.

The groups add up to the sign-off's power_mw, and the estimates of release
4.0's changes start from them.
"""

import argparse
import collections
import math
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_report as base  # noqa: E402
from power_report import ReportError  # noqa: E402

TIMING_TAGS = ["func.FF", "func.SS", "shift.FF", "shift.SS"]
CORNERS = ("FF", "SS")
WALK_FILES = ["sinks.tsv", "gates.tsv", "clock_cells.tsv", "hold.tsv", "links.tsv"]

FLOP_UNITS = [("pass-through", ("u_passthru",)), ("correlator", ("u_correlator",)),
              ("despread", ("u_despread",)), ("regenerator", ("u_regen",)),
              ("solve", ("u_solve_control", "gen_lane")), ("tap table", ("u_tap_table",))]
REPAIR_BUFFERS = ("rebuffer", "split", "wire", "max_cap", "load_slew", "fanout")
CLOCK_ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
WRITE_PINS = ("wdata_in", "waddr_in", "wen_in", "wmask_in")
READ_PINS = ("raddr_in", "ren_in")

# The solve's reads of each accumulator SRAM, as the despread engine's read
# enables take them (tone 0 reads both halves, the other tones the image
# half, the leakage SRAM the direct half)
SOLVE_READS = {"u_despread.u_acc_tone0": ("direct", "image"), "u_despread.u_acc_tone1": ("image",),
               "u_despread.u_acc_tone2": ("image",), "u_despread.u_acc_tone3": ("image",),
               "u_despread.u_acc_leak": ("direct",)}
SOLVE_READ_FLOP = re.compile(r"^u_solve_control\.solve_read_(direct|image)\$\S*\.QN$")

HOLD_GROUPS = ["pass-through stage 1 (D)", "accumulator SRAM write side", "accumulator SRAM read side",
               "tap SRAM inputs", "other flop D", "output ports", "scan inputs (SI)"]


def mw(watts):
    return 1e3 * watts


def read_tsv(path, header=None):
    if not os.path.isfile(path):
        raise ReportError(f"{path} does not exist")
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    names = lines[0].split("\t")
    if header and names != header:
        raise ReportError(f"{path}:1: header is {names}, not {header}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(names):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, not {len(names)}")
        rows.append(dict(zip(names, fields)))
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: {text!r} is not finite")
    return value


def read_activity(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} does not exist, so the run has no activity")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line_number, line in enumerate(source, start=1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise ReportError(f"{path}:{line_number}: cannot parse {line.strip()[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), f"{path}:{line_number}"),
                              number(match.group(3), f"{path}:{line_number}"))
    if "core_clk" not in activity:
        raise ReportError(f"{path} gives no activity for core_clk")
    return activity


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ReportError("a Liberty group does not close")


def flat_value(block, kind, where):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", block)
    if not match:
        raise ReportError(f"{where}: no {kind} table")
    values = [float(value) for value in match.group(1).split(",")]
    if max(values) != min(values):
        raise ReportError(f"{where}: the {kind} table depends on the slew, which the census does not model")
    return values[0]


def read_macro_liberty(folder):
    """Clock pin energy of every SRAM view the run's power step read, in J a toggle."""
    views = {}
    files = sorted(name for name in os.listdir(folder) if re.fullmatch(r"macro\d+\.lib", name))
    if not files:
        raise ReportError(f"{folder} holds no SRAM Liberty view (macro*.lib)")
    for name in files:
        path = os.path.join(folder, name)
        text = open(path).read()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(pf|ff)\s*\)", text, re.I)
        volt = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
        if not (cell and load and volt):
            raise ReportError(f"{path}: no cell, capacitive_load_unit or voltage_unit")
        energy = float(load.group(1)) * (1e-12 if load.group(2).lower() == "pf" else 1e-15) \
            * (1e-3 if volt.group(1) else 1.0) ** 2
        pins = {}
        for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
            block = block_at(text, match.end() - 1)
            if not re.search(r"\bclock\s*:\s*true", block):
                continue
            where = f"{path}: pin {match.group(1)}"
            rise = flat_value(block, "rise_power", where)
            fall = flat_value(block, "fall_power", where)
            pins[match.group(1)] = (rise + fall) / 2 * energy
        if not pins:
            raise ReportError(f"{path}: no clock pin")
        views[cell.group(1)] = pins
    return views


def read_walk(folder):
    for name in WALK_FILES:
        if not os.path.isfile(os.path.join(folder, name)):
            raise ReportError(f"{folder} has no {name}; run scripts/power_census.tcl on the database first")
    sinks = {row["pin"]: row for row in read_tsv(os.path.join(folder, "sinks.tsv"), ["pin", "kind", "gates", "driver"])}
    gates = {row["gate"]: row for row in read_tsv(os.path.join(folder, "gates.tsv"),
                                                  ["gate", "cell", "parent", "flops", "macro_pins"])}
    cells = {row["cell"]: row for row in read_tsv(os.path.join(folder, "clock_cells.tsv"), ["cell", "gates", "parent"])}
    holds = read_tsv(os.path.join(folder, "hold.tsv"), ["buffer", "cell", "depth", "source", "endpoints"])
    links = read_tsv(os.path.join(folder, "links.tsv"), ["capture", "launch", "hold_buffers", "other_cells"])
    return sinks, gates, cells, holds, links


def read_timing(folder, tag):
    clocks = {}
    for row in read_tsv(os.path.join(folder, f"clocks.{tag}.tsv"), ["pin", "early", "late"]):
        clocks[row["pin"]] = (number(row["early"], row["pin"]), number(row["late"], row["pin"]))
    slacks = {}
    for row in read_tsv(os.path.join(folder, f"slacks.{tag}.tsv"), ["pin", "hold", "setup"]):
        setup = row["setup"]
        slacks[row["pin"]] = (number(row["hold"], row["pin"]),
                              number(setup, row["pin"]) if setup not in ("", "-") and abs(float(setup)) < 1e20 else None)
    delays = {}
    for row in read_tsv(os.path.join(folder, f"delays.{tag}.tsv"), ["buffer", "delay"]):
        delays[row["buffer"]] = None if row["delay"] == "-" else number(row["delay"], row["buffer"])
    summary_path = os.path.join(folder, f"summary.{tag}.txt")
    if not os.path.isfile(summary_path):
        raise ReportError(f"{summary_path} does not exist")
    summary = {}
    for line in open(summary_path).read().splitlines():
        match = re.match(r"(mean \w+ arrival|reference pin|worst hold slack|worst setup slack) (\S+)$", line)
        if not match:
            raise ReportError(f"{summary_path}: cannot parse {line!r}")
        summary[match.group(1)] = match.group(2)
    if len(summary) != 4:
        raise ReportError(f"{summary_path} lacks a figure")
    return {"clocks": clocks, "slacks": slacks, "delays": delays, "summary": summary}


def read_setting(path, pattern, what):
    match = re.search(pattern, open(path).read(), re.M) if os.path.isfile(path) else None
    if not match:
        raise ReportError(f"{path} does not give {what}")
    return float(match.group(1))


def flop_unit(name):
    top = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    for unit, prefixes in FLOP_UNITS:
        if top in prefixes:
            return unit
    return "others"


def gate_kind(gate, gates):
    row = gates[gate]
    if row["parent"] == "-":
        return "regional"
    if int(row["macro_pins"]) > 0 and int(row["flops"]) == 0:
        return "SRAM port"
    return "leaf"


class Census:
    def __init__(self, arguments):
        self.arguments = arguments
        self.report, self.power_mw = base.read_signoff_report(arguments.signoff, arguments.def_path)
        self.rows = base.read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
        self.views = read_macro_liberty(os.path.join(arguments.signoff, "power"))
        self.clock_cells = base.read_clock_network(arguments.clock_network)
        self.stated = base.stated_sram_power(arguments.limits, self.rows)
        self.sinks, self.gates, self.clock_gates, self.holds, self.links = read_walk(arguments.walk)
        self.timing = {tag: read_timing(arguments.timing, tag) for tag in TIMING_TAGS}
        self.stages = []
        for stage in arguments.stage:
            label, _, path = stage.partition("=")
            names = {row["buffer"] for row in read_tsv(path, ["buffer", "delay"])}
            slacks = path.replace("delays.", "slacks.")
            self.stages.append((label, names, slacks if os.path.isfile(slacks) else None))
        self.hold_margin = read_setting(arguments.flow_config, r"^export HOLD_SLACK_MARGIN\s*=\s*([\d.]+)",
                                        "HOLD_SLACK_MARGIN")
        self.hold_uncertainty = read_setting(arguments.clocks_sdc,
                                             r"^set_clock_uncertainty -hold ([\d.]+) \[get_clocks core_clk\]",
                                             "core_clk's hold uncertainty")
        with open(arguments.goal_limits, "rb") as source:
            goals = [goal for goal in tomllib.load(source).get("goal", []) if goal.get("figure") == "power_mw"]
        if len(goals) != 1 or "max" not in goals[0]:
            raise ReportError(f"{arguments.goal_limits} sets no single power_mw goal")
        self.goal_mw = float(goals[0]["max"])
        self.core_rate = self.activity["core_clk"][0]
        self.check_database()

    def check_database(self):
        components = base.read_def_components(self.arguments.def_path)
        missing = sorted(set(self.rows) - set(components))
        extra = sorted(set(components) - set(self.rows))
        if missing or extra:
            raise ReportError(f"the power table and the database differ: {len(missing)} rows without a component "
                              f"({', '.join(missing[:3])}), {len(extra)} components without a row ({', '.join(extra[:3])})")
        for name, (cell, *_) in self.clock_cells.items():
            if name not in self.rows or self.rows[name][0] != cell:
                raise ReportError(f"clock network cell {name} ({cell}) is not in the power table as such")
        table_holds = {name for name in self.rows if re.fullmatch(r"hold\d+", name)}
        walked = {row["buffer"] for row in self.holds}
        if table_holds != walked:
            lost = sorted(table_holds - walked) + sorted(walked - table_holds)
            raise ReportError(f"{len(lost)} hold buffers are in the power table or the database walk alone, "
                              f"{lost[0]} among them")
        for tag, timing in self.timing.items():
            untimed = sorted(walked - set(timing["delays"]))
            if untimed:
                raise ReportError(f"the {tag} timing lists no delay for {len(untimed)} hold buffers, {untimed[0]} among them")
        for gate in self.gates:
            if gate not in self.rows:
                raise ReportError(f"clock gate {gate} of the database walk is not in the power table")
        for name, (cell, *_) in self.rows.items():
            if base.SRAM.match(cell) and cell not in self.views:
                raise ReportError(f"SRAM {name} ({cell}) has no Liberty view in the run's power step")

    def power(self, name):
        _, internal, switching, leakage = self.rows[name]
        return internal + switching + leakage

    def rate(self, net):
        if net not in self.activity:
            raise ReportError(f"the run's activity gives nothing for {net}")
        return self.activity[net]

    # Power groups

    def srams(self):
        found = []
        for name, (cell, internal, switching, leakage) in sorted(self.rows.items()):
            if not base.SRAM.match(cell):
                continue
            ports = []
            for pin, energy in sorted(self.views[cell].items()):
                rate, _ = self.rate(f"{name}.{pin}")
                enable = CLOCK_ENABLES.get(pin)
                if enable is None:
                    raise ReportError(f"{cell} pin {pin} is a clock with no known enable")
                sink = self.sinks.get(f"{name}/{pin}")
                if sink is None:
                    raise ReportError(f"{name}/{pin} is not a clock sink of the database")
                ports.append({"pin": pin, "power": energy * rate, "clock_duty": rate / self.core_rate,
                              "enable": enable, "enable_duty": self.rate(f"{name}.{enable}")[1],
                              "gates": sink["gates"].split(",")})
            clock_power = sum(port["power"] for port in ports)
            if clock_power > internal * (1 + 1e-6):
                raise ReportError(f"{name}: its clock pins draw {mw(clock_power):.4f} mW, more than its internal "
                                  f"power of {mw(internal):.4f} mW, so the Liberty reading is wrong")
            found.append({"name": name, "cell": cell, "ports": ports, "internal": internal,
                          "switching": switching, "leakage": leakage,
                          "accumulator": any(port["pin"] == "rclk" for port in ports)})
        return found

    def group_of(self, name, cell):
        if base.SRAM.match(cell):
            return None
        if name in self.clock_cells:
            if self.clock_cells[name][1] == "gate":
                if name not in self.gates:
                    raise ReportError(f"clock gate {name} was not met in the database walk")
                return {"regional": "regional gates", "SRAM port": "SRAM port gates",
                        "leaf": "leaf gates"}[gate_kind(name, self.gates)]
            return "clock tree buffers"
        if base.REGISTER.match(cell):
            sink = self.sinks.get(f"{name}/CLK")
            leaf = sink is not None and any(gate_kind(gate, self.gates) != "regional"
                                            for gate in sink["gates"].split(",") if gate != "-")
            return f"flops, {flop_unit(name)}" + (" (leaf gate)" if leaf else "")
        prefix = re.sub(r"\d+$", "", name)
        if prefix == "hold":
            return "hold buffers"
        if prefix == "input":
            return "input buffers"
        if prefix == "output":
            return "output buffers"
        if prefix in REPAIR_BUFFERS:
            return "repair buffers"
        return "other logic"

    def groups(self):
        sums = collections.OrderedDict()
        order = [f"flops, {unit}" for unit, _ in FLOP_UNITS] + ["flops, despread (leaf gate)", "flops, others",
                 "clock tree buffers", "regional gates", "SRAM port gates", "leaf gates", "output buffers",
                 "input buffers", "hold buffers", "repair buffers", "other logic"]
        for group in order:
            sums[group] = [0, 0.0, 0.0, 0.0]
        for name, (cell, internal, switching, leakage) in self.rows.items():
            group = self.group_of(name, cell)
            if group is None:
                continue
            if group not in sums:
                sums[group] = [0, 0.0, 0.0, 0.0]
            entry = sums[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
        return sums

    def census_lines(self):
        srams = self.srams()
        sums = self.groups()
        lines = [f"{'group':<36} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}",
                 f"{'':<36} {'':>6} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8} {'%':>6}"]

        def row(label, count, internal, switching, leakage):
            total = internal + switching + leakage
            lines.append(f"{label:<36} {count:>6} {mw(internal):>9.3f} {mw(switching):>9.3f} {mw(leakage):>8.3f} "
                         f"{mw(total):>8.3f} {100 * mw(total) / self.power_mw:>6.1f}")
            return total

        table_total = 0.0
        for sram in srams:
            kind = "accumulator SRAM" if sram["accumulator"] else "SRAM"
            label = f"{kind} {sram['name'].removesuffix('.u_macro')}"
            table_total += row(label, 1, sram["internal"], sram["switching"], sram["leakage"])
        for group, (count, internal, switching, leakage) in sums.items():
            table_total += row(group, count, internal, switching, leakage)
        stated_mw = sum(count * value for count, value in self.stated.values())
        lines.append(f"{'SRAM power stated in the limits':<36} {sum(c for c, _ in self.stated.values()):>6} "
                     f"{'':>9} {'':>9} {'':>8} {stated_mw:>8.3f} {100 * stated_mw / self.power_mw:>6.1f}")
        total_mw = mw(table_total) + stated_mw
        difference = total_mw - self.power_mw
        lines.append(f"{'total':<36} {len(self.rows):>6} {'':>9} {'':>9} {'':>8} {total_mw:>8.3f} "
                     f"{100 * total_mw / self.power_mw:>6.1f}")
        lines.append("")
        lines.append(f"Sign-off power_mw {self.power_mw:.6f} mW, census {total_mw:.6f} mW, "
                     f"difference {difference:+.2e} mW")
        if abs(difference) > 1e-6 * self.power_mw:
            raise ReportError(f"the census adds up to {total_mw:.6f} mW, not the sign-off's {self.power_mw:.6f} mW")

        lines += ["", "SRAM clock pins (clock duty: cycles of core_clk in which the pin's clock toggles; "
                      "enable duty: share of the workload with the port's enable at 1)", ""]
        lines.append(f"{'SRAM':<28} {'pin':<5} {'power':>7} {'clock':>6} {'enable':>8} {'duty':>6}  gates")
        lines.append(f"{'':<28} {'':<5} {'mW':>7} {'duty':>6} {'':>8} {'':>6}")
        for sram in srams:
            for port in sram["ports"]:
                lines.append(f"{sram['name'].removesuffix('.u_macro'):<28} {port['pin']:<5} {mw(port['power']):>7.3f} "
                             f"{port['clock_duty']:>6.4f} {port['enable']:>8} {port['enable_duty']:>6.4f}  "
                             f"{','.join(port['gates'])}")
            rest = sram["internal"] + sram["switching"] + sram["leakage"] - sum(port["power"] for port in sram["ports"])
            lines.append(f"{'':<28} {'rest':<5} {mw(rest):>7.3f}   (other pins' internal, switching, leakage)")
        units = ", ".join(f"{unit} ({' '.join(prefixes)})" for unit, prefixes in FLOP_UNITS)
        lines += ["", f"Flop units by instance prefix: {units}; others are every other flop, spare flops included."]
        return lines, srams, sums

    # Estimates of the low-power changes

    def estimate_lines(self, srams, sums):
        lines = []
        accumulators = [sram for sram in srams if sram["accumulator"]]
        region_gates = {port["gates"][0] for sram in accumulators for port in sram["ports"]}
        if len(region_gates) != 1 or "-" in region_gates:
            raise ReportError(f"the accumulator SRAMs' clock pins sit below {sorted(region_gates)}, not one regional gate")
        region_gate = region_gates.pop()
        region_duty = self.rate(f"{region_gate}.GCLK")[0] / self.core_rate
        reference = self.rows[region_gate]
        gate_dynamic = reference[1] + reference[2]
        gate_leakage = reference[3]
        ported = any(len(port["gates"]) > 1 for sram in accumulators for port in sram["ports"])

        solve = {}
        for name, (_, duty) in self.activity.items():
            match = SOLVE_READ_FLOP.match(name)
            if match:
                solve[match.group(1)] = 1.0 - duty
        if set(solve) != {"direct", "image"}:
            raise ReportError("the activity lacks the solve's read request flops (solve_read_direct, solve_read_image)")
        solve_duty = solve["direct"] + solve["image"]

        lines.append(f"Reference for a new gate: {region_gate} ({reference[0]}), {mw(gate_dynamic):.4f} mW dynamic with "
                     f"its clock input running every cycle, {1e6 * gate_leakage:.3f} uW leakage")
        lines.append(f"Despread region clock duty {region_duty:.4f}; solve reads {solve['direct']:.5f} (direct) and "
                     f"{solve['image']:.5f} (image) of the cycles")
        lines.append("")

        # (a) SRAM port gates
        p0 = self.power_mw
        saving_a = 0.0
        new_gates = 0
        lines.append("(a) a clock gate per accumulator SRAM port, opened by the port's registered enable")
        lines.append(f"    {'SRAM':<24} {'pin':<5} {'now mW':>7} {'clock':>6} {'enable':>7} {'after mW':>8}")
        after_a = {}
        for sram in accumulators:
            for port in sram["ports"]:
                scale = 1.0 if ported else port["enable_duty"] / port["clock_duty"]
                after = port["power"] * scale
                after_a[(sram["name"], port["pin"])] = after
                saving_a += port["power"] - after
                new_gates += 0 if ported else 1
                lines.append(f"    {sram['name'].removesuffix('.u_macro'):<24} {port['pin']:<5} {mw(port['power']):>7.3f} "
                             f"{port['clock_duty']:>6.4f} {port['enable_duty']:>7.4f} {mw(after):>8.3f}")
        gate_cost_a = new_gates * (gate_dynamic * region_duty + gate_leakage)
        p_a = p0 - mw(saving_a) + mw(gate_cost_a)
        lines.append(f"    SRAM pins {mw(saving_a):.3f} mW less, {new_gates} gates at the region's duty "
                     f"{mw(gate_cost_a):.3f} mW more: {p0:.3f} - {mw(saving_a):.3f} + {mw(gate_cost_a):.3f} = {p_a:.3f} mW")
        if ported:
            lines.append("    The SRAM clock pins already sit below port gates, so (a) is in the figures.")
        lines.append("")

        # (b) two chips per pass
        lines.append("(b) two chips per despread pass")
        if sums["flops, despread (leaf gate)"][0]:
            lines.append("    The despread flops behind a leaf gate are in the layout already, so (b) is in the figures.")
            lines.append("")
            return lines, p_a, p_a
        new_duty = (region_duty - solve_duty) / 2 + solve_duty
        ratio = new_duty / region_duty
        saving_sram = 0.0
        for sram in accumulators:
            solve_reads = SOLVE_READS.get(sram["name"].removesuffix(".u_macro"))
            if solve_reads is None:
                raise ReportError(f"{sram['name']} is not an accumulator SRAM of the despread engine")
            for port in sram["ports"]:
                solve_part = sum(solve[kind] for kind in solve_reads) if port["pin"] == "rclk" else 0.0
                pass_part = port["enable_duty"] - solve_part
                if pass_part < 0:
                    raise ReportError(f"{sram['name']}/{port['pin']}: the solve reads exceed the port's enable duty")
                before = after_a[(sram["name"], port["pin"])]
                saving_sram += before * (pass_part / 2) / port["enable_duty"]
        despread_flops = sums["flops, despread"]
        flop_dynamic = despread_flops[1] + despread_flops[2]
        saving_flops = flop_dynamic * (1 - ratio)
        tree = [name for name, row in self.clock_gates.items() if region_gate in row["gates"].split(",")]
        tree_dynamic = sum(self.rows[name][1] + self.rows[name][2] for name in tree)
        saving_tree = tree_dynamic * (1 - ratio)
        port_gates = (new_gates if not ported else sums["SRAM port gates"][0])
        saving_gates = port_gates * gate_dynamic * (region_duty - new_duty)
        flop_energy = despread_flops[1] / (despread_flops[0] * self.core_rate / 2 * region_duty)
        flop_leakage = despread_flops[3] / despread_flops[0]
        held = self.arguments.held_flops
        interval = self.arguments.held_interval
        held_cost = held * (flop_energy * self.core_rate / 2 / interval + flop_leakage)
        held_gate = gate_dynamic * new_duty + gate_leakage
        p_b = p_a - mw(saving_sram + saving_flops + saving_tree + saving_gates) + mw(held_cost + held_gate)
        lines.append(f"    region clock duty {region_duty:.4f} -> ({region_duty:.4f} - {solve_duty:.4f}) / 2 + "
                     f"{solve_duty:.4f} = {new_duty:.4f} (the solve's reads stay)")
        lines.append(f"    SRAM pins, pass accesses halved: {mw(saving_sram):.3f} mW less")
        lines.append(f"    {despread_flops[0]} despread flops' dynamic {mw(flop_dynamic):.3f} mW x {1 - ratio:.3f}: "
                     f"{mw(saving_flops):.3f} mW less")
        lines.append(f"    {len(tree)} clock cells below {region_gate}, dynamic {mw(tree_dynamic):.3f} mW x {1 - ratio:.3f}: "
                     f"{mw(saving_tree):.3f} mW less")
        lines.append(f"    {port_gates} port gates at the lower duty: {mw(saving_gates):.3f} mW less")
        lines.append(f"    {held} held flops at {1e15 * flop_energy:.2f} fJ a clock cycle, clocked once in {interval} "
                     f"cycles, with leakage: {mw(held_cost):.4f} mW more; their leaf gate {mw(held_gate):.4f} mW more")
        lines.append(f"    {p_a:.3f} - {mw(saving_sram + saving_flops + saving_tree + saving_gates):.3f} + "
                     f"{mw(held_cost + held_gate):.3f} = {p_b:.3f} mW")
        lines.append("    The despread data path (flattened with the other logic) is taken as unchanged.")
        lines.append("")
        return lines, p_a, p_b

    # Hold buffers

    def hold_class(self, endpoints):
        classes = set()
        for endpoint in endpoints:
            pin, _, cell = endpoint.partition(" ")
            inst, _, name = pin.rpartition("/")
            if pin.startswith("port:"):
                classes.add("output ports")
            elif cell.startswith("fakeregfile"):
                base_name = re.sub(r"\[\d+\]$", "", name)
                classes.add("accumulator SRAM write side" if base_name in WRITE_PINS else "accumulator SRAM read side")
            elif cell.startswith("fakeram"):
                classes.add("tap SRAM inputs")
            elif name == "SI":
                classes.add("scan inputs (SI)")
            elif name == "D" and inst.startswith("u_passthru.stage1_"):
                classes.add("pass-through stage 1 (D)")
            else:
                classes.add("other flop D")
        for group in HOLD_GROUPS:
            if group in classes:
                return group
        return "other"

    def hold_lines(self):
        by_group = collections.defaultdict(list)
        endpoint_buffers = collections.defaultdict(list)
        for row in self.holds:
            endpoints = [item for item in row["endpoints"].split(",") if item]
            group = self.hold_class(endpoints)
            row["group"] = group
            row["pins"] = [item.partition(" ")[0] for item in endpoints]
            by_group[group].append(row)
            if len(endpoints) == 1:
                endpoint_buffers[row["pins"][0]].append(row["buffer"])

        def modes(corner):
            return [self.timing[f"{mode}.{corner}"] for mode in ("func", "shift")]

        def delay(buffer, corner="FF"):
            values = [timing["delays"][buffer] for timing in modes(corner)]
            values = [value for value in values if value is not None]
            return min(values) if values else 0.0

        def slack(pin, corner="FF"):
            values = [timing["slacks"][pin][0] for timing in modes(corner) if pin in timing["slacks"]]
            return min(values) if values else None

        def stage(buffer):
            for label, names, _ in self.stages:
                if buffer in names:
                    return label
            return "routed ECO"

        target = self.hold_margin

        def trim(pins, shift_of=lambda pin, corner: 0.0):
            """Buffers that can go while every corner keeps the margin: the longest are kept first."""
            removed = kept = 0
            power = 0.0
            for pin in pins:
                chain = sorted(endpoint_buffers.get(pin, []), key=delay, reverse=True)
                needs = {}
                for corner in CORNERS:
                    value = slack(pin, corner)
                    if value is not None:
                        bare = value - sum(delay(buffer, corner) for buffer in chain) + shift_of(pin, corner)
                        needs[corner] = target - bare
                if not chain or not needs:
                    continue
                keep = []
                for buffer in chain:
                    if max(needs.values()) <= 0:
                        break
                    keep.append(buffer)
                    for corner in needs:
                        needs[corner] -= delay(buffer, corner)
                gone = chain[len(keep):]
                removed += len(gone)
                kept += len(keep)
                power += sum(self.power(buffer) for buffer in gone)
            return removed, kept, power

        cell_types = sorted({row["cell"] for row in self.holds})
        short = [re.sub(r"_ASAP7_75t_\w+$", "", cell) for cell in cell_types]
        stage_labels = [label for label, _, _ in self.stages] + ["routed ECO"]
        lines = [f"Hold buffers: {len(self.holds)}, every one named hold<n> by the flow's repair, "
                 f"{len(endpoint_buffers)} endpoints behind buffers of their own",
                 f"Repair margin HOLD_SLACK_MARGIN {self.hold_margin:g} ps on top of the {self.hold_uncertainty:g} ps "
                 f"hold uncertainty of the constraints; the figures below keep {target:g} ps at FF and SS", ""]
        lines.append(f"{'group':<28} {'buffers':>7} " + " ".join(f"{name:>7}" for name in short) +
                     f" {'power':>7} " + " ".join(f"{label[:10]:>10}" for label in stage_labels) +
                     f" {'ends':>5} {'min':>5} {'median':>6}")
        lines.append(f"{'':<28} {'':>7} " + " ".join(f"{'':>7}" for _ in short) + f" {'uW':>7} " +
                     " ".join(f"{'':>10}" for _ in stage_labels) + f" {'':>5} {'ps':>5} {'ps':>6}")
        totals = [0, collections.Counter(), 0.0, collections.Counter(), 0]
        group_power = {}
        for group in HOLD_GROUPS + ["other"]:
            rows = by_group.get(group, [])
            if group == "other" and not rows:
                continue
            cells = collections.Counter(row["cell"] for row in rows)
            stages = collections.Counter(stage(row["buffer"]) for row in rows)
            power = sum(self.power(row["buffer"]) for row in rows)
            group_power[group] = power
            ends = sorted({pin for row in rows for pin in row["pins"]})
            slacks = [value for value in (slack(pin) for pin in ends) if value is not None]
            lines.append(f"{group:<28} {len(rows):>7} " + " ".join(f"{cells[cell]:>7}" for cell in cell_types) +
                         f" {1e6 * power:>7.1f} " + " ".join(f"{stages[label]:>10}" for label in stage_labels) +
                         f" {len(ends):>5} {min(slacks) if slacks else float('nan'):>5.1f} "
                         f"{statistics.median(slacks) if slacks else float('nan'):>6.1f}")
            totals[0] += len(rows)
            totals[1].update(cells)
            totals[2] += power
            totals[3].update(stages)
            totals[4] += len(ends)
        lines.append(f"{'total':<28} {totals[0]:>7} " + " ".join(f"{totals[1][cell]:>7}" for cell in cell_types) +
                     f" {1e6 * totals[2]:>7.1f} " + " ".join(f"{totals[3][label]:>10}" for label in stage_labels) +
                     f" {totals[4]:>5}")
        lines.append("Slack: the endpoint's worst hold slack at FF over func and shift, on the routed parasitics. "
                     "Stages date each buffer by the first database that holds it.")
        lines.append("")
        lines.append(f"{'cell':<10} {'buffers':>7} {'delay FF':>8} {'delay SS':>8} {'power':>6}")
        lines.append(f"{'':<10} {'':>7} {'ps':>8} {'ps':>8} {'uW':>6}")
        for cell, name in zip(cell_types, short):
            rows = [row["buffer"] for row in self.holds if row["cell"] == cell]
            lines.append(f"{name:<10} {len(rows):>7} {statistics.mean(delay(b) for b in rows):>8.1f} "
                         f"{statistics.mean(delay(b, 'SS') for b in rows):>8.1f} "
                         f"{1e6 * statistics.mean(self.power(b) for b in rows):>6.3f}")
        lines.append("")

        recovery = {}
        final = self.timing["func.FF"]

        # Pass-through stage 1
        stage1 = sorted(pin for pin in final["clocks"] if re.match(r"u_passthru\.stage1_\S+/CLK$", pin))
        if not stage1:
            raise ReportError("the database has no pass-through stage-1 flops (u_passthru.stage1_*)")
        d_pins = [pin[:-len("CLK")] + "D" for pin in stage1]
        lines.append(f"Pass-through stage 1: {len(stage1)} flops, clock arrival in func mode (ps, 5% derates), against "
                     f"the mean core_clk arrival and the reference pin from which the pt_in_* budgets count")
        lines.append(f"{'corner':<6} {'early min':>9} {'early max':>9} {'late min':>8} {'late max':>8} {'late mean':>9} "
                     f"{'mean':>6} {'reference early:late':>21} {'port path skew':>14}")
        for corner in CORNERS:
            timing = self.timing[f"func.{corner}"]
            early = [timing["clocks"][pin][0] for pin in stage1]
            late = [timing["clocks"][pin][1] for pin in stage1]
            reference = timing["clocks"].get(timing["summary"]["reference pin"], (float("nan"),) * 2)
            lines.append(f"{corner:<6} {min(early):>9.1f} {max(early):>9.1f} {min(late):>8.1f} {max(late):>8.1f} "
                         f"{statistics.mean(late):>9.1f} {float(timing['summary']['mean core_clk arrival']):>6.1f} "
                         f"{reference[0]:>10.1f}:{reference[1]:<10.1f} {statistics.mean(late) - reference[0]:>14.1f}")
        buffered = [pin for pin in d_pins if endpoint_buffers.get(pin)]
        lines.append(f"The pt_in_* minimum input delay is 0 ps. The hold check launches at the reference pin's early "
                     f"arrival and captures at the stage-1 flop's late one, with no common path credit.")
        lines.append(f"{len(buffered)} of {len(d_pins)} stage-1 D pins carry hold buffers, "
                     f"{sum(len(endpoint_buffers[pin]) for pin in buffered)} in all.")
        removed, kept, power = trim(d_pins)
        lines.append(f"  trimmed to the margin as they are: {removed} removable ({1e6 * power:.1f} uW)")
        floor = self.arguments.passthru_floor
        ss = self.timing["func.SS"]["clocks"]
        move_ss = {pin[:-3] + "D": max(0.0, ss[pin][0] - floor) for pin in stage1}
        ratio = {pin[:-3] + "D": final["clocks"][pin][1] / ss[pin][1] for pin in stage1}

        def earlier(pin, corner):
            if pin not in move_ss:
                return 0.0
            return move_ss[pin] if corner == "SS" else move_ss[pin] * ratio[pin]

        removed, kept, power_pt = trim(d_pins, earlier)
        setup_ss = [self.timing["func.SS"]["slacks"][pin][1] for pin in d_pins
                    if self.timing["func.SS"]["slacks"].get(pin, (0, None))[1] is not None]
        stage2 = [pin for pin in final["slacks"] if re.match(r"u_passthru\.stage2_\S+/D$", pin)]
        lines.append(f"  with the stage-1 row clocked down to {floor:g} ps early at SS (moves of "
                     f"{min(move_ss.values()):.1f} to {max(move_ss.values()):.1f} ps at SS): {removed} removable, {kept} kept "
                     f"({1e6 * power_pt:.1f} uW); worst stage-1 setup slack at SS {min(setup_ss):.1f} ps, worst stage-2 D "
                     f"hold slack at FF {min(slack(pin) for pin in stage2):.1f} ps before the move")
        # The move takes the same time off the hold slack of stage 2, which
        # stage 1 launches into
        cost = 0
        mean_pt_delay = statistics.mean(delay(row["buffer"]) for row in by_group["pass-through stage 1 (D)"])
        for pin in stage2:
            needs = [target - (slack(pin, corner) - max(earlier(d, corner) for d in d_pins))
                     for corner in CORNERS if slack(pin, corner) is not None]
            need = max([0.0] + needs)
            cost += math.ceil(need / mean_pt_delay) if need > 0 else 0
        cost_power = cost * statistics.mean(self.power(row["buffer"]) for row in by_group["pass-through stage 1 (D)"])
        lines.append(f"  the move leaves {cost} stage-2 D pins short of the margin at the largest move, about {cost} "
                     f"buffers ({1e6 * cost_power:.1f} uW) to take off the recovery")
        recovery["pass-through stage 1 (D)"] = power_pt - cost_power
        lines.append("")

        # Scan links
        outputs = {}
        for tag, timing in self.timing.items():
            for pin, arrival in timing["clocks"].items():
                cell, _, name = pin.rpartition("/")
                if cell in self.clock_gates and name in ("Y", "GCLK"):
                    outputs[(tag, cell)] = arrival

        def ancestors(pin):
            chain = []
            cell = self.sinks[pin]["driver"]
            while cell in self.clock_gates and cell not in chain:
                chain.append(cell)
                cell = self.clock_gates[cell]["parent"]
            return chain

        def skew(tag, capture, launch):
            clocks = self.timing[tag]["clocks"]
            if capture not in clocks or launch not in clocks:
                return None
            common = set(ancestors(launch))
            credit = 0.0
            for cell in ancestors(capture):
                if cell in common:
                    early, late = outputs.get((tag, cell), (0.0, 0.0))
                    credit = late - early
                    break
            return clocks[capture][1] - clocks[launch][0] - credit

        links = []
        for row in self.links:
            capture = row["capture"] + "/CLK"
            launch = row["launch"] + "/CLK"
            if capture not in self.sinks or launch not in self.sinks:
                continue
            same_leaf = self.sinks[capture]["driver"] == self.sinks[launch]["driver"]
            same_region = self.sinks[capture]["gates"] == self.sinks[launch]["gates"]
            pin = row["capture"] + "/SI"
            links.append({"pin": pin, "kind": "same leaf buffer" if same_leaf else
                          ("same region" if same_region else "other region"),
                          "skew": {corner: skew(f"shift.{corner}", capture, launch) for corner in CORNERS},
                          "holds": len(endpoint_buffers.get(pin, []))})
        links = [link for link in links if None not in link["skew"].values()]
        typical = {corner: statistics.median(link["skew"][corner] for link in links if link["kind"] == "same leaf buffer")
                   for corner in CORNERS}
        lines.append("Scan links, flop to flop, in shift mode: skew is the capture flop's late clock arrival less the "
                     "launch flop's early one, less the common path credit (ps)")
        lines.append(f"{'link':<18} {'links':>6} {'buffered':>8} {'buffers':>7} {'skew FF':>7} {'max FF':>6} "
                     f"{'skew SS':>7}")
        for kind in ("same leaf buffer", "same region", "other region"):
            group = [link for link in links if link["kind"] == kind]
            if group:
                lines.append(f"{kind:<18} {len(group):>6} {sum(1 for link in group if link['holds']):>8} "
                             f"{sum(link['holds'] for link in group):>7} "
                             f"{statistics.mean(link['skew']['FF'] for link in group):>7.1f} "
                             f"{max(link['skew']['FF'] for link in group):>6.1f} "
                             f"{statistics.mean(link['skew']['SS'] for link in group):>7.1f}")
        threshold = self.arguments.skew_threshold
        large = [link for link in links if link["skew"]["FF"] > threshold]
        lines.append(f"Links with more than {threshold:g} ps of skew at FF: {len(large)}, carrying "
                     f"{sum(link['holds'] for link in large)} of the {sum(link['holds'] for link in links)} hold "
                     f"buffers on flop-to-flop scan links")
        si_pins = [link["pin"] for link in links]
        removed, kept, power = trim(si_pins)
        lines.append(f"  trimmed to the margin as they are: {removed} removable ({1e6 * power:.1f} uW)")

        # A chain that takes its flops region by region crosses a region
        # boundary once for each region it holds beyond the first.
        following = {row["launch"]: row["capture"] for row in self.links}
        chains = []
        for row in self.links:
            if row["launch"].startswith("port:"):
                chain, flop = [], row["capture"]
                while flop and flop not in chain:
                    chain.append(flop)
                    flop = following.get(flop)
                chains.append(chain)
        regions = [{self.sinks[f + "/CLK"]["gates"] for f in chain if f + "/CLK" in self.sinks} for chain in chains]
        crossings = sum(len(region) - 1 for region in regions if region)
        now = sum(1 for link in links if link["kind"] == "other region")
        crossing = [link for link in links if link["kind"] == "other region"]
        per_link = sum(link["holds"] for link in crossing) / len(crossing) if crossing else 0.0
        si_buffers = [buffer for link in links for buffer in endpoint_buffers.get(link["pin"], [])]
        kept_si = round(crossings * per_link) + sum(link["holds"] for link in links if link["kind"] == "same region")
        power_si = max(0, len(si_buffers) - kept_si) * statistics.mean(self.power(b) for b in si_buffers) \
            if si_buffers else 0.0
        lines.append(f"  {len(chains)} chains cross a region boundary {now} times; taken region by region they would "
                     f"cross {crossings} times. At today's {per_link:.2f} buffers a crossing, and with the same-region "
                     f"links' buffers kept, {kept_si} buffers stay and {len(si_buffers) - kept_si} go "
                     f"({1e6 * power_si:.1f} uW)")
        recovery["scan inputs (SI)"] = power_si
        lines.append("")

        # SRAM inputs
        lines.append("SRAM clock pins against the flops that launch into their hold-buffered inputs, func, late "
                     "arrival of the SRAM pin and mean early arrival of the launching flops (ps)")
        lines.append(f"{'SRAM pin':<36} {'group':<28} {'FF late':>7} {'launch':>6} {'diff':>5} {'SS diff':>7} {'buffers':>7}")
        sources = collections.defaultdict(list)
        for row in self.holds:
            if row["group"] not in ("accumulator SRAM write side", "accumulator SRAM read side", "tap SRAM inputs"):
                continue
            macro = next(pin for pin in row["pins"] if "u_macro/" in pin).rpartition("/")[0]
            sources[(macro, row["group"])].append(row["source"].partition(" ")[0])
        for (macro, group), items in sorted(sources.items()):
            clock_pin = {"accumulator SRAM write side": "wclk", "accumulator SRAM read side": "rclk"}.get(group, "clk")
            figures = []
            for corner in CORNERS:
                clocks = self.timing[f"func.{corner}"]["clocks"]
                arrivals = [clocks[source.rpartition("/")[0] + "/CLK"][0] for source in items
                            if source.rpartition("/")[0] + "/CLK" in clocks]
                late = clocks.get(f"{macro}/{clock_pin}", (float("nan"),) * 2)[1]
                figures.append((late, statistics.mean(arrivals) if arrivals else float("nan")))
            lines.append(f"{macro + '/' + clock_pin:<36} {group:<28} {figures[0][0]:>7.1f} {figures[0][1]:>6.1f} "
                         f"{figures[0][0] - figures[0][1]:>5.1f} {figures[1][0] - figures[1][1]:>7.1f} {len(items):>7}")
        sram_pins = [pin for pin in endpoint_buffers if "u_macro/" in pin]
        removed, kept, power_sram = trim(sram_pins)
        lines.append(f"  trimmed to the margin as they are: {removed} removable ({1e6 * power_sram:.1f} uW)")
        recovery["SRAM inputs"] = power_sram

        # What a gate in front of the SRAM clock pins adds on the write side
        region_gate = next(iter({port_gate for port_gate in (self.sinks[pin]["gates"].split(",")[0]
                                 for pin in self.sinks if "u_acc_" in pin and pin.endswith("/wclk"))}))
        gate_delay = {}
        for corner in CORNERS:
            gate_out = outputs.get((f"func.{corner}", region_gate))
            gate_in = outputs.get((f"func.{corner}", self.clock_gates[region_gate]["parent"]))
            gate_delay[corner] = gate_out[1] - gate_in[1] if gate_out and gate_in else 0.0
        write_pins = sorted({pin for row in by_group.get("accumulator SRAM write side", []) for pin in row["pins"]
                             if "u_macro/" in pin})
        write_all = [pin for pin in final["slacks"] if re.match(r"u_despread\.u_acc_\w+\.u_macro/(wdata_in|waddr_in|wen_in)", pin)]
        extra = []
        for pin in write_all:
            needs = [target - (slack(pin, corner) - gate_delay[corner]) for corner in CORNERS if slack(pin, corner) is not None]
            extra.append(max([0.0] + needs))
        mean_delay = statistics.mean(delay(row["buffer"]) for row in by_group.get("accumulator SRAM write side", [])) \
            if by_group.get("accumulator SRAM write side") else 20.0
        mean_power = statistics.mean(self.power(row["buffer"]) for row in by_group.get("accumulator SRAM write side", [])) \
            if by_group.get("accumulator SRAM write side") else 0.0
        added = sum(math.ceil(need / mean_delay) for need in extra if need > 0)
        lines.append(f"  a port gate in front of wclk delays the pin by about {gate_delay['FF']:.1f} ps at FF and "
                     f"{gate_delay['SS']:.1f} ps at SS (the {region_gate} cell and its net); with the write-data flops "
                     f"left where they are, {sum(1 for need in extra if need > 0)} of {len(write_all)} write-side pins "
                     f"would fall under the margin, about {added} more buffers ({1e6 * added * mean_power:.1f} uW)")
        recovery["port gate cost"] = -added * mean_power
        lines.append(f"  ({len(write_pins)} write-side pins are buffered now)")
        lines.append("")

        other_pins = [pin for pin in endpoint_buffers if not pin.endswith("/SI") and "u_macro/" not in pin
                      and pin not in set(d_pins)]
        removed, kept, power_other = trim(other_pins)
        lines.append(f"Other endpoints (flop D pins, output ports) trimmed to the margin: {removed} removable "
                     f"({1e6 * power_other:.1f} uW)")
        recovery["other"] = power_other
        lines.append("")

        # Routing against the repair's estimates
        for label, names, slacks_path in self.stages:
            if not slacks_path:
                continue
            earlier_slacks = {row["pin"]: float(row["hold"]) for row in read_tsv(slacks_path, ["pin", "hold", "setup"])}
            moved = sorted(final["slacks"][pin][0] - earlier_slacks[pin] for pin, buffers in endpoint_buffers.items()
                           if pin in earlier_slacks and pin in final["slacks"] and all(b in names for b in buffers))
            if moved:
                lines.append(f"Routed hold slack at FF against the {label} estimates, {len(moved)} func endpoints whose "
                             f"buffers all date from it or before: {moved[0]:+.1f} ps at worst, "
                             f"{moved[len(moved) // 20]:+.1f} ps at the 5th percentile, "
                             f"{statistics.median(moved):+.1f} ps median, "
                             f"{sum(1 for value in moved if value < -target)} below -{target:g} ps")
        self.buffer_table = ["\t".join(["buffer", "cell", "group", "stage", "power_uw", "delay_ff_ps", "delay_ss_ps",
                                         "endpoints"])]
        for row in self.holds:
            self.buffer_table.append("\t".join([row["buffer"], row["cell"], row["group"], stage(row["buffer"]),
                                                f"{1e6 * self.power(row['buffer']):.4f}", f"{delay(row['buffer']):.1f}",
                                                f"{delay(row['buffer'], 'SS'):.1f}", ",".join(row["pins"])]))
        lines.append("")
        lines.append("Recovery taken into (c), uW: " + ", ".join(f"{name} {1e6 * value:.1f}"
                                                              for name, value in recovery.items()))
        return lines, sum(recovery.values()), group_power

    def write(self):
        census, srams, sums = self.census_lines()
        estimates, p_a, p_b = self.estimate_lines(srams, sums)
        holds, recovery, _ = self.hold_lines()
        p_c = p_b - mw(recovery)
        estimates.append("(c) hold buffers recovered (pass-through stage-1 clock, scan order by region, trimming to "
                         "the margin, less the port gates' cost on the write side)")
        estimates.append(f"    {p_b:.3f} - {mw(recovery):.3f} = {p_c:.3f} mW")
        estimates.append("")
        estimates.append(f"{'after':<16} {'power_mw':>9} {'goal':>6} {'margin':>7}")
        for label, value in (("release now", self.power_mw), ("(a)", p_a), ("(a)+(b)", p_b), ("(a)+(b)+(c)", p_c)):
            estimates.append(f"{label:<16} {value:>9.3f} {self.goal_mw:>6.1f} {self.goal_mw - value:>+7.3f}")

        figures = self.report.get("figures", {})
        head = [f"Power census of {self.arguments.title or self.arguments.def_path}",
                f"Sign-off run {self.report.get('name')} (SIGNOFF {self.report.get('verdict')}), {self.arguments.signoff}, "
                f"core_clk {figures.get('period_core_clk_ns', '?')} ns, workload {figures.get('workload_ns', '?')} ns", ""]
        outputs = {"power_census.txt": head + census, "power_estimates.txt": head + estimates,
                   "hold_census.txt": head + holds}
        os.makedirs(self.arguments.out, exist_ok=True)
        with open(os.path.join(self.arguments.out, "hold_buffers.tsv"), "w") as out:
            out.write("\n".join(self.buffer_table) + "\n")
        for name, lines in outputs.items():
            text = "\n".join(lines) + "\n"
            with open(os.path.join(self.arguments.out, name), "w") as out:
                out.write(text)
            print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout that the run signed off")
    parser.add_argument("--limits", required=True, help="the run's limits file, for the stated SRAM power")
    parser.add_argument("--goal-limits", required=True, help="limits file with the power_mw goal")
    parser.add_argument("--clock-network", required=True, help="list written by scripts/clock_network.tcl")
    parser.add_argument("--walk", required=True, help="folder written by scripts/power_census.tcl")
    parser.add_argument("--timing", required=True, help="folder written by scripts/hold_census.tcl")
    parser.add_argument("--stage", action="append", default=[],
                        help="LABEL=delays file of an earlier flow stage, oldest first, to date the hold buffers")
    parser.add_argument("--flow-config", required=True, help="flow settings with HOLD_SLACK_MARGIN")
    parser.add_argument("--clocks-sdc", required=True, help="constraints with core_clk's hold uncertainty")
    parser.add_argument("--held-flops", type=int, default=468)
    parser.add_argument("--held-interval", type=float, default=576.0, help="cycles between loads of the held register")
    parser.add_argument("--passthru-floor", type=float, default=255.0,
                        help="ps of early arrival at SS that the stage-1 row keeps, the 250 ps window and a guard")
    parser.add_argument("--skew-threshold", type=float, default=20.0, help="ps of skew that make a scan link large")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()
    try:
        for path in (arguments.def_path, arguments.limits, arguments.goal_limits, arguments.clock_network):
            if not os.path.isfile(path):
                raise ReportError(f"{path} does not exist")
        Census(arguments).write()
    except (OSError, ReportError, KeyError) as error:
        print(f"FAIL power census: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
