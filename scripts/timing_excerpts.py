#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
# Setup is read at the slow corner and hold at the fast one; sta.tsv calls the two sides max and min.
FIGURES = (("setup", "ss_100C_1v60", "max"), ("hold", "ff_n40C_1v95", "min"))

HEADER = re.compile(r"(Startpoint|Endpoint|Path Group|Path Type): (.*)")
ROW = re.compile(r"\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([\^v])\s+)?(\S.*?)\s*")
PIN = re.compile(r"(\S+) \(([^()]+)\)")
SLACK = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*")
DATA_PIN = re.compile(r".+/(D|SCD)")
TOLERANCE = 0.00015  # the reports give four decimals, sta.tsv six


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


# REPORT
class TimingPath:
    def __init__(self, path, lines, first):
        where = f"{path}:{first + 1}"
        # Rows are (numbers, (pin, cell), text), in three sections: arrival, required and the sum.
        header, key, sections, self.slack = {}, None, [[]], None
        for number, line in enumerate(lines, first + 1):
            match, row, slack = HEADER.match(line), ROW.fullmatch(line), SLACK.fullmatch(line)
            if match or (key and line.startswith(" ") and not row):
                key = match.group(1) if match else key
                header[key] = f"{header.get(key, '')} {match.group(2) if match else line.strip()}".strip()
            elif slack:
                self.slack = float(slack.group(1))
                break
            elif row:
                key, pin = None, PIN.fullmatch(row.group(3)) if row.group(2) else None
                numbers = [float(word) for word in row.group(1).split()]
                # A pin row carries slew and cap columns, a label row only its delay and time, and each
                # time is the one above plus the delay.
                above = sections[-1][-1][0][-1] if sections[-1] else 0
                if (not (len(numbers) in (3, 5) if pin else len(numbers) in (1, 2) and row.group(3)[0].isalpha())
                        or len(numbers) > 1 and abs(above + numbers[-2] - numbers[-1]) > TOLERANCE):
                    raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
                sections[-1].append((numbers, pin.groups() if pin else (None, None), row.group(3)))
                if row.group(3) == ("data arrival time", "data required time", None)[len(sections) - 1]:
                    sections.append([])
            elif line.strip() and not re.fullmatch(r"-+|Fanout\s.*", line):
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
        if self.slack is None:
            raise CheckError(f"{where}: the path to {(header.get('Endpoint') or '?').split()[0]} has no slack line")
        if len(sections) != 3 or len(header) != 4 or header["Path Type"] not in ("max", "min"):
            raise CheckError(f"{where}: cannot read the path's header, arrival or required time")
        arrival, required = sections[:2]
        margin = required[-1][0][-1] - arrival[-1][0][-1]
        if abs((margin if header["Path Type"] == "max" else -margin) - self.slack) > TOLERANCE:
            raise CheckError(f"{where}: slack {self.slack} is not the difference of required and arrival time")
        checks = [re.fullmatch(r"library (.+) time|output external delay", text) for _, _, text in required]
        checks = [match.group(1) or "output delay" for match in checks if match]
        if len(checks) != 1:
            raise CheckError(f"{where}: the required time has no check line, such as 'library setup time'")
        limits = [f", {text} {row[0]:.4f} ns" for row, _, text in required if text in ("max_delay", "min_delay")]
        self.kind, self.group = checks[0] + "".join(limits), header["Path Group"]
        self.start, self.from_port = header["Startpoint"].split(" (")[0], "input port" in header["Startpoint"]
        # The data path starts at a port's input delay, or after the clock pin of the start register.
        if self.from_port:
            starts = [at for at, (_, (pin, _), text) in enumerate(arrival)
                      if text == "input external delay" or pin == self.start]
        else:
            starts = [at + 1 for at, (_, (pin, _), _) in enumerate(arrival) if (pin or "").startswith(self.start + "/")]
        first = (starts or [len(arrival)])[0]
        pins = [at for at in range(first, len(arrival) - 1) if arrival[at][1][0]]
        if not pins:
            raise CheckError(f"{where}: cannot find where the data path starts")
        self.end = arrival[pins[-1]][1][0]
        self.launch, self.capture = clock_network(arrival[:first]), clock_network(required)
        self.stage = largest_stage(arrival, max(pins, key=lambda at: arrival[at][0][-2]))


def clock_network(rows):
    edges = [numbers[-1] for numbers, _, text in rows if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", text)]
    pins = [(numbers[-1], pin) for numbers, (pin, _), _ in rows if pin]
    return f"{pins[-1][0] - (edges or [0])[0]:.4f} ns to ``{pins[-1][1]}``" if pins else "none in the report"


# The reports leave out input pins, so the delay to an output pin holds the net into its cell
# as well, unless the row before is a pin of the same cell.
def largest_stage(rows, at):
    numbers, (pin, cell), _ = rows[at]
    if cell == "in":
        what = f"input port ``{pin}``"
    elif len(numbers) < 5:
        what = f"wire to ``{pin}``"
    else:
        arc = (rows[at - 1][1][0] or "").rsplit("/", 1)[0] == pin.rsplit("/", 1)[0]
        what = f"{'arc' if arc else 'net and arc'} to ``{pin}`` (``{cell}``)"
    return f"{what}, {numbers[-2]:+.4f} ns"


def read_report(path):
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise CheckError(f"no path in {path}")
    return [TimingPath(path, lines[start:end], start) for start, end in zip(starts, starts[1:] + [len(lines)])]


# sta.tsv holds every end point's slack, with the check the timer names at the end pin but no group or path
# exception, and the clock of each register's clock pin.
def read_facts(path, side, check):
    worst, registers, clocks = None, [], {}
    for words in (line.split("\t") for line in read_lines(path)):
        if words[:2] == ["worst", side] and len(words) == 3:
            worst = float(words[2])
        elif words[:3] == ["slack", side, check] and len(words) == 7 and DATA_PIN.fullmatch(words[5]) \
                and "/" in words[6]:
            registers.append((float(words[4]), words[6].rsplit("/", 1)[0], words[5]))
        elif words[0] == "sink" and len(words) == 4:
            clocks[words[2].rsplit("/", 1)[0]] = words[1]
    if worst is None or not registers:
        raise CheckError(f"{path} has no worst {side} slack or no {check} slack between registers")
    return worst, min(registers), clocks


def excerpt(mode, corner, label, path):
    return [f"- {mode}, {label} at {corner}: {path.kind} in group {path.group}, slack {path.slack:+.4f} ns,",
            f"  from ``{path.start}`` to ``{path.end}``;",
            f"  largest stage {path.stage};",
            f"  clock network {path.launch} at launch, {path.capture} at capture."]


def figure(folder, mode, check, corner, side):
    report = Path("timing", mode, corner, f"{check}.rpt")
    paths = read_report(folder / report)
    worst_fact, (slack, start, end), clocks = read_facts(folder / report.with_name("sta.tsv"), side, check)
    worst = min(paths, key=lambda path: path.slack)
    if abs(worst.slack - worst_fact) > TOLERANCE:
        raise CheckError(f"the worst slack in {report}, {worst.slack}, is not sta.tsv's {worst_fact}")
    registers = sorted((path for path in paths if path.kind.split(",")[0] == check and not path.from_port
                        and DATA_PIN.fullmatch(path.end)), key=lambda path: path.slack)
    if registers and registers[0].slack < slack - TOLERANCE:
        raise CheckError(f"{report} has a {check} slack between registers below sta.tsv's {slack}")
    lines = excerpt(mode, corner, f"worst path of {check}.rpt", worst)
    # A record names each figure by its check, so a recovery check comes with the worst setup between registers.
    label = f"worst register-to-register {check}"
    if worst.kind.startswith("recovery") and registers and registers[0].slack <= slack + TOLERANCE:
        lines += excerpt(mode, corner, label, registers[0])
    elif worst.kind.startswith("recovery"):
        clock = [clocks.get(name.rsplit("/", 1)[0], "clock unknown") for name in (start, end)]
        lines += [f"- {mode}, {label} at {corner}: {check} at the end pin (sta.tsv), slack {slack:+.4f} ns,",
                  f"  from ``{start}`` ({clock[0]}) to ``{end}`` ({clock[1]});",
                  f"  {check}.rpt keeps too few paths a group to hold it, so its group, any path exception,",
                  "  its stage and its clock network are unknown."]
    return [str(report), str(report.with_name("sta.tsv"))], lines


def main():
    parser = argparse.ArgumentParser(description="Prints the worst paths of a sign-off run for a run record.")
    parser.add_argument("folder", help="the sign-off output folder, such as build/signoff")
    args = parser.parse_args()

    folder = Path(args.folder)
    files, lines = [], []
    try:
        for mode in MODES:
            for check, corner, side in FIGURES:
                read, excerpts = figure(folder, mode, check, corner, side)
                files, lines = files + read, lines + excerpts
    except CheckError as error:
        print(f"TIMING EXCERPTS FAIL: {error}")
        return 1
    print(f"Timing excerpts of ``{folder}`` (``{folder.resolve()}``), read from:\n")
    print("\n".join(f"- ``{name}``" for name in files))
    print("\nThe reports leave out input pins, so a stage ending at an output pin holds the net into its cell.")
    print("A launch from a port counts the clock network to its input delay's reference pin.\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
