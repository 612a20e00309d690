#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TAP_LIST = Path(__file__).resolve().parent.parent / "flow" / "taps.txt"

TOKEN = re.compile(r"(?:\\.|[^\s()\\])+|[()]")


class CheckError(Exception):
    pass


def read_text(path, kind):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {kind} {path}: {error}")


# TAP LIST
def read_taps(path):
    taps = []
    for line in read_text(path, "tap list").splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            taps.append(words[0])
    if not taps:
        raise CheckError(f"no taps in {path}")
    return taps


# CELL VIEWS
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
                macros[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] in ("DIRECTION", "USE") and pin and len(words) > 1:
                macros[macro][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    if not macros:
        raise CheckError("no macros in the LEF files")
    return macros


def signal_inputs(pins):
    return [name for name, pin in pins.items()
            if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]


def is_tie(pins):
    return not signal_inputs(pins)


def is_flop(pins):
    return any(pins[name]["use"] == "CLOCK" for name in signal_inputs(pins))


# DEF
class Design:
    def __init__(self, path):
        text = read_text(path, "DEF")
        self.divider = self.header(text, "DIVIDERCHAR", '"/"').strip('"')
        self.busbits = self.header(text, "BUSBITCHARS", '"[]"').strip('"')
        self.components = {}
        for words, _ in self.statements(text, "COMPONENTS"):
            if len(words) >= 3:
                self.components[self.plain(words[1])] = words[2]
        self.ports = {}
        for words, options in self.statements(text, "PINS"):
            match = re.search(r"\bDIRECTION\s+(\w+)", options)
            if len(words) >= 2 and match:
                self.ports[words[1]] = match.group(1)
        self.nets = {}
        for words, _ in self.statements(text, "NETS"):
            if len(words) >= 2:
                self.nets[self.plain(words[1])] = self.connections(words[2:])
        if not self.nets:
            raise CheckError(f"no nets in {path}")

    @staticmethod
    def header(text, keyword, default):
        match = re.search(rf"^\s*{keyword}\s+(\S+)\s*;", text, re.MULTILINE)
        return match.group(1) if match else default

    @staticmethod
    def statements(text, section):
        start = re.search(rf"^\s*{section}\s+\d+\s*;", text, re.MULTILINE)
        if not start:
            return
        end = re.compile(rf"^\s*END\s+{section}\b", re.MULTILINE).search(text, start.end())
        if not end:
            raise CheckError(f"{section} has no END")
        for statement in text[start.end():end.start()].split(";"):
            # Names and connections come ahead of the first option, which holds the routing
            head, *options = re.split(r"\s\+\s", statement, maxsplit=1)
            words = TOKEN.findall(head)
            if words and words[0] == "-":
                yield words, " ".join(options)

    @staticmethod
    def connections(words):
        pairs = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                pairs.append((words[index + 1], words[index + 2]))
        return pairs

    def plain(self, name):
        # A backslash escapes one character. An unescaped divider becomes a dot and the bus
        # characters become brackets, as the netlist writes them.
        opening, closing = (self.busbits + "[]")[:2]
        result = []
        escaped = False
        for character in name:
            if escaped:
                result.append(character)
                escaped = False
            elif character == "\\":
                escaped = True
            elif character == self.divider:
                result.append(".")
            elif character == opening:
                result.append("[")
            elif character == closing:
                result.append("]")
            else:
                result.append(character)
        return "".join(result)


# CHECK
def check_tap(design, macros, tap):
    if tap not in design.nets:
        return False, "no such net"
    drivers = []
    readers = 0
    for instance, pin in design.nets[tap]:
        if instance == "PIN":
            direction = design.ports.get(pin, "INPUT")
            if direction == "OUTPUT":
                readers += 1
            else:
                drivers.append((f"port {pin}", None))
            continue
        instance = design.plain(instance)
        master = design.components.get(instance)
        if master is None:
            return False, f"instance {instance} is not in COMPONENTS"
        if master not in macros or pin not in macros[master]:
            return False, f"pin {pin} of {master} is not in the LEF files"
        if macros[master][pin]["direction"] == "INPUT":
            readers += 1
        else:
            drivers.append((f"{instance}/{pin} ({master})", macros[master]))
    reader_text = f"{readers} reader{'' if readers == 1 else 's'}"
    if len(drivers) != 1:
        return False, f"{len(drivers)} drivers, {reader_text}"
    driver, pins = drivers[0]
    if pins is None:
        return False, f"driven by {driver}, not by a cell"
    if is_tie(pins):
        return False, f"driven by the tie cell {driver}"
    kind = "flop output" if is_flop(pins) else "driven by"
    return True, f"{kind} {driver}, {reader_text}"


def main():
    parser = argparse.ArgumentParser(description="Checks that the base layout keeps the nets that revision B taps.")
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--taps", default=TAP_LIST)
    args = parser.parse_args()

    try:
        taps = read_taps(args.taps)
        macros = read_lef(args.lef)
    except CheckError as error:
        print(f"TAP CHECK FAIL: {error}")
        return 1

    results = []
    for path in args.defs:
        print(path)
        try:
            design = Design(path)
        except CheckError as error:
            print(f"  FAIL {error}")
            results.append((path, len(taps)))
            continue
        failures = 0
        for tap in taps:
            passed, detail = check_tap(design, macros, tap)
            failures += not passed
            print(f"  {'PASS' if passed else 'FAIL'} {tap}: {detail}")
        results.append((path, failures))

    failed = [f"{failures} of {len(taps)} in {path}" for path, failures in results if failures]
    if failed:
        print(f"TAP CHECK FAIL: {', '.join(failed)}")
        return 1
    print(f"TAP CHECK PASS: {len(taps)} taps in {len(results)} DEF file{'' if len(results) == 1 else 's'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
