#!/usr/bin/env python3
"""Pin and bank plan of the tagger, written out as constraints/tcspc.lpf."""

import argparse
import json
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_IODB = Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json"

REPO = Path(__file__).resolve().parent.parent
LPF = REPO / "constraints" / "tcspc.lpf"
DOC = REPO / "doc" / "pins.rst"

# Bank supply and the standards it accepts
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5", 8: "3.3"}
STANDARDS = {"3.3": {"LVCMOS33"}, "2.5": {"LVCMOS25", "LVDS"}}
LVDS_BANKS = {2, 3, 6, 7}

# Top-level ports and their bit counts, as doc/formats.rst lists them
PORTS = {
    "osc_clk": 1, "link_clk": 4, "link_data": 16, "link_ref": 4, "link_ctrl": 4,
    "ref_10mhz": 1, "ref_pps": 1, "led": 4, "programn_n": 1,
    "sdram_clk": 1, "sdram_addr": 12, "sdram_ba": 2, "sdram_ras_n": 1, "sdram_cas_n": 1,
    "sdram_we_n": 1, "sdram_dq": 32,
    "bridge_clk": 1, "bridge_data": 32, "bridge_be": 4, "bridge_rxf_n": 1, "bridge_txe_n": 1,
    "bridge_rd_n": 1, "bridge_wr_n": 1, "bridge_oe_n": 1,
    "flash_cs_n": 1, "flash_io": 4,
}

# Clock ports and generated clock nets, MHz
PORT_CLOCKS = [
    ("osc_clk", 25.0),
    ("link_clk[0]", 250.0), ("link_clk[1]", 250.0), ("link_clk[2]", 250.0), ("link_clk[3]", 250.0),
    ("bridge_clk", 100.0),
]
NET_CLOCKS = [
    ("clk_mem", 125.0), ("clk_sdram", 125.0), ("clk_core", 90.0), ("clk_host", 100.0),
    ("clk_link[0]", 125.0), ("clk_link[1]", 125.0), ("clk_link[2]", 125.0), ("clk_link[3]", 125.0),
]

# One line per port bit: port, package pin, standard, required pin function or "-",
# and optional IOBUF settings. A "bank" line starts the pins of one bank. An LVDS
# port names the A pin of its pair, and the B pin is reserved as the complement.
# link_data bit 4i+p is pair p of link i.
PIN_TABLE = """
bank 7
  osc_clk           C2    LVCMOS25  ULC_GPLL0T_IN
  link_clk[0]       K4    LVDS      PCLKT7_1
  link_data[0]      F5    LVDS      -
  link_data[1]      J6    LVDS      -
  link_data[2]      K5    LVDS      -
  link_data[3]      F2    LVDS      -
  link_ref[0]       D4    LVDS      -
  link_ctrl[0]      D2    LVDS      -

bank 6
  link_clk[1]       H3    LVDS      PCLKT6_1
  link_data[4]      K2    LVDS      -
  link_data[5]      L2    LVDS      -
  link_data[6]      P4    LVDS      -
  link_data[7]      R4    LVDS      -
  link_ref[1]       V4    LVDS      -
  link_ctrl[1]      W4    LVDS      -
  ref_10mhz         H2    LVCMOS25  PCLKT6_0
  ref_pps           H1    LVCMOS25  -
  led[0]            K3    LVCMOS25  -
  led[1]            L3    LVCMOS25  -
  led[2]            K1    LVCMOS25  -
  led[3]            L1    LVCMOS25  -

bank 2
  link_clk[2]       K23   LVDS      PCLKT2_1
  link_data[8]      F22   LVDS      -
  link_data[9]      J21   LVDS      -
  link_data[10]     K22   LVDS      -
  link_data[11]     F25   LVDS      -
  link_ref[2]       D23   LVDS      -
  link_ctrl[2]      D25   LVDS      -
  programn_n        C23   LVCMOS25  -

bank 3
  link_clk[3]       H24   LVDS      PCLKT3_1
  link_data[12]     K25   LVDS      -
  link_data[13]     L25   LVDS      -
  link_data[14]     P23   LVDS      -
  link_data[15]     R23   LVDS      -
  link_ref[3]       V23   LVDS      -
  link_ctrl[3]      W23   LVDS      -

bank 0
  sdram_dq[0]       B4    LVCMOS33  -
  sdram_dq[1]       A4    LVCMOS33  -
  sdram_dq[2]       D5    LVCMOS33  -
  sdram_dq[3]       C5    LVCMOS33  -
  sdram_dq[4]       E6    LVCMOS33  -
  sdram_dq[5]       D6    LVCMOS33  -
  sdram_dq[6]       C6    LVCMOS33  -
  sdram_dq[7]       B6    LVCMOS33  -
  sdram_dq[8]       A5    LVCMOS33  -
  sdram_dq[9]       A6    LVCMOS33  -
  sdram_dq[10]      A8    LVCMOS33  -
  sdram_dq[11]      A9    LVCMOS33  -
  sdram_dq[12]      B8    LVCMOS33  -
  sdram_dq[13]      C8    LVCMOS33  -
  sdram_dq[14]      E8    LVCMOS33  -
  sdram_dq[15]      D8    LVCMOS33  -
  sdram_dq[16]      D9    LVCMOS33  -
  sdram_dq[17]      C9    LVCMOS33  -
  sdram_dq[18]      E10   LVCMOS33  -
  sdram_dq[19]      D10   LVCMOS33  -
  sdram_dq[20]      C10   LVCMOS33  -
  sdram_dq[21]      B10   LVCMOS33  -
  sdram_dq[22]      A10   LVCMOS33  -
  sdram_dq[23]      A11   LVCMOS33  -
  sdram_dq[24]      C11   LVCMOS33  -
  sdram_dq[25]      B11   LVCMOS33  -
  sdram_dq[26]      E11   LVCMOS33  -
  sdram_dq[27]      D11   LVCMOS33  -
  sdram_dq[28]      A12   LVCMOS33  -
  sdram_dq[29]      A13   LVCMOS33  -
  sdram_dq[30]      A2    LVCMOS33  -
  sdram_dq[31]      A3    LVCMOS33  -

bank 1
  sdram_clk         E13   LVCMOS33  -
  sdram_ras_n       E14   LVCMOS33  -
  sdram_cas_n       D13   LVCMOS33  -
  sdram_we_n        D14   LVCMOS33  -
  sdram_ba[0]       C13   LVCMOS33  -
  sdram_ba[1]       C14   LVCMOS33  -
  sdram_addr[0]     B13   LVCMOS33  -
  sdram_addr[1]     B14   LVCMOS33  -
  sdram_addr[2]     A14   LVCMOS33  -
  sdram_addr[3]     A15   LVCMOS33  -
  sdram_addr[4]     D16   LVCMOS33  -
  sdram_addr[5]     E16   LVCMOS33  -
  sdram_addr[6]     B16   LVCMOS33  -
  sdram_addr[7]     C16   LVCMOS33  -
  sdram_addr[8]     A16   LVCMOS33  -
  sdram_addr[9]     A17   LVCMOS33  -
  sdram_addr[10]    B17   LVCMOS33  -
  sdram_addr[11]    C17   LVCMOS33  -
  bridge_clk        A24   LVCMOS33  URC_GPLL1T_IN
  bridge_rxf_n      A25   LVCMOS33  -         PULLMODE=UP
  bridge_txe_n      B23   LVCMOS33  -         PULLMODE=UP
  bridge_rd_n       A23   LVCMOS33  -
  bridge_wr_n       D22   LVCMOS33  -
  bridge_oe_n       C22   LVCMOS33  -
  bridge_data[0]    E21   LVCMOS33  -
  bridge_data[1]    D21   LVCMOS33  -
  bridge_data[2]    C21   LVCMOS33  -
  bridge_data[3]    B21   LVCMOS33  -
  bridge_data[4]    A22   LVCMOS33  -
  bridge_data[5]    A21   LVCMOS33  -
  bridge_data[6]    A19   LVCMOS33  -
  bridge_data[7]    A18   LVCMOS33  -
  bridge_data[8]    B19   LVCMOS33  -
  bridge_data[9]    C19   LVCMOS33  -
  bridge_data[10]   D19   LVCMOS33  -
  bridge_data[11]   E19   LVCMOS33  -
  bridge_data[12]   D18   LVCMOS33  -
  bridge_data[13]   C18   LVCMOS33  -
  bridge_data[14]   E17   LVCMOS33  -
  bridge_data[15]   D17   LVCMOS33  -

bank 4
  bridge_data[16]   AA22  LVCMOS33  -
  bridge_data[17]   AA23  LVCMOS33  -
  bridge_data[18]   AB24  LVCMOS33  -
  bridge_data[19]   AA24  LVCMOS33  -
  bridge_data[20]   AB25  LVCMOS33  -
  bridge_data[21]   AA25  LVCMOS33  -
  bridge_data[22]   AE25  LVCMOS33  -
  bridge_data[23]   AD25  LVCMOS33  -
  bridge_data[24]   AF25  LVCMOS33  -
  bridge_data[25]   AE26  LVCMOS33  -
  bridge_data[26]   AD26  LVCMOS33  -
  bridge_data[27]   AC26  LVCMOS33  -
  bridge_data[28]   AB26  LVCMOS33  -
  bridge_data[29]   AA26  LVCMOS33  -

bank 8
  flash_cs_n        AA2   LVCMOS33  CSSPIN
  flash_io[0]       AE2   LVCMOS33  MOSI
  flash_io[1]       AD2   LVCMOS33  MISO
  flash_io[2]       AF2   LVCMOS33  IO2
  flash_io[3]       AE1   LVCMOS33  IO3
  bridge_data[30]   AA1   LVCMOS33  -
  bridge_data[31]   AB1   LVCMOS33  -
  bridge_be[0]      AC1   LVCMOS33  -
  bridge_be[1]      AD1   LVCMOS33  -
  bridge_be[2]      AC2   LVCMOS33  -
  bridge_be[3]      AB3   LVCMOS33  -
"""

# Slew of every single-ended output and bidirectional port. The SDRAM clock and
# every pin that it clocks must share one slew, because the SDRAM timing budget
# takes one output delay for all of them.
OUTPUT_SLEW = {
    "sdram_clk": "FAST", "sdram_addr": "FAST", "sdram_ba": "FAST", "sdram_ras_n": "FAST",
    "sdram_cas_n": "FAST", "sdram_we_n": "FAST", "sdram_dq": "FAST",
    "bridge_data": "SLOW", "bridge_be": "SLOW", "bridge_rd_n": "SLOW", "bridge_wr_n": "SLOW",
    "bridge_oe_n": "SLOW",
    "flash_cs_n": "SLOW", "flash_io": "SLOW", "led": "SLOW", "programn_n": "SLOW",
}

# Pins that stay free on purpose, checked so the plan and the documents agree
BOARD_PINS_FREE = {"AB2": "SN/CSN", "AD3": "WRITEN"}

# Ports without I/O registers, which may sit on a pin whose tile has no IOLOGIC
UNREGISTERED = ("osc_clk", "bridge_clk", "ref_10mhz", "ref_pps", "led", "programn_n")


class PlanError(Exception):
    pass


def parse_table(text):
    rows = []
    bank = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "bank":
            bank = int(fields[1])
            continue
        if bank is None or len(fields) < 4:
            raise PlanError(f"pin table line {number}: cannot parse '{line}'")
        port, pin, standard, function = fields[:4]
        settings = fields[4:]
        rows.append({"port": port, "pin": pin, "standard": standard,
                     "function": None if function == "-" else function,
                     "settings": settings, "slew": OUTPUT_SLEW.get(port.split("[", 1)[0]),
                     "bank": bank})
    return rows


def load_pins(iodb_path):
    if not iodb_path.is_file():
        raise PlanError(f"Trellis I/O database not found at {iodb_path}")
    database = json.loads(iodb_path.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    grid_path = iodb_path.with_name("tilegrid.json")
    if not grid_path.is_file():
        raise PlanError(f"Trellis tile grid not found at {grid_path}")
    tile_types = {}
    for name in json.loads(grid_path.read_text()):
        match = re.fullmatch(r"\w*?R(\d+)C(\d+):(\w+)", name)
        if match and "PIC" in match.group(3):
            tile_types[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        meta = metadata[(location["row"], location["col"], location["pio"])]
        pins[pin] = {"row": location["row"], "col": location["col"], "pio": location["pio"],
                     "bank": meta["bank"], "function": meta.get("function", ""),
                     "dqs": meta.get("dqs", ""),
                     "tile": tile_types.get((location["row"], location["col"]), "")}
    return pins


def complement(pins, pin):
    info = pins[pin]
    for other, candidate in pins.items():
        if (candidate["row"], candidate["col"], candidate["pio"]) == (info["row"], info["col"], "B"):
            return other
    return None


def expected_bits():
    bits = set()
    for name, width in PORTS.items():
        if width == 1:
            bits.add(name)
        else:
            bits.update(f"{name}[{index}]" for index in range(width))
    return bits


def check(rows, pins):
    errors = []
    used = {}

    for row in rows:
        port, pin = row["port"], row["pin"]
        if pin not in pins:
            errors.append(f"{port}: pin {pin} is not in {PACKAGE}")
            continue
        info = pins[pin]
        row["info"] = info

        if info["bank"] != row["bank"]:
            errors.append(f"{port}: pin {pin} is in bank {info['bank']}, listed under bank {row['bank']}")
        # nextpnr places IOLOGIC on such a pin anyway, and ecppack then fails
        if info["tile"].startswith("SPIC") and not port.startswith(UNREGISTERED):
            errors.append(f"{port}: pin {pin} sits in a {info['tile']} tile, which has no "
                          f"IOLOGIC for its I/O registers")
        vccio = BANK_VCCIO[info["bank"]]
        if row["standard"] not in STANDARDS[vccio]:
            errors.append(f"{port}: {row['standard']} does not fit bank {info['bank']} at {vccio} V")

        if row["function"]:
            functions = info["function"].split("/")
            if row["function"] not in functions:
                errors.append(f"{port}: pin {pin} has function '{info['function']}', "
                              f"{row['function']} required")

        claimed = [pin]
        if row["standard"] == "LVDS":
            if info["bank"] not in LVDS_BANKS:
                errors.append(f"{port}: LVDS in bank {info['bank']}, which has no true LVDS pairs")
            partner = complement(pins, pin) if info["pio"] == "A" else None
            if info["pio"] != "A":
                errors.append(f"{port}: LVDS must name the A pin of a pair, {pin} is {info['pio']}")
            elif partner is None:
                errors.append(f"{port}: pin {pin} has no B pin for its pair")
            else:
                row["complement"] = partner
                claimed.append(partner)
        for claim in claimed:
            if claim in used:
                errors.append(f"{port}: pin {claim} is already taken by {used[claim]}")
            used[claim] = port

        for setting in row["settings"]:
            if not re.fullmatch(r"[A-Z_]+=[A-Z0-9_.]+", setting):
                errors.append(f"{port}: setting '{setting}' is not of the form KEY=VALUE")
        if any(setting.startswith("SLEWRATE=") for setting in row["settings"]):
            errors.append(f"{port}: SLEWRATE in the pin table, OUTPUT_SLEW holds the slews")
        if row["slew"] and row["standard"] == "LVDS":
            errors.append(f"{port}: an LVDS port takes no SLEWRATE")

    ports = [row["port"] for row in rows]
    duplicates = {port for port in ports if ports.count(port) > 1}
    for port in sorted(duplicates):
        errors.append(f"{port}: constrained more than once")
    for name, slew in OUTPUT_SLEW.items():
        if name not in PORTS:
            errors.append(f"{name}: has a slew but is not a top-level port")
        if slew not in ("FAST", "SLOW"):
            errors.append(f"{name}: slew {slew} is neither FAST nor SLOW")
    missing = expected_bits() - set(ports)
    extra = set(ports) - expected_bits()
    for port in sorted(missing):
        errors.append(f"{port}: top-level port bit has no pin")
    for port in sorted(extra):
        errors.append(f"{port}: not a top-level port bit")

    # each link sits in one bank, clocked from that bank's PCLK pin
    by_port = {row["port"]: row for row in rows if "info" in row}
    sides = {0: {6, 7}, 1: {6, 7}, 2: {2, 3}, 3: {2, 3}}
    for link in range(4):
        names = [f"link_clk[{link}]", f"link_ref[{link}]", f"link_ctrl[{link}]"]
        names += [f"link_data[{4 * link + pair}]" for pair in range(4)]
        banks = {by_port[name]["info"]["bank"] for name in names if name in by_port}
        if len(banks) != 1:
            errors.append(f"link {link}: pins spread over banks {sorted(banks)}")
        elif not banks <= sides[link]:
            errors.append(f"link {link}: bank {banks.pop()} is on the wrong side")
        clock = by_port.get(f"link_clk[{link}]")
        if clock and not clock["info"]["function"].startswith("PCLKT"):
            errors.append(f"link {link}: forwarded clock is not on a PCLK true pin")

    for pin, function in BOARD_PINS_FREE.items():
        if pin in used:
            errors.append(f"pin {pin} ({function}) must stay free, used by {used[pin]}")
        elif pins[pin]["function"] != function:
            errors.append(f"pin {pin} is '{pins[pin]['function']}', expected {function}")

    return errors, used


def render(rows):
    lines = [
        "# Generated by scripts/pinplan.py from its pin table and the Trellis I/O database, do not edit.",
        f"# {DEVICE} in {PACKAGE}",
        "",
        "# configuration bank 8 runs at 3.3 V",
        "SYSCONFIG CONFIG_IOVOLTAGE=3.3;",
        "",
        "# clock ports",
    ]
    for port, mhz in PORT_CLOCKS:
        lines.append(f'FREQUENCY PORT "{port}" {mhz:g} MHZ;')
    lines += ["", "# generated clocks"]
    for net, mhz in NET_CLOCKS:
        lines.append(f'FREQUENCY NET "{net}" {mhz:g} MHZ;')

    bank = None
    for row in rows:
        if row["bank"] != bank:
            bank = row["bank"]
            lines += ["", f"# bank {bank}, {BANK_VCCIO[bank]} V"]
        note = f"  # pair {row['pin']}/{row['complement']}" if "complement" in row else ""
        settings = row["settings"] + ([f"SLEWRATE={row['slew']}"] if row["slew"] else [])
        settings = "".join(f" {setting}" for setting in settings)
        lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";{note}')
        lines.append(f'IOBUF PORT "{row["port"]}" IO_TYPE={row["standard"]}{settings};')
    return "\n".join(lines) + "\n"


def group_name(port):
    return port.split("[", 1)[0]


def tables(rows):
    """RST tables of the pins per bank, at most eight bits of a port to a row."""
    blocks = []
    for bank in (7, 6, 2, 3, 0, 1, 4, 8):
        groups = {}
        for row in rows:
            if row["bank"] == bank:
                groups.setdefault(group_name(row["port"]), []).append(row)
        cells = []
        for name, members in groups.items():
            for start in range(0, len(members), 8):
                chunk = members[start:start + 8]
                if "[" not in chunk[0]["port"]:
                    signal = name
                else:
                    first = chunk[0]["port"][len(name) + 1:-1]
                    last = chunk[-1]["port"][len(name) + 1:-1]
                    signal = f"{name}[{first}]" if first == last else f"{name}[{first}..{last}]"
                pins = ", ".join(f"{member['pin']}/{member['complement']}" if "complement" in member
                                 else member["pin"] for member in chunk)
                cells.append((signal, pins, chunk[0]["standard"]))
        titles = ("Signal", "Pins", "Standard")
        width = [max(len(cell[column]) for cell in cells + [titles]) for column in range(3)]
        rule = "  ".join("=" * w for w in width)
        lines = [f"Bank {bank} ({BANK_VCCIO[bank]} V)", "~" * len(f"Bank {bank} ({BANK_VCCIO[bank]} V)"), "",
                 rule, "  ".join(title.ljust(w) for title, w in zip(titles, width)).rstrip(), rule]
        lines += ["  ".join(value.ljust(w) for value, w in zip(cell, width)).rstrip() for cell in cells]
        lines.append(rule)
        blocks.append("\n".join(lines))
    return "\n\n".join(blocks) + "\n"


def summary(rows, used, pins):
    capacity = {}
    for info in pins.values():
        capacity[info["bank"]] = capacity.get(info["bank"], 0) + 1
    lines = ["bank  used  pins  ports"]
    for bank in sorted(capacity):
        ports = sum(1 for row in rows if row["bank"] == bank)
        taken = sum(1 for pin in used if pins[pin]["bank"] == bank)
        lines.append(f"{bank:>4}  {taken:>4}  {capacity[bank]:>4}  {ports:>5}")
    lines.append(f"total {len(used)} of {len(pins)} pins, {len(rows)} ports")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", type=Path, default=DEFAULT_IODB, help="Trellis iodb.json of the device")
    parser.add_argument("--output", type=Path, default=LPF, help="LPF to write")
    parser.add_argument("--check", action="store_true",
                        help="fail if the LPF or the tables in doc/pins.rst differ, write nothing")
    parser.add_argument("--summary", action="store_true", help="print pins per bank")
    parser.add_argument("--tables", action="store_true", help="print the bank tables of doc/pins.rst")
    arguments = parser.parse_args()

    try:
        rows = parse_table(PIN_TABLE)
        pins = load_pins(arguments.iodb)
        errors, used = check(rows, pins)
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        return 1

    text = render(rows)
    if arguments.check:
        if not arguments.output.is_file() or arguments.output.read_text() != text:
            print(f"pinplan: {arguments.output} is not what the pin table generates", file=sys.stderr)
            return 1
        if not DOC.is_file() or tables(rows) not in DOC.read_text():
            print(f"pinplan: the bank tables in {DOC} differ from the pin table", file=sys.stderr)
            return 1
    else:
        arguments.output.write_text(text)
    if arguments.summary:
        print(summary(rows, used, pins))
    if arguments.tables:
        print(tables(rows), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
