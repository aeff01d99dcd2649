import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5")

# SETTING KINDS
# The first part of a setting name in the Trellis database names its site.
# Every setting of every tile type of the device must match one of these,
# which is checked against the database on every run.
SETTING_KINDS = [
    (r"PIO[A-D]", "pio"),
    (r"IOLOGIC[A-D]", "iologic"),
    (r"DQS", "dqs"),
    (r"BANK", "bank"),
    (r"DDRDLL|DLLDEL_\d+|ECLKSYNC\d_BK\d|CLKDIV_[LR]\d|BRGECLKSYNC\d|ECLKBRIDGECS\d", "edge clock"),
    (r"SYSCONFIG|JTAG|GSR|OSC|BOOTADDR|CCLK|SED|DTR", "config"),
    (r"SLICE[A-D]|CLK[01]|LSR[01]", "logic"),
    (r"CIB", "routing"),
    (r"EBR\d", "block ram"),
    (r"MULT18_\d|ALU54_\d|DSP_(LEFT|RIGHT)", "dsp"),
    (r"DCC_[LRTB]\d+|DCS\d", "clock network"),
]
PLL_TILE_TYPES = re.compile(r"PLL[01]_(LL|LR|UL|UR)$")
BRANCH_SINK = re.compile(r"((?:[NSEW]\d+)*)_?REFCLK([01])$")
BRANCH_SOURCE = re.compile(r"(?:[NSEW]\d+)*_?JREFCLK([01])_(\d+)$")
SELECT_SINK = "PLLCSOUT_PLLREFCS"
SELECT_SOURCE = re.compile(r"CLK([01])_PLLREFCS$")
LOCATION = re.compile(r"R(\d+)C(\d+)")

# Settings of these kinds fix the pins, the I/O cells and the PLLs, so they
# must be equal in both images. Placement and routing may differ.
COMPARED = ["pio", "iologic", "dqs", "io arcs", "bank", "edge clock", "edge clock arcs", "pll", "pll arcs",
            "pll reference", "config", "sysconfig", "unknown bits"]
REQUIRED = ["pio", "iologic", "bank", "pll", "pll arcs", "pll reference"]
SHOWN = 20


class ConfigError(Exception):
    pass


# DATABASE
def read_bits(path):
    settings, sinks, fixed = set(), set(), defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in (".config", ".config_enum"):
            settings.add(fields[1])
        elif fields[0] == ".mux":
            sinks.add(fields[1])
        elif fields[0] == ".fixed_conn" and len(fields) == 3:
            fixed[fields[1]].append(fields[2])
    return settings, sinks, fixed


def load_database(device):
    grid_file = DATABASE / device / "tilegrid.json"
    if not grid_file.exists():
        raise ConfigError(f"no Trellis tile grid for {device} at {grid_file}")
    tile_types = {name: tile["type"] for name, tile in json.loads(grid_file.read_text()).items()}

    bits = {}
    for tile_type in sorted(set(tile_types.values())):
        path = DATABASE / "tiledata" / tile_type / "bits.db"
        if not path.exists():
            raise ConfigError(f"no bits database for tile type {tile_type} at {path}")
        bits[tile_type] = read_bits(path)

    pll_settings = set()
    for tile_type, (settings, _, _) in bits.items():
        if PLL_TILE_TYPES.match(tile_type):
            pll_settings |= settings
    if not pll_settings:
        raise ConfigError(f"the tile grid of {device} has no PLL tile")
    return tile_types, bits, pll_settings


class Classifier:
    def __init__(self, device):
        self.tile_types, bits, self.pll_settings = load_database(device)
        self.fixed = {tile_type: entry[2] for tile_type, entry in bits.items()}
        self.size_prefix = re.search(r"-(\d+)F", device)[1] + "K_"

        # Every setting of the database must have a kind.
        unknown = set()
        self.roles = {}
        self.compared_tiles = set()
        for tile_type, (settings, sinks, _) in bits.items():
            kinds = set()
            for name in settings:
                kind = self.setting_kind(name)
                if kind is None:
                    unknown.add(f"{tile_type} {name}")
                kinds.add(kind)
            self.roles[tile_type] = self.arc_role(kinds, sinks)
            if kinds & set(COMPARED) or self.roles[tile_type] in COMPARED or not (kinds or sinks):
                self.compared_tiles.add(tile_type)
            if sinks and self.roles[tile_type] is None:
                unknown.add(f"{tile_type} muxes {sorted(sinks)[:3]}")
        if unknown:
            raise ConfigError("database entries without a kind: " + ", ".join(sorted(unknown)[:10]))

    def setting_kind(self, name):
        if name in self.pll_settings:
            return "pll"
        site = name.split(".")[0]
        for pattern, kind in SETTING_KINDS:
            if re.fullmatch(pattern, site):
                return kind
        return None

    @staticmethod
    def arc_role(kinds, sinks):
        # The muxes of a tile that holds I/O cells are the cell's own input
        # and edge clock selects. General routing reaches the cell from the
        # CIB tiles beside it, so arcs in an I/O tile are I/O settings.
        if kinds & {"pio", "iologic", "dqs"}:
            return "io arcs"
        if "pll" in kinds:
            return "pll arcs"
        if "clock network" in kinds:
            return "clock network"
        if "edge clock" in kinds:
            return "edge clock arcs"
        if kinds & {"logic", "routing"}:
            return "routing"
        if "dsp" in kinds:
            return "dsp"
        if sinks and all(sink.startswith(("G_", "L_", "R_")) for sink in sinks):
            return "clock network"
        return None

    def branch_input(self, tile, wire):
        # The wire that drives a reference input, from the fixed connections
        # of the database. Where the database lists one per device size,
        # that of this device is taken.
        sources = self.fixed[self.tile_type(tile)].get(wire, [])
        sources = [source for source in sources if not re.match(r"\d+K_", source)] + \
                  [source[len(self.size_prefix):] for source in sources if source.startswith(self.size_prefix)]
        if len(sources) != 1:
            raise ConfigError(f"tile {tile}: the database gives {len(sources)} drivers for {wire}")
        return sources[0]

    def tile_type(self, tile):
        # A tile group (the DSP blocks) is named by all of its tiles and takes
        # the type of the first.
        members = tile.split()
        for member in members:
            if member not in self.tile_types:
                raise ConfigError(f"tile {member} is not in the tile grid")
        return self.tile_types[members[0]]

    def entry_kind(self, tile, entry):
        tile_type = self.tile_type(tile)
        role = self.roles[tile_type]
        what, name = entry
        if what in ("word", "enum"):
            return self.setting_kind(name)
        # A bit that the database does not name is compared unless its tile
        # holds only placement and routing (block RAM tiles have some).
        if what == "unknown":
            return "unknown bits" if tile_type in self.compared_tiles else "other unknown bits"
        if what == "arc" and (name == SELECT_SINK or (role == "pll arcs" and BRANCH_SINK.fullmatch(name))):
            return "reference branch"
        # The DDR delay select of a middle tile belongs to the edge clocks,
        # the rest of the tile to the global clock network.
        if what == "arc" and role == "clock network" and name.endswith("DDRDEL"):
            return "edge clock arcs"
        return role


# TEXT CONFIGURATION
def read_config(path):
    if not path.exists():
        raise ConfigError(f"{path} not found")
    device = None
    sysconfig = {}
    tiles = defaultdict(dict)
    brams = 0
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            continue
        where = f"{path}:{number}"
        head = fields[0]
        if head == ".device" and len(fields) == 2:
            device = fields[1]
            current = None
        elif head == ".comment":
            current = None
        elif head == ".sysconfig" and len(fields) == 3:
            sysconfig[fields[1]] = fields[2]
            current = None
        elif head == ".tile" and len(fields) == 2:
            current = tiles[fields[1]]
        elif head == ".tile_group" and len(fields) >= 2:
            current = tiles[" ".join(fields[1:])]
        elif head == ".bram_init" and len(fields) == 2:
            brams += 1
            current = "bram"
        elif head.startswith("."):
            raise ConfigError(f"{where}: unknown section {head}")
        elif current == "bram":
            if not all(re.fullmatch(r"[0-9a-fA-F]+", field) for field in fields):
                raise ConfigError(f"{where}: unparsed block RAM line")
        elif current is None:
            raise ConfigError(f"{where}: line outside a tile")
        elif head == "arc:" and len(fields) == 3:
            key = ("arc", fields[1])
            if key in current:
                raise ConfigError(f"{where}: second source for {fields[1]}")
            current[key] = fields[2]
        elif head in ("word:", "enum:") and len(fields) == 3:
            current[(head[:-1], fields[1])] = fields[2]
        elif head == "unknown:" and len(fields) == 2:
            current[("unknown", fields[1])] = "1"
        else:
            raise ConfigError(f"{where}: unparsed line '{line.strip()}'")
    if device is None:
        raise ConfigError(f"{path}: no .device line")
    if not tiles:
        raise ConfigError(f"{path}: no .tile section")
    return device, sysconfig, tiles, brams


def location(tile, moves=""):
    row, column = map(int, LOCATION.search(tile).groups())
    for direction, steps in re.findall(r"([NSEW])(\d+)", moves):
        steps = int(steps)
        row += {"N": -steps, "S": steps}.get(direction, 0)
        column += {"W": -steps, "E": steps}.get(direction, 0)
    return row, column


def pll_references(classifier, branches):
    # The reference of a PLL passes one of two branches, REFCLK0 or
    # REFCLK1, each with its own input mux, and a static select in the CIB
    # tile beside the PLL takes one of them. The router uses either branch
    # for the same pad (seeds 1 and 2 of one netlist differ), so only the
    # pad or fabric wire on the selected branch is compared.
    selects = {}
    for (tile, _, name), source in branches.items():
        if name == SELECT_SINK:
            found = SELECT_SOURCE.fullmatch(source)
            if not found:
                raise ConfigError(f"tile {tile}: unparsed reference select {source}")
            selects[location(tile)] = found[1]
    inputs = defaultdict(dict)
    for (tile, _, name), source in branches.items():
        sink = BRANCH_SINK.fullmatch(name)
        if not sink:
            continue
        found = BRANCH_SOURCE.fullmatch(source)
        if not found or found[1] != sink[2]:
            raise ConfigError(f"tile {tile}: unparsed reference branch {name} {source}")
        inputs[(tile, location(tile, sink[1]))][sink[2]] = classifier.branch_input(tile, source)
    references = {}
    for (tile, select_location), by_branch in inputs.items():
        branch = selects.get(select_location)
        if branch is None or branch not in by_branch:
            raise ConfigError(f"tile {tile}: the reference select does not name a routed branch")
        references[(tile, "reference", "CLKI")] = by_branch[branch]
    return references


def sort_entries(classifier, tiles, sysconfig):
    by_kind = defaultdict(dict)
    for tile, entries in tiles.items():
        for entry, value in entries.items():
            kind = classifier.entry_kind(tile, entry)
            if kind is None:
                raise ConfigError(f"tile {tile} ({classifier.tile_type(tile)}): no kind for {entry[0]} {entry[1]}")
            by_kind[kind][(tile, *entry)] = value
    by_kind["pll reference"] = pll_references(classifier, by_kind["reference branch"])
    for name, value in sysconfig.items():
        by_kind["sysconfig"][(".sysconfig", "option", name)] = value
    return by_kind


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path, help="text configuration (nextpnr --textcfg)")
    parser.add_argument("second", type=Path)
    parser.add_argument("--allow", action="append", default=[], metavar="SETTING",
                        help="a setting that may differ, reported but not failed (repeatable)")
    args = parser.parse_args(argv)

    try:
        first = read_config(args.first)
        second = read_config(args.second)
        if first[0] != second[0]:
            raise ConfigError(f"devices differ: {first[0]} and {second[0]}")
        classifier = Classifier(first[0])
        kinds_first = sort_entries(classifier, first[2], first[1])
        kinds_second = sort_entries(classifier, second[2], second[1])
    except ConfigError as error:
        print(f"FAIL: {error}")
        return 1

    failed = False
    for kind in REQUIRED:
        for path, kinds in ((args.first, kinds_first), (args.second, kinds_second)):
            if not kinds.get(kind):
                print(f"FAIL: {path} has no {kind} setting")
                failed = True

    # TABLE
    print(f"{'kind':<18}{'tiles':>7}{'entries':>9}{'differences':>13}")
    differences = []
    for kind in COMPARED:
        a, b = kinds_first.get(kind, {}), kinds_second.get(kind, {})
        keys = set(a) | set(b)
        differing = sorted(key for key in keys if a.get(key) != b.get(key))
        differences += [(kind, key, a.get(key, "-"), b.get(key, "-")) for key in differing]
        tiles = len({key[0] for key in keys})
        print(f"{kind:<18}{tiles:>7}{len(keys):>9}{len(differing):>13}")

    print("not compared (placement and routing):")
    for kind in sorted(set(kinds_first) | set(kinds_second)):
        if kind in COMPARED:
            continue
        a, b = kinds_first.get(kind, {}), kinds_second.get(kind, {})
        keys = set(a) | set(b)
        differing = sum(1 for key in keys if a.get(key) != b.get(key))
        print(f"  {kind:<16}{len({key[0] for key in keys}):>7}{len(keys):>9}{differing:>13}")
    print(f"  {'block ram init':<16}{first[3]:>7}{second[3]:>9}")

    allowed = [difference for difference in differences if difference[1][2] in args.allow]
    differences = [difference for difference in differences if difference[1][2] not in args.allow]
    for kind, (tile, what, name), value_first, value_second in allowed:
        print(f"ALLOWED {kind}: {tile} {what} {name}: {value_first} | {value_second}")
    for kind, (tile, what, name), value_first, value_second in differences[:SHOWN]:
        print(f"DIFF {kind}: {tile} {what} {name}: {value_first} | {value_second}")
    if len(differences) > SHOWN:
        print(f"... {len(differences) - SHOWN} more")

    if failed:
        print("FAIL: a configuration lacks the pin, I/O or PLL settings of this design")
        return 1
    if differences:
        print(f"FAIL: {len(differences)} differences in pins, I/O or PLL settings")
        return 1
    print("PASS: pins, I/O and PLL settings equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
