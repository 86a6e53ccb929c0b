#!/usr/bin/env python3
# ==========================================================================
# eco_judge.py : ECO stage verdict from its judge reports
# ==========================================================================
"""Usage: eco_judge.py --modes func,shift --figures OUT.txt
                      [--previous PREVIOUS.txt] [--progress PS] REPORT...

Each REPORT is the output of flow/eco_judge.tcl for one mode and corner.
The modes named in --modes must meet every target at both corners: setup
and hold slack of at least 0 ps, and no pin over its slew or load limit.
Reports of other modes are read and listed, but do not decide.

Exit status: 0 when every target is met, 10 when one is missed and this is
the first round or the misses improved on PREVIOUS (fewer endpoints and
pins, or the worst slack better by PS), 11 when they did not improve, and
any other status when a report cannot be read.
"""

import argparse
import re
import sys

CORNERS = ("slow", "fast")
TIMING = ("setup", "hold")
LIMITS = ("slew", "capacitance")

HEAD = re.compile(r"^JUDGE STAGE (\S+) MODE (func|shift) CORNER (slow|fast) PARASITICS (\S+)$")
BEGIN = re.compile(r"^JUDGE BEGIN (.+)$")
END = re.compile(r"^JUDGE END (.+)$")

# report_checks -format end
PATH_GROUP = re.compile(r"^[a-z_]+(/[a-z_]+)? group \S.*$")
PATH_HEADER = re.compile(r"^\s*(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)\s*$")
ENDPOINT = re.compile(
    r"^(\S+) \(([^()]*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")

# report_check_types -max_slew / -max_capacitance -violators
LIMIT_TITLE = re.compile(r"^max (slew|capacitance)$")
LIMIT_HEADER = re.compile(r"^Pin\s+Limit\s+(Slew|Cap)\s+Slack$")
LIMIT_PIN = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
RULE = re.compile(r"^-+$")


class JudgeError(Exception):
    pass


def parse_timing(path, title, lines):
    """{endpoint: (slack, violated)} of the section's endpoint lines."""
    slacks = {}
    for number, line in lines:
        if not line.strip() or line == "No paths found." or RULE.match(line) \
                or PATH_GROUP.match(line) or PATH_HEADER.match(line):
            continue
        match = ENDPOINT.match(line)
        if not match:
            raise JudgeError(f"{path}:{number}: unparsed line in {title}: {line}")
        # A slack just under zero prints as -0.00 (VIOLATED).
        slack = float(match.group(5))
        violated = match.group(6) == "VIOLATED"
        if (violated and slack > 0) or (not violated and slack < 0):
            raise JudgeError(f"{path}:{number}: slack and verdict disagree: {line}")
        name = match.group(1)
        if name in slacks:
            slack, violated = min(slack, slacks[name][0]), violated or slacks[name][1]
        slacks[name] = (slack, violated)
    return slacks


def parse_limit(path, title, kind, lines):
    """{pin: (value, limit)} of the pins over their limit."""
    pins = {}
    for number, line in lines:
        if not line.strip() or RULE.match(line):
            continue
        title_match = LIMIT_TITLE.match(line)
        if title_match:
            if title_match.group(1) != kind:
                raise JudgeError(f"{path}:{number}: {line} inside {title}")
            continue
        header = LIMIT_HEADER.match(line)
        if header:
            if (header.group(1) == "Slew") != (kind == "slew"):
                raise JudgeError(f"{path}:{number}: {line} inside {title}")
            continue
        match = LIMIT_PIN.match(line)
        if not match or match.group(5) != "VIOLATED" or float(match.group(4)) > 0:
            raise JudgeError(f"{path}:{number}: unparsed line in {title}: {line}")
        pins[match.group(1)] = (float(match.group(3)), float(match.group(2)))
    return pins


def read_report(path):
    """(mode, corner, {title: [(number, line)]}) of one judge report."""
    try:
        with open(path) as fh:
            text = fh.read().splitlines()
    except OSError as error:
        raise JudgeError(f"{path}: {error.strerror}")
    if not text or not HEAD.match(text[0]):
        raise JudgeError(f"{path}:1: no JUDGE STAGE line")
    mode, corner = HEAD.match(text[0]).group(2, 3)
    if text[-1] != "JUDGE COMPLETE":
        raise JudgeError(f"{path}: does not end with JUDGE COMPLETE")
    sections = {}
    title = None
    for number, line in enumerate(text[1:-1], start=2):
        begin = BEGIN.match(line)
        end = END.match(line)
        if title is None:
            if not begin:
                raise JudgeError(f"{path}:{number}: unparsed line outside a section: {line}")
            title = begin.group(1)
            if title in sections:
                raise JudgeError(f"{path}:{number}: section {title} twice")
            sections[title] = []
        elif end:
            if end.group(1) != title:
                raise JudgeError(f"{path}:{number}: {line} inside section {title}")
            title = None
        elif begin:
            raise JudgeError(f"{path}:{number}: {line} inside section {title}")
        else:
            sections[title].append((number, line))
    if title is not None:
        raise JudgeError(f"{path}: section {title} does not end")
    return mode, corner, sections


def figures_of(path, mode, corner, sections):
    """[(mode, corner, check, worst, {item: figure})] of one report."""
    rows = []
    expected = set()
    for check in TIMING:
        worst_title = f"{mode} {corner} {check} worst"
        violators_title = f"{mode} {corner} {check} violators"
        expected.update((worst_title, violators_title))
        for title in (worst_title, violators_title):
            if title not in sections:
                raise JudgeError(f"{path}: no section {title}")
        worst = parse_timing(path, worst_title, sections[worst_title])
        violators = parse_timing(path, violators_title, sections[violators_title])
        if not worst:
            raise JudgeError(f"{path}: {worst_title} names no endpoint")
        misses = {name: slack for name, (slack, violated) in violators.items() if violated}
        worst_violated = any(violated for _, violated in worst.values())
        worst_slack = min([slack for slack, _ in worst.values()] + list(misses.values()))
        if worst_violated and not misses:
            raise JudgeError(f"{path}: {worst_title} and {violators_title} disagree")
        rows.append((mode, corner, check, worst_slack, misses))
    for kind in LIMITS:
        title = f"{mode} {corner} {kind}"
        expected.add(title)
        if title not in sections:
            raise JudgeError(f"{path}: no section {title}")
        pins = parse_limit(path, title, kind, sections[title])
        rows.append((mode, corner, kind, None, pins))
    extra = set(sections) - expected
    if extra:
        raise JudgeError(f"{path}: unexpected section {sorted(extra)[0]}")
    return rows


def read_previous(path):
    values = {}
    try:
        with open(path) as fh:
            for line in fh:
                fields = line.split()
                if len(fields) == 2 and fields[0] in ("misses", "worst_slack"):
                    values[fields[0]] = float(fields[1])
    except OSError as error:
        raise JudgeError(f"{path}: {error.strerror}")
    if set(values) != {"misses", "worst_slack"}:
        raise JudgeError(f"{path}: no misses or worst_slack line")
    return values


def judge(args):
    targets = args.modes.split(",")
    if not targets or any(mode not in ("func", "shift") for mode in targets):
        raise JudgeError(f"--modes must name func and/or shift, not {args.modes}")
    rows = []
    seen = set()
    for path in args.reports:
        mode, corner, sections = read_report(path)
        if (mode, corner) in seen:
            raise JudgeError(f"{path}: mode {mode}, corner {corner} reported twice")
        seen.add((mode, corner))
        rows.extend(figures_of(path, mode, corner, sections))
    for mode in targets:
        for corner in CORNERS:
            if (mode, corner) not in seen:
                raise JudgeError(f"no judge report of mode {mode}, corner {corner}")
    order = {(mode, corner): index for index, (mode, corner) in
             enumerate((mode, corner) for mode in ("func", "shift") for corner in CORNERS)}
    rows.sort(key=lambda row: order[(row[0], row[1])])

    lines = [f"{'mode':6} {'corner':6} {'check':12} {'slack':>9} {'misses':>7}  target"]
    detail = []
    misses = 0
    worst_slack = 0.0
    missed_modes = []
    for mode, corner, check, worst, items in rows:
        target = mode in targets
        count = len(items)
        if check in TIMING:
            shown = f"{worst:+9.2f}"
        else:
            slacks = [limit - value for value, limit in items.values()]
            shown = f"{min(slacks):+9.2f}" if slacks else f"{'-':>9}"
        verdict = ("met" if count == 0 else "MISS") if target else "not judged"
        lines.append(f"{mode:6} {corner:6} {check:12} {shown} {count:7d}  {verdict}")
        if not count:
            continue
        if check in TIMING:
            named = sorted(items.items(), key=lambda item: item[1])[:5]
            text = ", ".join(f"{name} {slack:+.2f}" for name, slack in named)
        else:
            named = sorted(items.items(), key=lambda item: item[1][1] - item[1][0])[:5]
            text = ", ".join(f"{name} {value:.2f}/{limit:.2f}" for name, (value, limit) in named)
        more = f" and {count - len(named)} more" if count > len(named) else ""
        detail.append(f"{mode} {corner} {check}: {text}{more}")
        if target:
            misses += count
            if check in TIMING:
                worst_slack = min(worst_slack, worst)
            if mode not in missed_modes:
                missed_modes.append(mode)

    passed = misses == 0
    progress = True
    if not passed and args.previous:
        previous = read_previous(args.previous)
        progress = (misses < previous["misses"]
                    or worst_slack >= previous["worst_slack"] + args.progress)
        lines.append(f"previous round: {previous['misses']:.0f} misses, worst slack "
                     f"{previous['worst_slack']:+.2f} ps; "
                     + ("improved" if progress else "no improvement"))
    verdict = "pass" if passed else ("miss" if progress else "stalled")
    lines.append(f"verdict {verdict}: {misses} endpoints and pins miss in "
                 f"{' '.join(missed_modes) or 'no mode'}")

    with open(args.figures, "w") as fh:
        fh.write(f"verdict {verdict}\n")
        fh.write(f"misses {misses}\n")
        fh.write(f"worst_slack {worst_slack:.2f}\n")
        fh.write(f"missed_modes {' '.join(missed_modes) or '-'}\n")
        for line in lines + detail:
            fh.write(f"# {line}\n")
    print("\n".join(lines + detail))
    if passed:
        return 0
    return 10 if progress else 11


def main():
    parser = argparse.ArgumentParser(description="ECO stage verdict from its judge reports")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--previous")
    parser.add_argument("--progress", type=float, default=1.0)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    try:
        return judge(args)
    except JudgeError as error:
        print(f"eco_judge: {error}", file=sys.stderr)
        return 3


if __name__ == "__main__":
    sys.exit(main())
