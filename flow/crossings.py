#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

CLOCK_MHZ = {
    "cam_clock[0]": 148.5, "cam_clock[1]": 148.5, "cam_clock[2]": 148.5, "cam_clock[3]": 148.5,
    "mem_clock": 150.0, "mem_clock90": 150.0, "merge_clock": 90.0, "ctrl_clock": 50.0,
    "pix_clock": 49.5, "bit_clock": 148.5, "bit_clock90": 148.5,
}

# CK ENABLE WINDOW
# The enable leaves on the falling edge of mem_clock and is taken by the
# rising edge of mem_clock90 5 ns later. The previous mem_clock90 edge lies a
# quarter period before the launch, which is the whole hold margin.
CK_LAUNCH = ("mem_clock", "negedge")
CK_CAPTURE = ("mem_clock90", "posedge")
CK_ENABLE_LIMIT = 4.5
CK_SETUP_WINDOW = 5.0
CK_HOLD_OFFSET = 1000.0 / 150.0 / 4

CLOCK_ROOT_TYPES = {"EHXPLLL", "TRELLIS_IO", "OSCG"}
PASS_THROUGH = {"DCCA": ("CLKI", "CLKO"), "DCSC": ("CLK0", "DCSOUT")}

NAME = r"((?:\\.|[^\s()\\])+)"
DELAY = r"\(([-\d.:]*)\)"
INTERCONNECT = re.compile(rf"^\(INTERCONNECT {NAME} {NAME} {DELAY}(?: {DELAY})?\)$")
IOPATH = re.compile(rf"^\(IOPATH {NAME} {NAME} {DELAY}(?: {DELAY})?\)$")
SETUPHOLD = re.compile(rf"^\(SETUPHOLD \((?:posedge|negedge) {NAME}\) \((posedge|negedge) {NAME}\) {DELAY} {DELAY}\)$")
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(rf"^\(INSTANCE ?{NAME}?\)$")
STRUCTURE = re.compile(r'^(\(|\))*$|^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)\b')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    # The last divider that is not escaped separates cell and port.
    position = max(index for index, char in enumerate(text) if char == "/" and (index == 0 or text[index - 1] != "\\"))
    return unescape(text[:position]), unescape(text[position + 1:])


def triplet(text):
    # min:typ:max in ps, returned as (fast, slow) in ns
    values = [float(value) for value in text.split(":")] if text else [0.0]
    return values[0] / 1000.0, values[-1] / 1000.0


def rise_fall(rise, fall):
    rise = triplet(rise)
    fall = triplet(fall) if fall is not None else rise
    return min(rise[0], fall[0]), max(rise[1], fall[1])


# SDF READER
def parse_sdf(path):
    cells, wires = {}, []
    record = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            found = INTERCONNECT.match(line)
            if found:
                wires.append((split_pin(found[1]), split_pin(found[2]), rise_fall(found[3], found[4])))
                continue
            found = IOPATH.match(line)
            if found:
                record["paths"].append((unescape(found[1]), unescape(found[2]), rise_fall(found[3], found[4])))
                continue
            found = SETUPHOLD.match(line)
            if found:
                # nextpnr writes the setup triplet first and the hold triplet second
                check = (unescape(found[1]), unescape(found[3]), found[2], triplet(found[4]), triplet(found[5]))
                if check not in record["checks"]:
                    record["checks"].append(check)
                continue
            found = CELLTYPE.match(line)
            if found:
                record = {"type": found[1], "paths": [], "checks": []}
                continue
            found = INSTANCE.match(line)
            if found:
                if found[1]:
                    cells[unescape(found[1])] = record
                continue
            if not STRUCTURE.match(line):
                raise ValueError(f"{path}:{number}: unparsed line {line[:80]}")
    if not wires:
        raise ValueError(f"{path}: no INTERCONNECT entries")
    return cells, wires


# NET NAMES
def bit_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)
    return names


def top_module(design):
    for name, module in design["modules"].items():
        if module.get("attributes", {}).get("top"):
            return module
    return next(iter(design["modules"].values()))


def canonical_clock(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


# CLOCK TREE
class ClockTree:
    def __init__(self, cells, driver, routed_cells, routed_names):
        self.cells = cells
        self.driver = driver
        self.routed_cells = routed_cells
        self.routed_names = routed_names
        self.memo = {}

    def root_name(self, cell, port):
        bits = self.routed_cells.get(cell, {}).get("connections", {}).get(port, [])
        names = [name for bit in bits for name in self.routed_names.get(bit, [])]
        if not names:
            return f"{cell}.{port}"
        return canonical_clock(min(names, key=lambda name: (name.startswith("$"), len(name))))

    def trace(self, cell, port):
        """Root clock name and (fast, slow) insertion delay at a clock pin."""
        key = (cell, port)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        found = self.driver.get(key)
        if found is None:
            return None
        (source_cell, source_port), wire = found
        kind = self.cells.get(source_cell, {}).get("type", "")
        result = None
        if kind in CLOCK_ROOT_TYPES or any(path[0] in self.clock_ports(source_cell)
                                           for path in self.cells.get(source_cell, {}).get("paths", [])
                                           if path[1] == source_port):
            result = (self.root_name(source_cell, source_port), wire)
        else:
            inputs = [(path[0], path[2]) for path in self.cells.get(source_cell, {}).get("paths", [])
                      if path[1] == source_port]
            if not inputs and kind in PASS_THROUGH and source_port == PASS_THROUGH[kind][1]:
                inputs = [(PASS_THROUGH[kind][0], (0.0, 0.0))]
            roots = []
            for input_port, arc in inputs:
                upstream = self.trace(source_cell, input_port)
                if upstream is not None and upstream[0] in CLOCK_MHZ:
                    roots.append((upstream[0], (upstream[1][0] + arc[0] + wire[0], upstream[1][1] + arc[1] + wire[1])))
            if len({root[0] for root in roots}) == 1:
                result = roots[0]
            elif not inputs:
                result = (self.root_name(source_cell, source_port), wire)
        self.memo[key] = result
        return result

    def clock_ports(self, cell):
        return {check[1] for check in self.cells.get(cell, {}).get("checks", [])}


# TIMING GRAPH
def build_graph(cells, wires):
    fanout = defaultdict(list)
    driver = {}
    for source, sink, wire in wires:
        fanout[source].append((sink, wire))
        driver[sink] = (source, wire)
    arcs = defaultdict(list)
    launches = []
    edges = {}
    for name, cell in cells.items():
        clock_ports = {check[1] for check in cell["checks"]}
        for data_port, clock_port, edge, _, _ in cell["checks"]:
            edges[(name, clock_port)] = edge
        for source_port, sink_port, delay in cell["paths"]:
            if source_port in clock_ports:
                launches.append((name, source_port, sink_port, delay))
            else:
                arcs[(name, source_port)].append(((name, sink_port), delay))
    return fanout, driver, arcs, launches, edges


def propagate(fanout, arcs, starts):
    """Earliest and latest arrival per launch domain at every reachable pin.

    Each value holds [fast early, fast late, slow early, slow late] with the
    launch clock insertion, and [data early, data late] without it.
    """
    arrival = defaultdict(dict)

    def merge(pin, domain, values):
        held = arrival[pin].get(domain)
        if held is None:
            arrival[pin][domain] = list(values)
            return True
        changed = False
        for index, value in enumerate(values):
            better = value < held[index] if index % 2 == 0 else value > held[index]
            if better:
                held[index] = value
                changed = True
        return changed

    def successors(pin):
        return [sink for sink, _ in fanout.get(pin, ())] + [sink for sink, _ in arcs.get(pin, ())]

    # Topological order of the pins reached from a launch
    reached, stack = set(), [pin for pin, _, _ in starts]
    while stack:
        pin = stack.pop()
        if pin in reached:
            continue
        reached.add(pin)
        stack.extend(successors(pin))
    indegree = dict.fromkeys(reached, 0)
    for pin in reached:
        for sink in successors(pin):
            indegree[sink] += 1
    for pin, domain, values in starts:
        merge(pin, domain, values)
    queue = deque(pin for pin, count in indegree.items() if count == 0)
    ordered = 0
    while queue:
        pin = queue.popleft()
        ordered += 1
        for step in (fanout.get(pin, ()), arcs.get(pin, ())):
            for sink, (early, late) in step:
                for domain, values in arrival.get(pin, {}).items():
                    merge(sink, domain, [values[0] + early, values[1] + early, values[2] + late, values[3] + late,
                                         values[4] + early, values[5] + late])
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    queue.append(sink)
    loops = len(reached) - ordered
    return arrival, loops


# SYNCHRONIZER NAMES
def netlist_names(synth):
    """Source file and register names of every synthesized cell."""
    module = top_module(synth)
    names = bit_names(module)
    files, cell_q = {}, {}
    for name, cell in module["cells"].items():
        source = cell.get("attributes", {}).get("src", "")
        files[name] = Path(source.split("|")[0].split(":")[0]).name if source else ""
        for port in ("Q", "DOA0", "DOB0"):
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                cell_q[name] = names.get(bits[0], [])
                break
    return files, cell_q


def classify(destination, sources, files, cell_q, fanout, group_of):
    """Kind of synchronizer a destination register belongs to, and the bus it is part of.

    The kind comes from the source files of the flops, because synthesis keeps
    those for every flop but drops the register names of many of them.
    """
    instance = None
    for name in cell_q.get(destination, []):
        found = re.match(r"^(.*)\.(stage|destination_data|chain)$", name)
        if found:
            instance = found[1]
            break
    if files.get(destination) == "handshake_sync.sv":
        instance = group_of(destination) or instance
    instance = instance or destination

    destination_file = files.get(destination, "")
    source_files = {files.get(source, "") for source in sources}
    if destination_file == "reset_sync.sv":
        return "reset_sync", instance
    if destination_file == "sync_bits.sv":
        second_stage = any(files.get(sink[0]) == "sync_bits.sv" and sink[1] in ("DI", "M")
                           for sink, _ in fanout.get((destination, "Q"), ()))
        if not second_stage:
            return "single-flop sync_bits", instance
        if "async_fifo.sv" in source_files and "pointer_sync" in instance:
            return "gray pointer", instance
        if "handshake_sync.sv" in source_files:
            return "handshake control", instance
        return "two-flop sync_bits", instance
    if destination_file == "handshake_sync.sv" and source_files == {"handshake_sync.sv"}:
        return "handshake data", instance
    return None, instance


def source_registers(pin, domain, driver, arcs_back, arrival, launch_of, limit=64):
    """Registers of one launch domain in the combinational cone of a pin."""
    sources, seen, stack = set(), set(), [pin]
    while stack and len(sources) < limit:
        current = stack.pop()
        if current in seen or domain not in arrival.get(current, {}):
            continue
        seen.add(current)
        if current in launch_of:
            sources.add(current[0])
            continue
        if current in driver:
            stack.append(driver[current][0])
        stack.extend(arcs_back.get(current, ()))
    return sorted(sources)


# RESETS FROM ANOTHER DOMAIN
# A flop whose set or clear can be asserted through the set or clear of a flop
# in another clock domain changes at any phase of its own clock. Only flops
# asserted by that same reset, and synchronizers, may take its output.
SYNCHRONIZER_FILES = {"sync_bits.sv", "reset_sync.sv"}


def lut_polarity(params, input_port):
    """Directions in which a change at one LUT4 input can move its output (+1 same, -1 inverted)."""
    text = str(params.get("INITVAL", ""))
    if len(text) == 16 and set(text) <= {"0", "1"}:
        init = int(text, 2)
    else:
        try:
            init = int(text, 0)
        except ValueError:
            return {1, -1}
    bit = "ABCD".index(input_port)
    found = set()
    for index in range(16):
        if index >> bit & 1:
            continue
        low, high = init >> index & 1, init >> (index | 1 << bit) & 1
        if low != high:
            found.add(1 if high else -1)
    return found


def async_flop(params):
    return params.get("SRMODE") == "ASYNC"


def assertion_sources(pin, direction, driver, arcs_back, routed_cells, memo):
    """Flops whose asynchronous set or clear can move a pin in the given direction (+1 rising)."""
    key = (pin, direction)
    if key in memo:
        return memo[key]
    found, seen, stack = set(), set(), [key]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        (cell, port), want = current
        if (cell, port) in driver:
            stack.append((driver[(cell, port)][0], want))
            continue
        routed = routed_cells.get(cell, {})
        params = routed.get("parameters", {})
        if routed.get("type") == "TRELLIS_FF":
            if async_flop(params) and want == (1 if params.get("REGSET") == "SET" else -1):
                found.add(cell)
                stack.append(((cell, "LSR"), 1 if params.get("LSRMUX", "LSR") == "LSR" else -1))
            continue
        for source in arcs_back.get((cell, port), ()):
            if routed.get("type") == "TRELLIS_COMB" and params.get("MODE", "LOGIC") == "LOGIC" and source[1] in "ABCD":
                polarities = lut_polarity(params, source[1])
            else:
                polarities = {1, -1}
            for polarity in polarities:
                stack.append((source, want * polarity))
    memo[key] = frozenset(found)
    return memo[key]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", type=Path, required=True)
    parser.add_argument("--routed", type=Path, required=True)
    parser.add_argument("--synth", type=Path, required=True)
    parser.add_argument("--json-out", type=Path)
    parser.add_argument("--clock", action="append", metavar="NAME=MHZ",
                        help="replace the clock plan, for small test designs")
    args = parser.parse_args(argv)

    if args.clock:
        CLOCK_MHZ.clear()
        for item in args.clock:
            name, frequency = item.split("=")
            CLOCK_MHZ[name] = float(frequency)
    ck_enable_expected = CK_LAUNCH[0] in CLOCK_MHZ and CK_CAPTURE[0] in CLOCK_MHZ

    for path in (args.sdf, args.routed, args.synth):
        if not path.exists():
            print(f"FAIL: {path} not found")
            return 1
    try:
        cells, wires = parse_sdf(args.sdf)
        routed = top_module(json.loads(args.routed.read_text()))
        synth = json.loads(args.synth.read_text())
    except (ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"FAIL: cannot read the routed design: {error}")
        return 1

    errors = []
    fanout, driver, arcs, launches, edges = build_graph(cells, wires)
    clocks = ClockTree(cells, driver, routed["cells"], bit_names(routed))

    # LAUNCH POINTS
    starts, launch_of = [], {}
    for cell, clock_port, out_port, (early, late) in launches:
        root = clocks.trace(cell, clock_port)
        if root is None or root[0] not in CLOCK_MHZ:
            errors.append(f"{cell}.{clock_port}: clock {root[0] if root else 'without driver'} not in the plan")
            continue
        name, (insertion_fast, insertion_slow) = root
        domain = (name, edges.get((cell, clock_port), "posedge"))
        launch_of[(cell, out_port)] = domain
        starts.append(((cell, out_port), domain,
                       [insertion_fast + early, insertion_fast + early, insertion_slow + late, insertion_slow + late,
                        early, late]))

    arrival, loops = propagate(fanout, arcs, starts)
    if loops:
        errors.append(f"{loops} pins on combinational loops were not timed")

    arcs_back = defaultdict(list)
    for pin, targets in arcs.items():
        for sink, _ in targets:
            arcs_back[sink].append(pin)
    files, cell_q = netlist_names(synth)
    routed_names = bit_names(routed)

    def group_of(cell):
        # Flops of one handshake bus share their enable net, which names the
        # handshake even where synthesis dropped the register names.
        bits = routed["cells"].get(cell, {}).get("connections", {}).get("CE", [])
        found = [name for bit in bits for name in routed_names.get(bit, []) if not name.startswith("$")]
        if not found:
            return None
        enable = min(found, key=len)
        return f"{enable.rsplit('.', 1)[0]} (enable {enable.rsplit('.', 1)[-1]})"

    # ENDPOINTS
    hold = {}
    crossings = []
    ck_enable = []
    checked = 0
    for cell_name, cell in sorted(cells.items()):
        for data_port, clock_port, edge, setup, hold_time in cell["checks"]:
            pin = (cell_name, data_port)
            if pin not in arrival:
                continue
            root = clocks.trace(cell_name, clock_port)
            if root is None or root[0] not in CLOCK_MHZ:
                errors.append(f"{cell_name}.{clock_port}: capture clock not in the plan")
                continue
            capture = (root[0], edge)
            insertion = root[1]
            checked += 1
            for launch, values in arrival[pin].items():
                period = 1000.0 / CLOCK_MHZ[capture[0]]
                hold_slack = None
                if launch[0] == capture[0]:
                    offset = 0.0 if launch[1] == capture[1] else period / 2
                    hold_slack = min(values[0] + offset - insertion[0] - hold_time[0],
                                     values[2] + offset - insertion[1] - hold_time[1])
                    group = (capture[0], cells[cell_name]["type"])
                elif launch == CK_LAUNCH and capture == CK_CAPTURE:
                    hold_slack = min(values[0] + CK_HOLD_OFFSET - insertion[0] - hold_time[0],
                                     values[2] + CK_HOLD_OFFSET - insertion[1] - hold_time[1])
                    setup_slack = min(CK_SETUP_WINDOW + insertion[0] - setup[0] - values[1],
                                      CK_SETUP_WINDOW + insertion[1] - setup[1] - values[3])
                    sources = source_registers(pin, launch, driver, arcs_back, arrival, launch_of)
                    ck_enable.append((cell_name, data_port, sources, values[5] + setup[1], setup_slack, hold_slack))
                    group = ("mem_clock -> mem_clock90", "CK enable")
                else:
                    sources = source_registers(pin, launch, driver, arcs_back, arrival, launch_of)
                    kind, instance = classify(cell_name, sources, files, cell_q, fanout, group_of)
                    crossings.append({
                        "kind": kind, "instance": instance, "launch": launch, "capture": capture,
                        "destination": f"{cell_name}.{data_port}", "sources": sources,
                        "effective": (values[0] - insertion[0], values[1] - insertion[0],
                                      values[2] - insertion[1], values[3] - insertion[1]),
                        "data": (values[4], values[5])})
                    continue
                slack, endpoint, number = hold.get(group, (hold_slack, f"{cell_name}.{data_port}", 0))
                if hold_slack < slack:
                    slack, endpoint = hold_slack, f"{cell_name}.{data_port}"
                hold[group] = (slack, endpoint, number + 1)

    # CROSSING GROUPS
    groups = defaultdict(list)
    for crossing in crossings:
        key = (crossing["kind"], crossing["instance"] or crossing["destination"],
               crossing["launch"], crossing["capture"])
        groups[key].append(crossing)

    rows = []
    for (kind, instance, launch, capture), members in sorted(groups.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        bound = None
        skew = max(max(member["effective"][1] for member in members) - min(member["effective"][0] for member in members),
                   max(member["effective"][3] for member in members) - min(member["effective"][2] for member in members))
        delay = max(member["data"][1] for member in members)
        if kind in ("gray pointer", "handshake data"):
            bound = 1000.0 / max(CLOCK_MHZ[launch[0]], CLOCK_MHZ[capture[0]])
            verdict = "PASS" if skew <= bound else "FAIL"
        elif kind in ("two-flop sync_bits", "handshake control", "reset_sync"):
            verdict = "PASS"
        else:
            kind = kind or "unsynchronized"
            verdict = "FAIL"

        # Logic that joins two launching registers can glitch into the synchronizer
        joined = [member for member in members if len(member["sources"]) != 1]
        if kind in ("gray pointer", "two-flop sync_bits", "handshake control") and joined:
            verdict = "FAIL"
            errors.append(f"{kind} {launch[0]} -> {capture[0]} at {instance}: {joined[0]['destination']} "
                          f"is fed by {len(joined[0]['sources'])} registers")
        elif verdict == "FAIL":
            sources = sorted({source for member in members for source in member["sources"]})
            errors.append(f"{kind} {launch[0]} -> {capture[0]} at {instance}"
                          + (f" (skew {skew:.2f} ns above {bound:.2f} ns)" if bound else f" from {', '.join(sources[:3])}"))
        rows.append((kind, launch, capture, instance, len(members), delay, skew, bound, verdict))

    # RESETS FROM ANOTHER DOMAIN
    routed_cells = routed["cells"]
    memo, domains = {}, {}

    def domain(cell):
        if cell not in domains:
            root = clocks.trace(cell, "CLK")
            domains[cell] = root[0] if root else None
        return domains[cell]

    def reset_sources(cell):
        params = routed_cells[cell].get("parameters", {})
        if not async_flop(params) or (cell, "LSR") not in driver:
            return frozenset()
        return assertion_sources((cell, "LSR"), 1 if params.get("LSRMUX", "LSR") == "LSR" else -1,
                                 driver, arcs_back, routed_cells, memo)

    flops = [cell for cell, routed_cell in routed_cells.items() if routed_cell.get("type") == "TRELLIS_FF"]
    if flops and not any("REGSET" in routed_cells[cell].get("parameters", {}) for cell in flops):
        errors.append("the routed netlist gives no set or clear mode for its flops")

    foreign = {}
    for cell, routed_cell in routed_cells.items():
        if routed_cell.get("type") != "TRELLIS_FF" or cell not in cells:
            continue
        others = frozenset(source for source in reset_sources(cell) if domain(source) != domain(cell))
        if others:
            foreign[cell] = others

    checked_pins = {(cell, check[0]) for cell, record in cells.items() for check in record["checks"]}
    reset_groups = defaultdict(lambda: {"flops": set(), "outside": [], "inside": 0, "synchronizers": 0, "unjudged": 0})
    for cell, others in foreign.items():
        lsr_driver = driver[(cell, "LSR")][0][0]
        group = reset_groups[(lsr_driver, domain(cell), others)]
        group["flops"].add(cell)
        reached, stack = set(), [(cell, "Q")]
        while stack:
            pin = stack.pop()
            if pin in reached:
                continue
            reached.add(pin)
            for sink, _ in fanout.get(pin, ()):
                stack.append(sink)
            for sink, _ in arcs.get(pin, ()):
                stack.append(sink)
            if pin not in checked_pins:
                continue
            load, port = pin
            load_type = routed_cells.get(load, {}).get("type")
            load_params = routed_cells.get(load, {}).get("parameters", {})
            if load_type == "TRELLIS_FF" and port == "LSR" and async_flop(load_params):
                continue
            if files.get(load) in SYNCHRONIZER_FILES:
                group["synchronizers"] += 1
            elif load_type == "TRELLIS_FF" and not async_flop(load_params):
                group["unjudged"] += 1
            elif load_type == "TRELLIS_FF" and others <= reset_sources(load):
                group["inside"] += 1
            else:
                group["outside"].append((cell, f"{load}.{port}"))

    # REPORT
    counts = defaultdict(lambda: [0, 0])
    for kind, _, _, _, bits, _, _, _, _ in rows:
        counts[kind][0] += 1
        counts[kind][1] += bits
    print(f"Clock crossings of {args.routed}")
    print(f"{'Kind':<22} {'Groups':>6} {'Bits':>6}")
    for kind, (number, bits) in sorted(counts.items()):
        print(f"{kind:<22} {number:>6} {bits:>6}")
    print(f"{'CK enable':<22} {len(ck_enable):>6} {len(ck_enable):>6}")

    print(f"\n{'Kind':<20} {'From':<17} {'To':<17} {'Bits':>4} {'Delay':>6} {'Skew':>6} {'Bound':>6} {'Result':<6} Synchronizer")
    for kind, launch, capture, instance, bits, delay, skew, bound, verdict in rows:
        source = launch[0] + (" fall" if launch[1] == "negedge" else "")
        bound_text = f"{bound:6.2f}" if bound else f"{'-':>6}"
        print(f"{kind:<20} {source:<17} {capture[0]:<17} {bits:>4} {delay:6.2f} {skew:6.2f} {bound_text} {verdict:<6} {instance}")

    print(f"\nCK enable (mem_clock fall -> mem_clock90), data path limit {CK_ENABLE_LIMIT:.2f} ns")
    print(f"{'Register':<52} {'Data+setup':>10} {'Setup slack':>11} {'Hold slack':>10}")
    if ck_enable_expected and not ck_enable:
        errors.append("no CK enable crossing found")
    for cell_name, port, sources, data, setup_slack, hold_slack in ck_enable:
        verdict = data <= CK_ENABLE_LIMIT and setup_slack >= 0 and hold_slack >= 0
        print(f"{cell_name + '.' + port:<52} {data:>10.2f} {setup_slack:>11.2f} {hold_slack:>10.2f} {'PASS' if verdict else 'FAIL'}")
        if not sources or any(files.get(source) != "hyperram_phy.sv" for source in sources):
            errors.append(f"CK enable at {cell_name}.{port} comes from {', '.join(sources)}")
        if not verdict:
            errors.append(f"CK enable at {cell_name}.{port}: data {data:.2f} ns, setup slack {setup_slack:.2f} ns, "
                          f"hold slack {hold_slack:.2f} ns")

    print("\nFlops set or cleared through the reset of another clock domain")
    print(f"{'Clock':<14} {'From':<14} {'Flops':>5} {'Inside':>6} {'Sync':>5} {'Other':>5} {'Outside':>7} "
          f"{'Result':<6} Reset")
    for (lsr_driver, clock, others), group in sorted(reset_groups.items(), key=lambda item: (str(item[0][1]), item[0][0])):
        origins = ", ".join(sorted({str(domain(source)) for source in others}))
        verdict = "FAIL" if group["outside"] else "PASS"
        print(f"{str(clock):<14} {origins:<14} {len(group['flops']):>5} {group['inside']:>6} "
              f"{group['synchronizers']:>5} {group['unjudged']:>5} {len(group['outside']):>7} {verdict:<6} {lsr_driver}")
        if group["outside"]:
            source, load = sorted(group["outside"])[0]
            errors.append(f"reset from {origins} at {lsr_driver}: {source} ({clock}) feeds {load} outside that reset"
                          + (f" and {len(group['outside']) - 1} more loads" if len(group["outside"]) > 1 else ""))
    print(f"{len(foreign)} flops in {len(reset_groups)} resets; Other counts loads without a set or clear, "
          f"which are not judged")
    print(f"\nHold from routed delays, fast and slow corners, clock insertion included ({checked} endpoints)")
    print(f"{'Clock':<26} {'Endpoint type':<14} {'Paths':>7} {'Worst ns':>9}  Worst endpoint")
    for (clock, kind), (slack, endpoint, number) in sorted(hold.items()):
        print(f"{clock:<26} {kind:<14} {number:>7} {slack:>9.3f}  {endpoint}")
        if slack < 0:
            errors.append(f"hold {clock} at {endpoint}: slack {slack:.3f} ns")

    if args.json_out:
        args.json_out.write_text(json.dumps({
            "groups": [dict(zip(("kind", "launch", "capture", "instance", "bits", "delay", "skew", "bound", "result"), row))
                       for row in rows],
            "crossings": [{key: crossing[key] for key in ("kind", "instance", "launch", "capture", "destination", "sources")}
                          for crossing in crossings],
            "ck_enable": ck_enable, "hold": {f"{clock} {kind}": value for (clock, kind), value in hold.items()},
            "resets": [{"reset": lsr_driver, "clock": clock, "from": sorted({str(domain(source)) for source in others}),
                        "flops": len(group["flops"]), "inside": group["inside"],
                        "synchronizers": group["synchronizers"], "unjudged": group["unjudged"],
                        "outside": sorted(group["outside"])}
                       for (lsr_driver, clock, others), group in reset_groups.items()],
            "errors": errors}, indent=1))

    for error in errors:
        print(f"FAIL: {error}")
    if not errors:
        print("PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
