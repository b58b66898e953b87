#!/usr/bin/env python3
"""Core-cycle figures from the timing probe's logs, checked against the expected ranges"""
import argparse
import bisect
import os
import sys

FRAME_BEATS = 8192
ELEMENTS = 64

# Figures in table order: key, label, the tests whose logs feed it
FIGURES = [
    ("stream_end", "last sample to the stream's last tap word", ("workload",)),
    ("take_511", "sample 511 to its take", ("workload",)),
    ("take_16383", "sample 16383 to its take", ("workload",)),
    ("solve_read", "solve read of element e after chip 63, less 4e", ("workload",)),
    ("first_pass", "next first pass at element e after chip 63, less 2e", ("workload",)),
    ("gap_63", "solve read to first pass at element 63", ("workload",)),
    ("hold", "interlock hold cycles per run", ("workload",)),
    ("busy_stream", "tap_busy low, last sample to stream end", ("workload", "single")),
    ("busy_pass", "tap_busy low during passes, per run", ("workload", "single")),
]
LABELS = {key: label for key, label, _ in FIGURES}


class ProbeError(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise ProbeError("missing")
    if os.path.getsize(path) == 0:
        raise ProbeError("empty")

    log = {"core": None, "beats": {}, "takes": [], "tap_ends": [], "chip63": [], "solve_reads": [],
           "first_pass": [], "holds": 0, "busy": [], "busy_low": 0}
    with open(path) as lines:
        for line in lines:
            field = line.split()
            if not field:
                continue
            tag, values = field[0], field[1:]
            if tag == "CORE":
                log["core"] = (int(values[0]), int(values[1]))
            elif tag == "BEAT":
                log["beats"][int(values[0])] = int(values[1])
            elif tag == "TAKE":
                log["takes"].append((int(values[0]), int(values[1]), int(values[2])))
            elif tag == "TAPEND":
                log["tap_ends"].append(int(values[0]))
            elif tag == "CHIP63":
                log["chip63"].append(int(values[0]))
            elif tag == "SOLVEREAD":
                log["solve_reads"].append((int(values[0]), int(values[1])))
            elif tag == "FIRSTPASS":
                log["first_pass"].append((int(values[0]), int(values[1])))
            elif tag == "HOLD":
                log["holds"] += 1
            elif tag == "TAPBUSY":
                log["busy"].append((int(values[0]), values[1]))
            elif tag == "BUSYLOW":
                log["busy_low"] += 1
            else:
                raise ProbeError(f"unknown line {line.strip()!r}")
    if log["core"] is None:
        raise ProbeError("no CORE line")
    if not log["takes"]:
        raise ProbeError("no frame was taken")
    return log


def figures(log, test):
    """Each figure's values in one run, core_clk edges as integers"""
    first, period = log["core"]

    def edge(ps):
        # Index of the last core_clk rising edge at or before ps. An lb_clk edge that meets a core edge is taken to
        # follow it, so that core edge is not counted.
        return (ps - first) // period

    tap_ends = sorted(edge(ps) for ps in log["tap_ends"])
    chip63 = sorted(edge(ps) for ps in log["chip63"])
    takes = [(edge(ps), frame, sample) for ps, frame, sample in log["takes"]]
    solve_reads = sorted((edge(ps), element) for ps, element in log["solve_reads"])
    first_pass = sorted((edge(ps), address) for ps, address in log["first_pass"])
    busy = sorted((edge(ps), level) for ps, level in log["busy"])
    busy_edges = [k for k, _ in busy]

    def busy_level(k):
        index = bisect.bisect_right(busy_edges, k) - 1
        return busy[index][1] if index >= 0 else "x"

    def capture_edge(frame, sample):
        beat = frame * FRAME_BEATS + sample // 2
        if beat not in log["beats"]:
            raise ProbeError(f"no beat {beat} for sample {sample} of frame {frame}")
        return edge(log["beats"][beat])

    values = {key: [] for key, _, _ in FIGURES}

    # Ingress and tap stream
    for take, frame, sample in takes:
        captured = capture_edge(frame, sample)
        if test == "workload":
            values[f"take_{sample}"].append(take - captured)
        if sample != 16383:
            continue
        index = bisect.bisect_right(tap_ends, take)
        if index == len(tap_ends):
            continue
        stream_end = tap_ends[index]
        if test == "workload":
            values["stream_end"].append(stream_end - captured)
        values["busy_stream"].append(sum(busy_level(k) != "1" for k in range(captured + 1, stream_end + 1)))

    # Solve reads against the next frame's first pass. Everything between two chip 63 results belongs to the
    # solve of the earlier frame and to the first pass of the frame after it.
    if test == "workload":
        bounds = chip63 + [float("inf")]
        for result, following in zip(bounds, bounds[1:]):
            reads = [(k, element) for k, element in solve_reads if result < k < following]
            issues = [(k, address) for k, address in first_pass if result < k < following]
            values["solve_read"] += [k - result - 4 * element for k, element in reads]
            values["first_pass"] += [k - result - 2 * (address >> 1) for k, address in issues]
            last_reads = [k for k, element in reads if element == ELEMENTS - 1]
            last_issues = [k for k, address in issues if address >> 1 == ELEMENTS - 1]
            # The macro's read enable is registered, so the read itself comes one edge after the request
            if last_reads and last_issues:
                values["gap_63"].append(min(last_issues) - (max(last_reads) + 1))
        values["hold"].append(log["holds"])

    values["busy_pass"].append(log["busy_low"])
    return values


def parse_expectation(text):
    key, _, bounds = text.partition("=")
    release, _, key = key.rpartition(":")
    low, _, high = bounds.partition(":")
    if key not in LABELS or not low:
        raise argparse.ArgumentTypeError(f"bad expectation {text!r}")
    return release, key, int(low), int(high or low)


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low}..{high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs="+", action="append", required=True, metavar=("NAME", "LOG"),
                        help="a release and its probe logs, named TEST_*.log")
    parser.add_argument("--expect", type=parse_expectation, action="append", default=[],
                        metavar="[RELEASE:]FIGURE=LOW[:HIGH]")
    arguments = parser.parse_args()

    errors = []
    results = {}
    for name, *paths in arguments.release:
        results[name] = {key: [] for key, _, _ in FIGURES}
        runs = {}
        for path in paths:
            test = os.path.basename(path).split("_")[0]
            try:
                log = read_log(path)
                run = figures(log, test)
            except ProbeError as error:
                errors.append(f"release {name}: {path}: {error}")
                continue
            absent = [key for key, _, tests in FIGURES if test in tests and not run[key]]
            if absent:
                errors.append(f"release {name}: {path}: nothing for {', '.join(absent)}")
            for key, found in run.items():
                results[name][key] += found
            count, frames = runs.get(test, (0, 0))
            runs[test] = (count + 1, frames + sum(sample == 16383 for _, _, sample in log["takes"]))
        print(f"release {name}: " + ", ".join(f"{count} {test} runs ({frames} frames)"
                                              for test, (count, frames) in sorted(runs.items())))

    expected = {}
    for release, key, low, high in arguments.expect:
        for name in results:
            if release in ("", name):
                expected[name, key] = (low, high)

    releases = list(results)
    print()
    print(f"{'figure, core_clk edges':52}" + "".join(f"{'release ' + name:>14}" for name in releases)
          + f"  {'expected':>20}")
    for key, label, _ in FIGURES:
        row = f"{label:52}" + "".join(f"{span(results[name][key]):>14}" for name in releases)
        bounds = list(dict.fromkeys(expected[name, key] for name in releases if (name, key) in expected))
        row += f"  {' / '.join(span(list(pair)) for pair in bounds):>20}"
        print(row)
        for name in releases:
            found = results[name][key]
            if (name, key) not in expected:
                continue
            low, high = expected[name, key]
            if not found:
                errors.append(f"release {name}: no value for '{label}'")
            elif min(found) < low or max(found) > high:
                errors.append(f"release {name}: '{label}' is {span(found)}, expected {span([low, high])}")

    print()
    for error in errors:
        print(f"FAIL {error}")
    print("TIMING PROBE " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
