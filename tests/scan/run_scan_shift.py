#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the stitched netlist in the simulator."""

import argparse
import collections
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

SCAN_WIDTH = 16
TESTBENCH = pathlib.Path(__file__).resolve().parent / "scan_shift_tb.sv"
TOP = "scan_shift_tb"


class ChainError(Exception):
    pass


def read_chains(path: pathlib.Path) -> dict[int, list[tuple[str, str]]]:
    """Chain number to (clock, instance) in order from scan_in."""
    entries = collections.defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise ChainError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(words[0]), int(words[1])
        if position in entries[chain]:
            raise ChainError(f"{path}:{number}: chain {chain} lists position {position} twice")
        entries[chain][position] = (words[2], words[3].replace("\\", ""))

    chains = {}
    for chain, by_position in sorted(entries.items()):
        if sorted(by_position) != list(range(len(by_position))):
            raise ChainError(f"{path}: chain {chain} has gaps in its positions")
        chains[chain] = [by_position[position] for position in range(len(by_position))]
        clocks = {clock for clock, _ in chains[chain]}
        if len(clocks) != 1:
            raise ChainError(f"{path}: chain {chain} mixes clocks {sorted(clocks)}")
    if sorted(chains) != list(range(SCAN_WIDTH)):
        raise ChainError(f"{path}: chains {sorted(chains)} do not cover scan_in[0:{SCAN_WIDTH - 1}]")
    return chains


def write_chains(chains: dict[int, list[tuple[str, str]]], path: pathlib.Path, source: pathlib.Path,
                 mode_switch: int = -1) -> None:
    lines = [f"// Written by tests/scan/run_scan_shift.py from {source}"]
    lines.append(f"localparam int MODE_SWITCH_CYCLE = {mode_switch};")
    lengths = [len(chains[chain]) for chain in range(SCAN_WIDTH)]
    lines.append(f"localparam int CHAIN_COUNT = {SCAN_WIDTH};")
    lines.append(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"localparam int MAX_LENGTH = {max(lengths)};")
    lines.append("wire [MAX_LENGTH-1:0] flop_qn [CHAIN_COUNT];")
    for chain in range(SCAN_WIDTH):
        clock = chains[chain][0][0]
        lines.append(f"// chain {chain}: {clock}, {lengths[chain]} flops")
        for position, (_, instance) in enumerate(chains[chain]):
            lines.append(f"assign flop_qn[{chain}][{position}] = dut.\\{instance} .QN;")
    path.write_text("\n".join(lines) + "\n")


# Damage of a bad case, applied to copies in the build folder

def drop_entry(chains, chain, position):
    del chains[chain][position]


def swap_entries(chains, chain, position):
    if position + 1 >= len(chains[chain]):
        raise ChainError(f"swap: chain {chain} has no position {position + 1}")
    entries = chains[chain]
    entries[position], entries[position + 1] = entries[position + 1], entries[position]


def bypass_flop(netlist_text, chains, chain, position):
    """Feed the flop at POSITION from the scan input of the one before it, so the chain loses a flop."""
    if position < 1:
        raise ChainError("bypass: the position must be 1 or more")
    earlier = chains[chain][position - 1][1]
    later = chains[chain][position][1]
    earlier_si = scan_input_net(netlist_text, earlier)
    pattern = scan_input_pattern(later)
    edited, count = pattern.subn(lambda match: match.group(1) + earlier_si + ")", netlist_text, count=1)
    if count != 1:
        raise ChainError(f"bypass: no SI pin found on {later}")
    return edited


def scan_input_pattern(instance):
    return re.compile(r"(\\" + re.escape(instance) + r" \s*\((?:[^;]*?)\.SI\()([^)]*)\)", re.S)


def scan_input_net(netlist_text, instance):
    match = scan_input_pattern(instance).search(netlist_text)
    if not match:
        raise ChainError(f"no SI pin found on {instance}")
    return match.group(2)


def apply_case(case: pathlib.Path, chains, netlist: pathlib.Path, out: pathlib.Path) -> tuple[pathlib.Path, int]:
    actions = [line.split() for line in case.read_text().splitlines() if line.strip() and not line.startswith("#")]
    netlist_text = None
    mode_switch = -1
    for words in actions:
        # mode_switch CYCLE: scan_mode drops and rises again while scan_clk is high in that shift
        if words[0] == "mode_switch":
            if len(words) != 2 or not words[1].isdigit():
                raise ChainError(f"{case}: cannot read '{' '.join(words)}'")
            mode_switch = int(words[1])
            continue
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            raise ChainError(f"{case}: cannot read '{' '.join(words)}'")
        action, chain, position = words[0], int(words[1]), int(words[2])
        if chain not in chains or position >= len(chains[chain]):
            raise ChainError(f"{case}: chain {chain} has no position {position}")
        if action == "drop":
            drop_entry(chains, chain, position)
        elif action == "swap":
            swap_entries(chains, chain, position)
        elif action == "bypass":
            if netlist_text is None:
                netlist_text = netlist.read_text()
            netlist_text = bypass_flop(netlist_text, chains, chain, position)
        else:
            raise ChainError(f"{case}: unknown action '{action}'")
    if netlist_text is None:
        return netlist, mode_switch
    edited = out / f"{netlist.stem}.{case.stem}.v"
    edited.write_text(netlist_text)
    return edited, mode_switch


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--kit-models", type=pathlib.Path, required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--macro-models", type=pathlib.Path, nargs="+", default=[])
    parser.add_argument("--simulator", required=True,
                        help="command that takes FILES.f TOP LOG, compiles and runs, and exits 0 only on a pass")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/scan"))
    parser.add_argument("--case", type=pathlib.Path, help="damage to apply before the run; the run must then fail")
    args = parser.parse_args()

    out = args.out / (args.case.stem if args.case else "run")
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.chains, *args.macro_models]:
        if not path.is_file():
            print(f"scan shift: missing {path}")
            return 1

    # Chain list and the damage of a bad case
    try:
        chains = read_chains(args.chains)
        netlist = args.netlist
        mode_switch = -1
        if args.case:
            netlist, mode_switch = apply_case(args.case, chains, args.netlist, out)
    except ChainError as error:
        print(f"scan shift: {error}")
        return 1
    for chain in range(SCAN_WIDTH):
        print(f"chain {chain}: {chains[chain][0][0]}, {len(chains[chain])} flops listed")

    # Sources
    write_chains(chains, out / "scan_chains.svh", args.chains, mode_switch)
    models = kit_cells.write_models(args.kit_models, args.out / "cells")
    sources = [TESTBENCH, netlist.resolve(), *[path.resolve() for path in args.macro_models], *models]
    files = out / "files.f"
    files.write_text(f"+incdir+{out.resolve()}\n" + "".join(f"{path}\n" for path in sources))

    # Run
    log = out / "sim.log"
    started = time.monotonic()
    result = subprocess.run([*shlex.split(args.simulator), str(files), TOP, str(log)])
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace") if log.is_file() else ""

    verdicts = re.findall(r"^chain (\d+): .*: (pass|FAIL)$", text, re.M)
    for line in re.findall(r"^chain \d+: .*(?:pass|FAIL|fits .*)$", text, re.M):
        print(line)
    assertions = [line for line in text.splitlines() if "ASSERT FAIL" in line]
    for line in assertions[:5]:
        print(line)
    passed = {int(chain) for chain, verdict in verdicts if verdict == "pass"}
    failed = sorted(int(chain) for chain, verdict in verdicts if verdict == "FAIL")
    missing = sorted(set(range(SCAN_WIDTH)) - passed - set(failed))

    ok = result.returncode == 0 and not failed and not missing and not assertions and "SCAN SHIFT PASS" in text
    if failed:
        print(f"scan shift: chains {' '.join(map(str, failed))} failed")
    if missing:
        print(f"scan shift: no verdict for chains {' '.join(map(str, missing))}")
    if result.returncode != 0 and not failed:
        print(f"scan shift: the simulator exited with {result.returncode}, see {log}")
        print("\n".join(text.splitlines()[-15:]))
    print(f"scan shift: {'pass' if ok else 'FAIL'} in {seconds:.0f} s, log {log}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
