#!/usr/bin/env python3
"""Check the constraints and flow settings against the clock table and sign-off rules."""

import argparse
import json
import math
import re
import shlex
import sys
from pathlib import Path

from flowtables import TableError, glob_regex, read_clocks, read_crossings, read_ooc_targets, rows

STATEMENT = re.compile(r"\s*([^;]*?)\s*;")
FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ(\s+.*)?\Z', re.IGNORECASE)
LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\Z', re.IGNORECASE)
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*)\Z', re.IGNORECASE)

SLEWS = ("FAST", "SLOW", "-")

# A unit timed alone must reach a third more than its clock, because the full
# device takes that margin back.
OOC_MARGIN = 4.0 / 3.0


def lpf_statements(path):
    text = Path(path).read_text()
    text = "\n".join(line.split("#", 1)[0].split("//", 1)[0] for line in text.splitlines())
    return [match.group(1) for match in STATEMENT.finditer(text) if match.group(1)]


def port_base(name):
    return name.split("[", 1)[0]


def check_lpf(path, clocks, io_rules, problems):
    frequencies, locations, io_types, slews = {}, {}, {}, {}
    for statement in lpf_statements(path):
        keyword = statement.split(None, 1)[0].upper()
        if keyword == "FREQUENCY":
            match = FREQUENCY.match(statement)
            if not match:
                problems.append(f"{path}: unparsed FREQUENCY statement: {statement}")
                continue
            frequencies[f"{match[1].lower()}:{match[2]}"] = float(match[3])
        elif keyword == "LOCATE":
            match = LOCATE.match(statement)
            if not match:
                problems.append(f"{path}: unparsed LOCATE statement: {statement}")
                continue
            locations[match[1]] = match[2]
        elif keyword == "IOBUF":
            match = IOBUF.match(statement)
            if not match:
                problems.append(f"{path}: unparsed IOBUF statement: {statement}")
                continue
            settings = dict(item.split("=", 1) for item in match[2].split() if "=" in item)
            io_types[match[1]] = settings.get("IO_TYPE")
            slews[match[1]] = settings.get("SLEWRATE")

    # clocks
    wanted = {clock.lpf.lower().split(":", 1)[0] + ":" + clock.lpf.split(":", 1)[1]: clock
              for clock in clocks if clock.lpf != "-"}
    for key, clock in wanted.items():
        if key not in frequencies:
            problems.append(f"{path}: no FREQUENCY for {key} (clock {clock.name}, {clock.mhz:g} MHz)")
        elif not math.isclose(frequencies[key], clock.mhz, rel_tol=1e-6):
            problems.append(f"{path}: FREQUENCY of {key} is {frequencies[key]:g} MHz, "
                            f"clock {clock.name} is {clock.mhz:g} MHz")
    for key in frequencies:
        if key not in wanted:
            problems.append(f"{path}: FREQUENCY on {key} has no row in the clock table")

    # pins, I/O standards and slews
    for port in sorted(set(locations) | set(io_types)):
        if port not in locations:
            problems.append(f"{path}: {port} has an IOBUF but no LOCATE")
        expected = [(io_type, slew) for pattern, io_type, slew in io_rules
                    if glob_regex(pattern).match(port_base(port))]
        if not expected:
            problems.append(f"{path}: {port} matches no row of the I/O standard table")
            continue
        io_type, slew = expected[0]
        if io_types.get(port) is None:
            problems.append(f"{path}: {port} has no IO_TYPE")
        elif io_types[port] != io_type:
            problems.append(f"{path}: {port} is {io_types[port]}, the I/O standard table says {io_type}")
        given = slews.get(port)
        if slew == "-" and given is not None:
            problems.append(f"{path}: {port} has SLEWRATE={given}, the I/O standard table gives it none")
        elif slew != "-" and given != slew:
            problems.append(f"{path}: {port} has {'no SLEWRATE' if given is None else 'SLEWRATE=' + given}, "
                            f"the I/O standard table says {slew}")
    return locations, io_types


def check_ports(netlist, top, locations, io_types, problems):
    """Every bit of every top-level port has a pin and an I/O standard."""
    modules = json.loads(Path(netlist).read_text())["modules"]
    if top not in modules:
        problems.append(f"{netlist}: no module {top}")
        return
    for name, port in sorted(modules[top]["ports"].items()):
        width, offset = len(port["bits"]), port.get("offset", 0)
        bits = [name] if width == 1 else [f"{name}[{offset + index}]" for index in range(width)]
        for bit in bits:
            if bit not in locations:
                problems.append(f"top-level port {bit} has no LOCATE")
            elif io_types.get(bit) is None:
                problems.append(f"top-level port {bit} has no IO_TYPE")


def check_ooc(path, clocks, problems):
    by_name = {clock.name: clock for clock in clocks}
    for target in read_ooc_targets(path):
        if target.domain not in by_name:
            problems.append(f"{path}:{target.line}: domain {target.domain} is not in the clock table")
            continue
        needed = math.floor(by_name[target.domain].mhz * OOC_MARGIN)
        if target.mhz < needed:
            problems.append(f"{path}:{target.line}: {target.unit} {target.net} at {target.mhz:g} MHz, "
                            f"the {target.domain} clock needs {needed} MHz alone")


def check_flags(pnr_flags, synth_flags, device_flags, problems):
    pnr = shlex.split(pnr_flags)
    for forbidden in ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk", "--freq"):
        if forbidden in pnr:
            problems.append(f"release place and route must not use {forbidden}")
    device = shlex.split(device_flags)
    if device != ["--85k", "--package", "CABGA554", "--speed", "8"]:
        problems.append(f"device flags are {' '.join(device)}, the part is the LFE5U-85F, CABGA554, grade 8")
    for flag in device:
        if flag not in pnr:
            problems.append(f"place and route misses the device flag {flag}")
    if "-nowidelut" not in shlex.split(synth_flags):
        problems.append("synthesis must run with -nowidelut")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clocks", default="flow/clocks.txt")
    parser.add_argument("--lpf")
    parser.add_argument("--io-types", default="flow/io_types.txt")
    parser.add_argument("--ooc-targets")
    parser.add_argument("--crossings")
    parser.add_argument("--ports", metavar="NETLIST", help="synthesized JSON whose top ports need pins")
    parser.add_argument("--top", default="tcspc_top")
    parser.add_argument("--pnr-flags")
    parser.add_argument("--synth-flags", default="")
    parser.add_argument("--device-flags", default="")
    args = parser.parse_args()

    problems = []
    try:
        clocks = read_clocks(args.clocks)
        if args.lpf:
            io_rules = []
            for number, fields in rows(args.io_types, 3):
                if fields[2] not in SLEWS:
                    raise TableError(f"{args.io_types}:{number}: slew {fields[2]!r} is not one of "
                                     f"{', '.join(SLEWS)}")
                io_rules.append(tuple(fields))
            locations, io_types = check_lpf(args.lpf, clocks, io_rules, problems)
            if args.ports:
                check_ports(args.ports, args.top, locations, io_types, problems)
        elif args.ports:
            parser.error("--ports needs --lpf")
        if args.ooc_targets:
            check_ooc(args.ooc_targets, clocks, problems)
        if args.crossings:
            read_crossings(args.crossings, clocks)
        if args.pnr_flags is not None:
            check_flags(args.pnr_flags, args.synth_flags, args.device_flags, problems)
    except (OSError, ValueError, KeyError, TableError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check_flow: {len(problems)} problems")
        return 1
    print("check_flow: constraints and flow settings agree with the clock table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
