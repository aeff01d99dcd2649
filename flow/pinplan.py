#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# BANK PLAN
BANK_VCCIO = {0: 1.8, 1: 1.8, 2: 3.3, 3: 2.5, 4: 1.8, 6: 2.5, 7: 2.5, 8: 3.3}
IO_TYPE_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVDS": 2.5}
DIFFERENTIAL = {"LVDS"}
COMPLEMENT = {"A": "B", "C": "D"}

CONTROL_PORTS = {"hub_reset_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq",
                 "reload_n", "cam_trigger", "cam_reset_n", "cam_scl", "cam_sda"}
RAM_PORTS = {"ram_ck", "ram_ck_n", "ram_cs_n", "ram_reset_n", "ram_rwds"}
RAM_BANKS = [0, 0, 1, 4]

FUNCTIONS = {
    "osc50_clock": "URC_GPLL0T_IN",
    "osc49_clock": "LRC_GPLL0T_IN",
    "cam_clock[0]": "PCLKT7_1",
    "cam_clock[1]": "PCLKT7_0",
    "cam_clock[2]": "PCLKT6_1",
    "cam_clock[3]": "PCLKT6_0",
    "flash_cs_n": "CSSPIN",
    "flash_mosi": "MOSI",
    "flash_miso": "MISO",
}

FREQUENCIES = {
    "osc50_clock": 50.0,
    "osc49_clock": 49.5,
    "cam_clock[0]": 148.5,
    "cam_clock[1]": 148.5,
    "cam_clock[2]": 148.5,
    "cam_clock[3]": 148.5,
}

# PLL outputs with their own FREQUENCY NET line
NET_FREQUENCIES = {
    "bit_clock90": 148.5,
}


def expected_bank(port):
    name, _, index = port.partition("[")
    index = int(index.rstrip("]")) if index else 0
    if name == "osc50_clock" or name in CONTROL_PORTS:
        return {2}
    if name == "osc49_clock" or name.startswith("out_"):
        return {3}
    if name.startswith("cam_"):
        return {7} if index < 2 else {6}
    if name in RAM_PORTS:
        return {RAM_BANKS[index]}
    if name == "ram_dq":
        return {RAM_BANKS[index // 8]}
    if name.startswith("flash_"):
        return {8}
    return set()


def read_top_ports(path):
    text = path.read_text()
    header = re.search(r"module\s+gangtok_hdr_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"FAIL: no gangtok_hdr_top header in {path}")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        found = re.match(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):0\])?\s*(\w+)$", line)
        if not found:
            raise SystemExit(f"FAIL: cannot parse port line '{line}'")
        direction, msb, name = found.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_lpf(path):
    locate, iobuf, frequency, net_frequency = {}, {}, {}, {}
    errors = []
    statements = re.sub(r"#.*", "", path.read_text())
    for statement in statements.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if found:
            if found[1] in locate:
                errors.append(f"{found[1]} located twice")
            locate[found[1]] = found[2]
            continue
        found = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', statement)
        if found:
            if found[1] in iobuf:
                errors.append(f"{found[1]} has two IOBUF statements")
            iobuf[found[1]] = dict(item.split("=") for item in found[2].split())
            continue
        found = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHz', statement)
        if found:
            frequency[found[1]] = float(found[2])
            continue
        found = re.fullmatch(r'FREQUENCY NET "([^"]+)" ([\d.]+) MHz', statement)
        if found:
            net_frequency[found[1]] = float(found[2])
            continue
        errors.append(f"unparsed statement '{statement}'")
    return locate, iobuf, frequency, net_frequency, errors


def load_database():
    database = json.loads(DATABASE.read_text())
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["col"], location["row"], location["pio"])
        pins[pin] = dict(metadata.get(key, {}), **location, pin=pin)
    by_location = {(p["col"], p["row"], p["pio"]): p for p in pins.values()}
    return pins, by_location


def check(top, lpf):
    ports = read_top_ports(top)
    locate, iobuf, frequency, net_frequency, errors = read_lpf(lpf)
    pins, by_location = load_database()
    used = {}
    bank_vccio = {}

    for port in ports:
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            errors.append(f"{port}: no IO_TYPE")
    for port in set(locate) | set(iobuf) | set(frequency):
        if port not in ports:
            errors.append(f"{port}: not a port of gangtok_hdr_top")

    for port, site in locate.items():
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port}: site {site} is not a {PACKAGE} I/O")
            continue
        io_type = iobuf.get(port, {}).get("IO_TYPE", "")
        sites = [site]

        # PAIR POLARITY
        if io_type in DIFFERENTIAL:
            if pin["pio"] not in COMPLEMENT:
                errors.append(f"{port}: {site} is a complement pin, LVDS needs the true pin")
            else:
                partner = by_location.get((pin["col"], pin["row"], COMPLEMENT[pin["pio"]]))
                if partner is None:
                    errors.append(f"{port}: complement of {site} is not bonded")
                else:
                    sites.append(partner["pin"])
            if ports.get(port) == "output" and pin["pio"] != "A":
                errors.append(f"{port}: LVDS output on {site} ({pin['pio']}), only A/B pairs drive true LVDS")
            if ports.get(port) == "output" and pin.get("bank") not in (2, 3, 6, 7):
                errors.append(f"{port}: LVDS output in bank {pin.get('bank')}")

        for each in sites:
            if each in used:
                errors.append(f"{port}: pin {each} already used by {used[each]}")
            used[each] = port

        # BANK AND FUNCTION
        bank = pin.get("bank")
        if bank not in expected_bank(port):
            errors.append(f"{port}: {site} is in bank {bank}, plan says {sorted(expected_bank(port))}")
        function = FUNCTIONS.get(port)
        if function and function not in pin.get("function", "").split("/"):
            errors.append(f"{port}: {site} has function '{pin.get('function', '')}', needs {function}")

        # VCCIO
        if io_type not in IO_TYPE_VCCIO:
            errors.append(f"{port}: unknown IO_TYPE '{io_type}'")
            continue
        vccio = IO_TYPE_VCCIO[io_type]
        if io_type == "LVDS" and ports.get(port) == "input":
            vccio = BANK_VCCIO.get(bank)
        bank_vccio.setdefault(bank, set()).add(vccio)

    for bank, levels in sorted(bank_vccio.items(), key=lambda item: str(item[0])):
        if len(levels) != 1:
            errors.append(f"bank {bank}: mixed VCCIO {sorted(levels)}")
        elif BANK_VCCIO.get(bank) not in levels:
            errors.append(f"bank {bank}: VCCIO {levels.pop()} against the plan's {BANK_VCCIO.get(bank)}")

    # HYPERRAM CLOCK PAIRS
    for index in range(4):
        true_pin = pins.get(locate.get(f"ram_ck[{index}]", ""))
        complement = pins.get(locate.get(f"ram_ck_n[{index}]", ""))
        if true_pin and complement:
            same_pair = (true_pin["col"], true_pin["row"]) == (complement["col"], complement["row"])
            if not same_pair or COMPLEMENT.get(true_pin["pio"]) != complement["pio"]:
                errors.append(f"ram_ck[{index}]/ram_ck_n[{index}] are not the true and complement pins of one pair")

    # CLOCKS
    for port, mhz in FREQUENCIES.items():
        if frequency.get(port) != mhz:
            errors.append(f"{port}: FREQUENCY {frequency.get(port)} MHz, needs {mhz} MHz")
    for net in set(NET_FREQUENCIES) | set(net_frequency):
        if net_frequency.get(net) != NET_FREQUENCIES.get(net):
            errors.append(f"net {net}: FREQUENCY {net_frequency.get(net)} MHz, needs {NET_FREQUENCIES.get(net)} MHz")

    return ports, locate, iobuf, pins, used, errors


def write_table(ports, locate, iobuf, pins, used):
    rows = []
    for port in ports:
        pin = pins[locate[port]]
        partner = [site for site, owner in used.items() if owner == port and site != locate[port]]
        rows.append((pin["bank"], port, locate[port], partner[0] if partner else "",
                     iobuf[port]["IO_TYPE"], pin.get("function", "")))
    rows.sort(key=lambda row: (row[0], row[1]))
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [("Bank", "Port", "Pin", "Complement", "I/O type", "Pin function")] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}" if cell != "" else "     -")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/top/gangtok_hdr_top.sv", type=Path)
    parser.add_argument("--lpf", default="constraints/gangtok_hdr.lpf", type=Path)
    parser.add_argument("--table", action="store_true", help="print the pin table as RST")
    arguments = parser.parse_args()

    if not DATABASE.exists():
        print(f"FAIL: {DATABASE} not found")
        return 1
    ports, locate, iobuf, pins, used, errors = check(arguments.top, arguments.lpf)
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        return 1
    if arguments.table:
        write_table(ports, locate, iobuf, pins, used)
    else:
        banks = sorted({pins[site]["bank"] for site in locate.values()})
        print(f"PASS: {len(ports)} port bits on {len(used)} pins in banks {banks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
