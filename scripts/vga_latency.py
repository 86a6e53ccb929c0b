#!/usr/bin/env python3
# ==========================================================================
# vga_latency.py : VGA update latency of the RTL against its limit
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from dataclasses import dataclass, field

# ==========================================================================
# Limits and burst timer figures
# ==========================================================================

LIMIT          = 12
RUNS           = ["workload", "gainstep", "rate25", "windows", "guards"]
THREADS        = 2
RUN_SECONDS    = 120

LINE_TIME_MOD  = 1 << 20
LINE_TIME_HALF = 1 << 19
ARM_LEAD       = 4
NOBURST_AFTER  = 8
START_SPACING  = 8
WINDOW_RESET   = 64
WINDOW_MIN     = 16
GAIN_WINDOW    = 0x004

# Descriptor words cross clk_mac and an asynchronous FIFO, and AXI writes
# cross clk_cfg, so both act within a span of clk_ln cycles. A burst whose
# start or window could move within that span is reported and not measured.
MAC_SPAN       = 32
MAC_WORD_GAP   = 4
AXI_SPAN       = 16
ARM_SPAN       = 16

SCRIPT_ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR        = "tb/vga_latency/vga_latency_tb.sv"
MONITOR_TOP    = "vga_latency_tb"
KIT_CELLS      = "platforms/asap7/verilog/stdcell"


class MeasureError(Exception):
    pass


# ==========================================================================
# Vectors
# ==========================================================================

def read_hex(path):
    if not os.path.isfile(path):
        raise MeasureError(f"vector file {path} missing")
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


@dataclass
class Vectors:
    cycles:  int
    valid:   list
    sync:    list
    words:   list
    writes:  list


def load_vectors(case_dir):
    meta = read_hex(os.path.join(case_dir, "meta.hex"))
    adc = read_hex(os.path.join(case_dir, "adc.hex"))
    mac = read_hex(os.path.join(case_dir, "mac.hex"))
    axi = read_hex(os.path.join(case_dir, "axi.hex"))
    resets = read_hex(os.path.join(case_dir, "rst.hex"))
    if not meta or meta[0] != len(adc):
        raise MeasureError(f"{case_dir}: meta.hex and adc.hex disagree on the run length")
    if resets:
        raise MeasureError(f"{case_dir}: reset events are outside what this measurement reads")
    return Vectors(
        cycles = len(adc),
        valid  = [(line >> 288) & 1 for line in adc],
        sync   = [(line >> 289) & 1 for line in adc],
        words  = [(line >> 32, line & 0xFFFFFFFF) for line in mac],
        writes = sorted((line >> 48, (line >> 32) & 0xFFF, line & 0xFFFFFFFF) for line in axi),
    )


# ==========================================================================
# Descriptors
# ==========================================================================

@dataclass
class Descriptor:
    tag:       int
    length:    int
    code:      int
    start:     int
    half:      int
    words:     tuple
    offered:   int
    promote:   int = None
    late:      int = None
    arm:       int = None
    arm_late:  int = None
    window:    int = None
    started:   bool = False
    doubt:     str = None


def assemble(words):
    descriptors = []
    dropped = []
    first = None
    for index, (cycle, value) in enumerate(words):
        if value >> 31:
            if first is not None:
                dropped.append(first)
            first = index
        elif first is None:
            dropped.append(index)
        else:
            first_word = words[first][1]
            descriptors.append(Descriptor(
                tag     = first_word & 0x7F,
                length  = max((first_word >> 14) & 0x1FFFF, 1),
                code    = (first_word >> 7) & 0x3F,
                start   = (value >> 11) & 0xFFFFF,
                half    = value & 0x7FF,
                words   = (first, index),
                offered = cycle,
            ))
            first = None
    return descriptors, dropped


# Latest cycle at which each descriptor word can have reached the head
class WordTimes:
    def __init__(self, words, descriptors, dropped):
        self.words = words
        self.owner = {}
        for descriptor in descriptors:
            for index in descriptor.words:
                self.owner[index] = descriptor
        self.dropped = set(dropped)
        self.cycles = []

    def released(self, index):
        if index in self.dropped:
            return self.cycles[index]
        owner = self.owner.get(index)
        if owner is None or owner.promote is None:
            return None
        return max(owner.promote, owner.late)

    def latest(self, index):
        while len(self.cycles) <= index:
            word = len(self.cycles)
            cycle = self.words[word][0] + MAC_SPAN
            if word > 0:
                cycle = max(cycle, self.cycles[word - 1] + MAC_WORD_GAP)
            if word >= 4:
                room = self.released(word - 4)
                if room is not None:
                    cycle = max(cycle, room + MAC_SPAN)
            self.cycles.append(cycle)
        return self.cycles[index]


# ==========================================================================
# Burst timer
# ==========================================================================

@dataclass
class Burst:
    descriptor: Descriptor
    k0:         int
    window:     int
    ke:         int = None
    doubt:      str = None

    @property
    def kw(self):
        return min(self.k0 + self.window - 1, self.ke)


def line_times(sync):
    times = []
    value = 0
    previous = 0
    for level in sync:
        value = 0 if (level and not previous) else (value + 1) % LINE_TIME_MOD
        previous = level
        times.append(value)
    return times


def reached(line_time, target):
    return (line_time - target) % LINE_TIME_MOD < LINE_TIME_HALF


def in_window(line_time, start, half):
    return (line_time - (start - half)) % LINE_TIME_MOD <= 2 * half


def window_value(data):
    return max(data & 0x3FF, WINDOW_MIN)


def burst_timer(vectors):
    times = line_times(vectors.sync)
    last = len(times) - 1

    def time_at(k):
        return times[k] if k <= last else (times[last] + k - last) % LINE_TIME_MOD

    descriptors, dropped = assemble(vectors.words)
    word_times = WordTimes(vectors.words, descriptors, dropped)
    window_writes = [(cycle, data) for cycle, address, data in vectors.writes
                     if address >> 2 == GAIN_WINDOW >> 2]

    bursts = []
    arms = []
    window = WINDOW_RESET
    write_index = 0
    next_index = 0
    head = None
    burst = None
    free = 0
    last_start = None

    for k in range(vectors.cycles):
        t = times[k]

        # GAIN_WINDOW writes
        while write_index < len(window_writes) and window_writes[write_index][0] <= k:
            window = window_value(window_writes[write_index][1])
            write_index += 1

        # Burst end
        if burst is not None and not (vectors.valid[k] and k - burst.k0 < burst.descriptor.length):
            burst.ke = k - 1
            burst = None
            head = None
            free = k

        # No burst in the arrival window
        if head is not None and head.arm is not None and not head.started:
            if reached(t, head.start + head.half + NOBURST_AFTER):
                head = None
                free = k + 1

        # Promotion to head
        if head is None and burst is None and k >= free and next_index < len(descriptors):
            candidate = descriptors[next_index]
            if candidate.offered <= k:
                head = candidate
                next_index += 1
                head.promote = k
                head.late = max(k, word_times.latest(candidate.words[1]))
                closing = head.start + head.half
                if reached(t, closing) != reached(time_at(head.late), closing):
                    head.doubt = "descriptor may reach the head after its window closes"
                if reached(t, closing):
                    head = None
                    free = k + 1

        # Arming
        if head is not None and head.arm is None and reached(t, head.start - head.half - ARM_LEAD):
            head.arm = k
            head.arm_late = max(k, head.late)
            head.window = window
            for cycle, data in window_writes:
                if head.arm - AXI_SPAN < cycle <= head.arm_late:
                    head.doubt = f"GAIN_WINDOW write at {cycle} meets the arm at {head.arm}"
            arms.append(head)

        # Burst start
        if not vectors.valid[k] or burst is not None:
            continue
        if head is None or head.arm is None or not in_window(t, head.start, head.half):
            continue
        if last_start is not None and k - last_start < START_SPACING:
            continue
        burst = Burst(head, k, head.window, doubt=head.doubt)
        if k <= head.arm_late:
            burst.doubt = "burst may start while its descriptor is still arming"
        head.started = True
        last_start = k
        bursts.append(burst)

    if burst is not None:
        burst.ke = vectors.cycles - 1
        burst.doubt = "burst runs past the end of the run"
    return bursts, arms


# ==========================================================================
# Build and run
# ==========================================================================

def kit_files(root, sources):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise MeasureError("FLOW_HOME is not set, so the kit cell models cannot be found")
    cells = set()
    for path in sources:
        with open(os.path.join(root, path)) as handle:
            cells.update(re.findall(r"\b(\w+_ASAP7_75t_[RLS]L?)\b", handle.read()))
    library = os.path.join(flow_home, KIT_CELLS)
    files = []
    for name in sorted(os.listdir(library)):
        if not name.startswith("asap7sc7p5t_"):
            continue
        path = os.path.join(library, name)
        with open(path) as handle:
            defined = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
        if defined & cells:
            files.append(path)
            cells -= defined
    if cells:
        raise MeasureError(f"no kit model for {', '.join(sorted(cells))}")
    return files


def build(root, build_dir):
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(root, "signoff", "bwr.toml"), "rb") as handle:
        signoff = tomllib.load(handle)
    models = [path for macro in signoff.get("macro", []) for path in macro.get("model", [])]
    sources = design["files"] + models + design["bench"]["files"] + [MONITOR]
    missing = [path for path in sources if not os.path.isfile(os.path.join(root, path))]
    if missing:
        raise MeasureError(f"sources missing: {', '.join(missing)}")

    os.makedirs(build_dir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--top-module", MONITOR_TOP, "-j", str(THREADS),
               "--Mdir", os.path.join(build_dir, "obj"), "-o", "vga_latency_sim"]
    command += kit_files(root, design["files"])
    command += [os.path.join(root, path) for path in sources]
    log = os.path.join(build_dir, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(build_dir, "obj", "vga_latency_sim")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise MeasureError(f"Verilator build failed, see {log}")
    return binary, design["clocks"][0]["period_ns"]


@dataclass
class Observed:
    pulses:  list = field(default_factory=list)
    end:     int = None
    verdict: str = None


def simulate(root, binary, period_ns, run, build_dir):
    log = os.path.join(build_dir, f"{run}.log")

    # A failing bench ends with $error, which would stop the simulation
    # before the monitor reports its last cycle.
    command = [binary, f"+test={run}", f"+period_ns={period_ns}", "+verilator+error+limit+1000"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise MeasureError(f"run {run} still going after {RUN_SECONDS} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)

    observed = Observed(verdict="no BENCH PASS")
    for line in result.stdout.splitlines():
        pulse = re.match(r"VGA UPDATE cycle (\d+) code (\d+)", line)
        end = re.match(r"VGA MONITOR END cycle (-?\d+)", line)
        if pulse:
            observed.pulses.append((int(pulse.group(1)), int(pulse.group(2))))
        elif end:
            observed.end = int(end.group(1))
        elif line.startswith("BENCH PASS"):
            observed.verdict = "pass"
        elif line.startswith("BENCH FAIL") and not observed.verdict.startswith("BENCH FAIL"):
            observed.verdict = line.strip()
    if result.returncode != 0 and observed.verdict == "pass":
        observed.verdict = f"exit code {result.returncode}"
    if observed.end is None:
        raise MeasureError(f"run {run} ended without its monitor line, see {log}")
    return observed


# ==========================================================================
# Matching and report
# ==========================================================================

@dataclass
class Row:
    run:     str
    index:   int
    burst:   Burst
    update:  int = None
    code:    int = None
    note:    str = None

    @property
    def latency(self):
        return None if self.update is None else self.update - self.burst.kw


def match(run, bursts, arms, observed, problems):
    claimed = set()
    pulses = observed.pulses

    # Starting code of each arm
    for head in arms:
        window = range(head.arm + 1, head.arm_late + ARM_SPAN + 1)
        found = [i for i, (cycle, code) in enumerate(pulses)
                 if cycle in window and code == head.code and i not in claimed]
        if found:
            claimed.add(found[0])
        elif head.arm_late + ARM_SPAN <= observed.end:
            problems.append(f"{run}: starting code {head.code} of tag {head.tag} not at vga_code "
                            f"within {ARM_SPAN} cycles of its arm at {head.arm}")

    # Gain result of each burst, in burst order
    rows = []
    remaining = [i for i in range(len(pulses)) if i not in claimed]
    position = 0
    for index, burst in enumerate(bursts):
        row = Row(run, index, burst)
        rows.append(row)
        for head in arms:
            if head.arm + 1 <= burst.kw + ARM_SPAN and burst.kw + 1 <= head.arm_late + ARM_SPAN:
                row.burst.doubt = row.burst.doubt or f"update due near the arm of tag {head.tag}"
        while position < len(remaining) and pulses[remaining[position]][0] <= burst.kw:
            cycle, code = pulses[remaining[position]]
            problems.append(f"{run}: vga_update at {cycle} matches no arm and no window")
            position += 1
        if position < len(remaining):
            row.update, row.code = pulses[remaining[position]]
            position += 1
        elif burst.kw + LIMIT < observed.end:
            problems.append(f"{run}: no vga_update after the window of burst {index} ending at {burst.kw}")
        else:
            row.note = f"run ended at {observed.end}"
    for leftover in remaining[position:]:
        problems.append(f"{run}: vga_update at {pulses[leftover][0]} matches no arm and no window")
    return rows


def report(rows):
    header = f"{'run':<10} {'burst':>5} {'tag':>4} {'k0':>6} {'ke':>6} {'window':>6} " \
             f"{'kw':>6} {'update':>6} {'code':>4} {'latency':>7}"
    print(header)
    print("-" * len(header))
    for row in rows:
        burst = row.burst
        update = "-" if row.update is None else str(row.update)
        code = "-" if row.code is None else str(row.code)
        latency = "-" if row.latency is None else str(row.latency)
        line = f"{row.run:<10} {row.index:>5} {burst.descriptor.tag:>4} {burst.k0:>6} {burst.ke:>6} " \
               f"{burst.window:>6} {burst.kw:>6} {update:>6} {code:>4} {latency:>7}"
        if burst.doubt:
            line += f"  not counted: {burst.doubt}"
        elif row.note:
            line += f"  {row.note}"
        print(line)


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Measure the VGA update latency of the RTL.")
    parser.add_argument("--runs", default=",".join(RUNS), help="comma-separated runs in tests/cases")
    parser.add_argument("--limit", type=int, default=LIMIT, help="largest latency that passes, in cycles")
    parser.add_argument("--root", default=SCRIPT_ROOT, help="checkout to build and run")
    parser.add_argument("--build", default=None, help="build directory")
    options = parser.parse_args()

    root = os.path.abspath(options.root)
    build_dir = os.path.abspath(options.build or os.path.join(root, "build", "vga_latency"))
    runs = [run for run in options.runs.split(",") if run]
    problems = []
    rows = []
    began = time.time()

    try:
        binary, period_ns = build(root, build_dir)
        print(f"build {time.time() - began:.1f} s")
        for run in runs:
            vectors = load_vectors(os.path.join(root, "tests", "cases", run))
            bursts, arms = burst_timer(vectors)
            started = time.time()
            observed = simulate(root, binary, period_ns, run, build_dir)
            if observed.verdict != "pass":
                problems.append(f"{run}: bench did not pass ({observed.verdict})")

            # The bench runs phases of its own after the vectors end, with
            # bursts that the vectors do not describe, so their pulses are
            # left out of the measurement and counted.
            beyond = [pulse for pulse in observed.pulses if pulse[0] >= vectors.cycles]
            if beyond:
                observed.pulses = [pulse for pulse in observed.pulses if pulse[0] < vectors.cycles]
                print(f"run {run}: {len(beyond)} vga_update pulses after the vectors end at cycle "
                      f"{vectors.cycles} come from the bench's own phases and are not measured")
            rows += match(run, bursts, arms, observed, problems)
            print(f"run {run}: {len(bursts)} bursts, {len(observed.pulses)} vga_update pulses, "
                  f"{time.time() - started:.1f} s")
    except (MeasureError, OSError, KeyError, ValueError) as error:
        problems.append(str(error))

    report(rows)
    measured = [row.latency for row in rows if row.latency is not None and not row.burst.doubt]
    if not measured:
        problems.append("no burst with a gain update was measured")
    else:
        print(f"FIGURE vga_latency_cycles {max(measured)}")
        if max(measured) > options.limit:
            problems.append(f"latency {max(measured)} cycles exceeds the limit of {options.limit}")
    for problem in problems:
        print(f"error: {problem}")
    print(f"total {time.time() - began:.1f} s")

    if problems:
        print("VGA LATENCY FAIL")
        return 1
    print("VGA LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
