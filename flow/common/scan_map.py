#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_map.py   Scan-cell map for failure diagnosis, and its check
# ------------------------------------------------------------------

import argparse
import re
import sys
import threading
from collections import defaultdict

# ================================================================
# Cell classes
# ================================================================

FLOP_PATTERN     = re.compile(r"^(DFF|SDF)")
LATCH_PATTERN    = re.compile(r"^(DLL|DHL|DLH)")
GATE_PATTERN     = re.compile(r"^ICG")
INVERTER_PATTERN = re.compile(r"^INV")
BUFFER_PATTERN   = re.compile(r"^(BUF|HB)")
TIE_PATTERN      = re.compile(r"^TIE")
SCAN_PATTERN     = re.compile(r"^SDF")
REGISTER_SUFFIX  = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")

PORT  = "port"
CELL  = "cell"
BLOCK = "block"


def is_sequential(master):
    return bool(FLOP_PATTERN.match(master) or LATCH_PATTERN.match(master))


# ================================================================
# LEF
# ================================================================

class Library:
    def __init__(self):
        self.directions = {}
        self.sizes = {}
        self.blocks = set()

    def read(self, path):
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    self.directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(pin)


# ================================================================
# Verilog netlist
# ================================================================

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\]:;,.#=]")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.driver = {}
        self.loads = defaultdict(list)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as file:
        tokens = TOKEN.findall(file.read())
    modules = {}
    index = 0
    count = len(tokens)

    def statement():
        nonlocal index
        start = index
        while tokens[index] != ";":
            index += 1
        index += 1
        return tokens[start:index - 1]

    module = None
    while index < count:
        token = tokens[index]
        if token == "module":
            module = Module(unescape(tokens[index + 1]))
            modules[module.name] = module
            statement()
        elif token == "endmodule":
            module = None
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            words = statement()
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in [unescape(word) for word in names if word != ","]:
                if width is not None:
                    module.widths[name] = width
                if token == "input":
                    module.inputs.add(name)
                elif token == "output":
                    module.outputs.add(name)
        elif token == "assign":
            words = statement()
            split = words.index("=")
            module.assigns.append((words[1:split], words[split + 1:]))
        elif module is not None:
            words = statement()
            parse_instance(module, words)
        else:
            index += 1
    return modules


def parse_instance(module, words):
    master = unescape(words[0])
    position = 1
    if words[position] == "#":
        raise ValueError(f"parameterized instance in {module.name}")
    name = unescape(words[position])
    instance = Instance(name, master)
    position += 2
    while position < len(words) and words[position] == ".":
        pin = unescape(words[position + 1])
        depth = 0
        start = position + 3
        end = start
        while True:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        instance.pins[pin] = words[start:end]
        position = end + 1
        if position < len(words) and words[position] == ",":
            position += 1
    module.instances[name] = instance


def expression_bits(module, words):
    """Bits of a connection, most significant first; None for a constant."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        for word in words[1:-1]:
            if word == "," and part.count("[") == part.count("]"):
                bits.extend(expression_bits(module, part))
                part = []
            else:
                part.append(word)
        bits.extend(expression_bits(module, part))
        return bits
    if "'" in words[0]:
        size = int(words[0].split("'")[0])
        return [None] * size
    name = unescape(words[0])
    if len(words) == 1:
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if len(words) == 4:
        return [f"{name}[{words[2]}]"]
    high, low = int(words[2]), int(words[4])
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# ================================================================
# Connectivity
# ================================================================

class Level:
    """One netlist with its drivers and loads by bit."""

    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.pin_net = {}
        self.cones = {}
        self.aliases = {}
        for left, right in module.assigns:
            for alias, net in zip(expression_bits(module, left), expression_bits(module, right)):
                if alias is not None and net is not None:
                    self.aliases[alias] = net
        for name in module.inputs:
            for bit in self.port_bits(name):
                module.driver[bit] = (PORT, bit, None)
        for instance in module.instances.values():
            pins = {}
            for pin, words in instance.pins.items():
                bits = [self.canonical(bit) for bit in expression_bits(module, words)]
                width = self.pin_width(instance.master, pin)
                if width is None:
                    pins[pin] = bits[0] if bits else None
                    continue
                if len(bits) != width:
                    raise ValueError(f"{instance.name}.{pin}: {len(bits)} bits for {width}")
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = bit
            self.pin_net[instance.name] = pins
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.direction(instance.master, pin)
                if direction == "OUTPUT":
                    kind = BLOCK if instance.master in blocks else CELL
                    module.driver[net] = (kind, instance.name, pin)
                elif direction == "INPUT":
                    module.loads[net].append((instance.name, pin))
                elif direction is None:
                    raise ValueError(f"no direction for {instance.master}.{pin}")
        for name in module.outputs:
            for bit in self.port_bits(name):
                module.loads[self.canonical(bit)].append((PORT, bit))

    # An assign makes its left side another name of the net on its right.
    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def driver(self, net):
        return self.module.driver.get(self.canonical(net))

    def loads(self, net):
        return self.module.loads.get(self.canonical(net), [])

    def port_bits(self, name):
        if name in self.module.widths:
            high, low = self.module.widths[name]
            return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [name]

    def pin_width(self, master, pin):
        if master in self.blocks:
            block = self.blocks[master].module
            if pin in block.widths:
                high, low = block.widths[pin]
                return abs(high - low) + 1
            return None
        pins = self.library.directions.get(master, {})
        if pin in pins:
            return None
        width = sum(1 for name in pins if name.startswith(pin + "["))
        return width or None

    def direction(self, master, pin):
        if master in self.blocks:
            block = self.blocks[master].module
            base = pin.split("[")[0]
            if base in block.inputs:
                return "INPUT"
            if base in block.outputs:
                return "OUTPUT"
            return None
        return self.library.direction(master, pin)

    def master(self, name):
        return self.module.instances[name].master

    def net(self, instance, pin):
        return self.pin_net[instance].get(pin)

    def input_pins(self, instance):
        master = self.master(instance)
        return [pin for pin in self.pin_net[instance] if self.direction(master, pin) == "INPUT"]

    # ---- fan-in cone --------------------------------------------------

    # A cone is a set of sources: (cell, name) for a sequential cell or
    # macro, (port, bit) for an input of this netlist, (block, name, pin)
    # for an output of a hardened block placed in it.
    def cone(self, net):
        if net is None:
            return frozenset()
        net = self.canonical(net)
        if net in self.cones:
            return self.cones[net]
        self.cones[net] = frozenset()
        driver = self.driver(net)
        if driver is None:
            result = frozenset()
        elif driver[0] == PORT:
            result = frozenset([(PORT, driver[1])])
        elif driver[0] == BLOCK:
            result = frozenset([driver])
        else:
            master = self.master(driver[1])
            if TIE_PATTERN.match(master):
                result = frozenset()
            elif is_sequential(master) or GATE_PATTERN.match(master) or master in self.library.blocks:
                result = frozenset([(CELL, driver[1])])
            else:
                sources = set()
                for pin in self.input_pins(driver[1]):
                    sources |= self.cone(self.net(driver[1], pin))
                result = frozenset(sources)
        self.cones[net] = result
        return result


class Design:
    """The top with its hardened lanes, seen flat."""

    def __init__(self, top, lane, lane_name, lane_pattern):
        self.top = top
        self.lane = lane
        self.lane_name = lane_name
        self.lane_pattern = lane_pattern
        self.flat_cones = {}

    def lanes(self):
        return sorted(name for name, instance in self.top.module.instances.items()
                      if instance.master == self.lane_name)

    # Sources are flat names: cells as "u_lane1/name", ports as "port:name".
    def flat_cone(self, lane, net):
        key = (lane, net)
        if key in self.flat_cones:
            return self.flat_cones[key]
        self.flat_cones[key] = frozenset()
        level = self.lane if lane else self.top
        sources = set()
        for source in level.cone(net):
            if source[0] == CELL:
                sources.add(f"{lane}/{source[1]}" if lane else source[1])
            elif source[0] == PORT and lane:
                sources |= self.flat_cone("", self.top.net(lane, source[1]))
            elif source[0] == PORT:
                sources.add(f"port:{source[1]}")
            else:
                sources |= self.flat_cone(source[1], source[2])
        result = frozenset(sources)
        self.flat_cones[key] = result
        return result


# ================================================================
# Chain trace
# ================================================================

def trace_chain(design, chain, scan_in, scan_out):
    """Walks one chain from its scan_out port back to scan_in."""
    cells = []
    latches = []
    level = design.top
    lane = ""
    net = scan_out.format(chain)
    parity = 0
    while True:
        driver = level.driver(net)
        if driver is None:
            raise ValueError(f"chain {chain}: net {net} in {lane or 'top'} has no driver")
        kind, name, pin = driver
        if kind == PORT:
            if not lane:
                if name != scan_in.format(chain):
                    raise ValueError(f"chain {chain} starts at port {name}")
                return cells, latches
            net = design.top.net(lane, name)
            level = design.top
            lane = ""
            continue
        if kind == BLOCK:
            level = design.lane
            lane = name
            net = pin
            continue
        master = level.master(name)
        full_name = f"{lane}/{name}" if lane else name
        if INVERTER_PATTERN.match(master):
            parity ^= 1
            net = level.net(name, "A")
        elif BUFFER_PATTERN.match(master):
            net = level.net(name, "A")
        elif LATCH_PATTERN.match(master):
            latches.append((full_name, len(cells)))
            net = level.net(name, "D")
        elif SCAN_PATTERN.match(master):
            if pin == "QN":
                parity ^= 1
            cells.append((full_name, lane, name, master, parity))
            net = level.net(name, "SI")
        else:
            raise ValueError(f"chain {chain}: {master} {full_name} on the shift path")


def clock_root(level, instance):
    net = level.net(instance, "CLK")
    for _ in range(200):
        driver = level.driver(net)
        if driver is None:
            return "none"
        if driver[0] == PORT:
            return driver[1]
        master = level.master(driver[1])
        if TIE_PATTERN.match(master):
            return "tie"
        pins = level.input_pins(driver[1])
        if GATE_PATTERN.match(master):
            net = level.net(driver[1], "CLK")
        elif len(pins) == 1:
            net = level.net(driver[1], pins[0])
        else:
            return "logic"
    return "loop"


# ================================================================
# Layout
# ================================================================

def read_placement(path):
    """Lower-left corners and orientations from a DEF, in um."""
    places = {}
    units = 1000.0
    inside = False
    text = ""
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                text += line
                if ";" not in line:
                    continue
                words = text.split()
                text = ""
                if "(" not in words:
                    continue
                at = words.index("(")
                name = re.sub(r"\\(.)", r"\1", words[1])
                places[name] = (float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4])
    return places


def cell_center(library, master, place):
    width, height = library.sizes.get(master, (0.0, 0.0))
    x, y, orient = place
    return x + width / 2, y + height / 2


def to_top(point, lane_place, lane_size):
    x, y = point
    origin_x, origin_y, orient = lane_place
    width, height = lane_size
    if orient in ("FS", "S"):
        y = height - y
    if orient in ("FN", "S"):
        x = width - x
    if orient not in ("N", "FS", "FN", "S"):
        raise ValueError(f"lane orientation {orient} is not handled")
    return origin_x + x, origin_y + y


# ================================================================
# Writing the map
# ================================================================

def register_bit(name):
    base = REGISTER_SUFFIX.sub("", name)
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    if match:
        return match.group(1), match.group(2)
    return base, "-"


def load_design(arguments):
    library = Library()
    for path in arguments.lef:
        library.read(path)
    modules = read_netlist(arguments.lane_netlist)
    lane = Level(modules[arguments.lane_name], library, {})
    modules = read_netlist(arguments.top_netlist)
    top = Level(modules[arguments.top_name], library, {arguments.lane_name: lane})
    return library, Design(top, lane, arguments.lane_name, arguments.lane_pattern)


def format_cone(sources, limit):
    names = sorted(sources)
    text = ",".join(names[:limit])
    if len(names) > limit:
        text += f",+{len(names) - limit} more"
    return text or "-"


def write_map(arguments):
    library, design = load_design(arguments)
    top_places = read_placement(arguments.top_def)
    lane_places = read_placement(arguments.lane_def)
    lane_size = library.sizes[arguments.lane_name]

    chains = []
    for chain in range(arguments.chains):
        chains.append(trace_chain(design, chain, arguments.scan_in, arguments.scan_out))

    # ---- chain rows ---------------------------------------------------
    rows = []
    chained = set()
    latch_rows = []
    for chain, (cells, latches) in enumerate(chains):
        for position, (full_name, lane, name, master, parity) in enumerate(cells):
            level = design.lane if lane else design.top
            if lane:
                point = to_top(cell_center(library, master, lane_places[name]), top_places[lane], lane_size)
                register, bit = register_bit(name)
                register = f"{lane}.{register}"
            else:
                point = cell_center(library, master, top_places[name])
                register, bit = register_bit(name)
            cone = design.flat_cone(lane, level.net(name, "D"))
            rows.append([chain, position, parity, full_name, register, bit, lane or arguments.top_name,
                         f"{point[0]:.3f}", f"{point[1]:.3f}", len(cone), format_cone(cone, arguments.cone_limit)])
            chained.add(full_name)
        for full_name, below in latches:
            latch_rows.append((full_name, chain, below))

    # ---- cells outside the chains ---------------------------------
    latch_reason = {}
    for full_name, chain, below in latch_rows:
        if below == 0:
            latch_reason[full_name] = f"lockup latch of chain {chain}, between position 0 and scan_out"
        else:
            latch_reason[full_name] = f"lockup latch of chain {chain}, between positions {below - 1} and {below}"
    others = []
    for lane in [""] + design.lanes():
        level = design.lane if lane else design.top
        places = lane_places if lane else top_places
        for name, instance in sorted(level.module.instances.items()):
            full_name = f"{lane}/{name}" if lane else name
            if not is_sequential(instance.master) or full_name in chained:
                continue
            if full_name in latch_reason:
                reason = latch_reason[full_name]
            else:
                root = clock_root(level, name)
                asynchronous = "ASR" in instance.master
                if root == "tie":
                    reason = "spare flop, clock tied low, in no chain until a fix stitches it"
                elif root == "tck":
                    reason = "TAP flop on tck"
                elif asynchronous:
                    reason = f"asynchronous reset on {root}, reset synchronizer"
                else:
                    reason = f"not stitched, clock {root}"
            point = cell_center(library, instance.master, places[name])
            if lane:
                point = to_top(point, top_places[lane], lane_size)
            others.append([full_name, instance.master, lane or arguments.top_name,
                           f"{point[0]:.3f}", f"{point[1]:.3f}", reason])

    # ---- files -------------------------------------------------------
    lengths = " ".join(str(len(cells)) for cells, _ in chains)
    with open(arguments.map, "w") as file:
        file.write(f"# scan map of {arguments.top_name}\n")
        file.write(f"# netlists {arguments.top_netlist} {arguments.lane_netlist}\n")
        file.write(f"# layouts {arguments.top_def} {arguments.lane_def}\n")
        file.write(f"# chain lengths {lengths}\n")
        file.write(f"# fan-in lists at most {arguments.cone_limit} sources, sorted by name; "
                   "'+N more' counts the rest and fanin_count gives the total\n")
        file.write("\t".join(["chain", "position", "parity", "instance", "register", "bit", "partition",
                              "x_um", "y_um", "fanin_count", "fanin"]) + "\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")
    with open(arguments.unscanned, "w") as file:
        file.write(f"# sequential cells of {arguments.top_name} without a scan position\n")
        file.write("\t".join(["instance", "cell", "partition", "x_um", "y_um", "reason"]) + "\n")
        for row in others:
            file.write("\t".join(row) + "\n")
    print(f"scan map: {len(rows)} cells in {len(chains)} chains, lengths {lengths}")
    print(f"scan map: {len(others)} sequential cells without a position, "
          f"{sum(1 for row in others if row[5].startswith('not stitched'))} of them not stitched")
    return 0


# ================================================================
# Check
# ================================================================

def read_map(path):
    rows = []
    with open(path) as file:
        header = None
        for line in file:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    return rows


def read_segments(path):
    """Scan cells of each stitched segment, from scan_in onward."""
    segments = defaultdict(list)
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or not words[0].isdigit():
                continue
            if not LATCH_PATTERN.match(words[4]):
                segments[int(words[0])].append(words[3].replace("\\", ""))
    return segments


def follow_forward(design, lane, net, scan_out):
    """Scan inputs and scan_out ports that a net reaches through
    buffers, inverters, latches and the lane boundary, with the
    inversion on the way."""
    found = []
    pending = [(lane, net, 0)]
    seen = set()
    while pending and len(seen) < 10000:
        lane, net, parity = pending.pop()
        if net is None:
            continue
        level = design.lane if lane else design.top
        net = level.canonical(net)
        if (lane, net) in seen:
            continue
        seen.add((lane, net))
        for load in level.loads(net):
            if load[0] == PORT:
                if lane:
                    pending.append(("", design.top.net(lane, load[1]), parity))
                elif re.fullmatch(scan_out, load[1]):
                    found.append(("port", load[1], parity))
                continue
            name, pin = load
            master = level.master(name)
            if master == design.lane_name:
                pending.append((name, pin, parity))
            elif SCAN_PATTERN.match(master) and pin == "SI":
                found.append(("cell", f"{lane}/{name}" if lane else name, parity))
            elif LATCH_PATTERN.match(master) and pin == "D":
                pending.append((lane, level.net(name, "Q"), parity))
            elif INVERTER_PATTERN.match(master):
                pending.append((lane, level.net(name, "Y"), parity ^ 1))
            elif BUFFER_PATTERN.match(master):
                pending.append((lane, level.net(name, "Y"), parity))
    return found


def check_map(arguments):
    errors = []

    def error(message):
        if len(errors) < 40:
            print(f"scan map check: {message}")
        errors.append(message)

    rows = read_map(arguments.map)
    by_chain = defaultdict(dict)
    for row in rows:
        chain, position = int(row["chain"]), int(row["position"])
        if position in by_chain[chain]:
            error(f"chain {chain} position {position} appears twice")
        by_chain[chain][position] = row

    # ---- positions and lengths ----------------------------------------
    lane_segments = read_segments(arguments.lane_chains)
    top_segments = read_segments(arguments.top_chains)
    lanes_per_chain = len(lane_segments)
    for chain in range(arguments.chains):
        positions = by_chain.get(chain, {})
        missing = sorted(set(range(len(positions))) - set(positions))
        beyond = sorted(position for position in positions if position >= len(positions))
        if missing or beyond:
            error(f"chain {chain} lacks positions {missing[:5]} and has {beyond[:5]} beyond its length")
        lane = arguments.lane_pattern.format(chain // lanes_per_chain)
        stitched = top_segments[chain] + [f"{lane}/{name}" for name in lane_segments[chain % lanes_per_chain]]
        if len(positions) != len(stitched):
            error(f"chain {chain} has {len(positions)} cells in the map and {len(stitched)} stitched")
        for position, name in enumerate(reversed(stitched)):
            if position in positions and positions[position]["instance"] != name:
                error(f"chain {chain} position {position} is {positions[position]['instance']}, stitched {name}")
                break

    # ---- parity through the netlist ---------------------------------
    _, design = load_design(arguments)
    scan_out = re.escape(arguments.scan_out).replace(r"\{\}", r"\d+")
    checked = 0
    for chain in range(arguments.chains):
        positions = by_chain.get(chain, {})
        for position, row in sorted(positions.items()):
            lane, _, name = row["instance"].rpartition("/")
            level = design.lane if lane else design.top
            if name not in level.module.instances:
                error(f"{row['instance']} is not in the netlist")
                continue
            output = "QN" if "QN" in level.pin_net[name] else "Q"
            reached = follow_forward(design, lane, level.net(name, output), scan_out)
            if len(reached) != 1:
                error(f"{row['instance']} reaches {len(reached)} scan inputs or ports")
                continue
            kind, target, parity = reached[0]
            parity ^= 1 if output == "QN" else 0
            if kind == "port":
                expected = parity
                if target != arguments.scan_out.format(chain) or position != 0:
                    error(f"{row['instance']} at position {position} reaches port {target}")
            else:
                below = positions.get(position - 1)
                if below is None or below["instance"] != target:
                    error(f"{row['instance']} at position {position} feeds {target}, "
                          f"not the cell at position {position - 1}")
                    continue
                expected = parity ^ int(below["parity"])
            if int(row["parity"]) != expected:
                error(f"chain {chain} position {position} parity {row['parity']}, netlist gives {expected}")
            checked += 1
        first = follow_forward(design, "", arguments.scan_in.format(chain), scan_out)
        top_cell = positions.get(len(positions) - 1, {}).get("instance")
        if [item[1] for item in first if item[0] == "cell"] != [top_cell]:
            error(f"scan_in of chain {chain} does not reach {top_cell} alone")

    # ---- every sequential cell accounted for -------------------------
    listed = {row["instance"] for row in rows}
    with open(arguments.unscanned) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "instance":
                continue
            if fields[5].startswith("not stitched"):
                error(f"sequential cell outside every chain: {fields[0]}")
            listed.add(fields[0])
    for lane in [""] + design.lanes():
        level = design.lane if lane else design.top
        for name, instance in level.module.instances.items():
            full_name = f"{lane}/{name}" if lane else name
            if is_sequential(instance.master) and full_name not in listed:
                error(f"sequential cell {full_name} is in neither list")

    print(f"scan map check: {len(rows)} rows, {checked} parities traced, {len(errors)} errors")
    return 1 if errors else 0


# ================================================================
# Chain table
# ================================================================

def read_header(path):
    lines = []
    with open(path) as file:
        for line in file:
            if not line.startswith("#"):
                break
            lines.append(line.rstrip("\n"))
    return lines


def header_lengths(header):
    for line in header:
        if line.startswith("# chain lengths "):
            return [int(word) for word in line.split()[3:]]
    raise ValueError("the map header gives no chain lengths")


def write_chain_table(arguments):
    header = read_header(arguments.map)
    lengths = header_lengths(header)
    by_chain = defaultdict(dict)
    for row in read_map(arguments.map):
        by_chain[int(row["chain"])][int(row["position"])] = row

    latches = defaultdict(int)
    for row in read_map(arguments.unscanned):
        match = re.match(r"lockup latch of chain (\d+),", row["reason"])
        if match:
            latches[int(match.group(1))] += 1

    # ---- one row per chain --------------------------------------------
    errors = []
    table = []
    for chain, length in enumerate(lengths):
        positions = by_chain.get(chain, {})
        if sorted(positions) != list(range(length)):
            errors.append(f"chain {chain} has {len(positions)} map rows for a length of {length}")
            continue
        partitions = [positions[position]["partition"] for position in range(length)]
        lanes = sorted(set(partitions) - {arguments.top_name})
        top_cells = partitions.count(arguments.top_name)
        lane_cells = length - top_cells
        if len(lanes) != 1:
            errors.append(f"chain {chain} passes through {len(lanes)} lane partitions")
            continue
        # The lane segment is unloaded first, so no top cell may sit
        # among its positions.
        if arguments.top_name in partitions[:lane_cells]:
            errors.append(f"chain {chain} mixes top and lane cells")
            continue
        table.append([chain, arguments.scan_in.format(chain), arguments.scan_out.format(chain), length,
                      lanes[0], top_cells, lane_cells, latches[chain],
                      positions[0]["parity"], positions[length - 1]["parity"]])
    extra = sorted(set(by_chain) - set(range(len(lengths))))
    if extra:
        errors.append(f"the map has rows for chains {extra} beyond the header's {len(lengths)}")
    for message in errors:
        print(f"scan chain table: {message}", file=sys.stderr)
    if errors:
        return 1

    # ---- file ----------------------------------------------------------
    with open(arguments.table, "w") as file:
        file.write(f"# scan chains of {arguments.top_name}\n")
        file.write(f"# map {arguments.map}\n")
        file.write(f"# unscanned {arguments.unscanned}\n")
        for line in header:
            if line.startswith(("# netlists ", "# layouts ")):
                file.write(line + "\n")
        file.write("# length counts shift cycles of one load or unload; parity_first and parity_last "
                   "are the map's parity at positions 0 and length - 1\n")
        file.write("\t".join(["chain", "scan_in", "scan_out", "length", "lane_partition", "top_cells",
                              "lane_cells", "lockup_latches", "parity_first", "parity_last"]) + "\n")
        for row in table:
            file.write("\t".join(str(value) for value in row) + "\n")
    shortest, longest = min(lengths), max(lengths)
    print(f"scan chain table: {len(table)} chains, {sum(lengths)} cells, lengths {shortest} to {longest} "
          f"({100.0 * (longest - shortest) / longest:.2f}% spread), {sum(latches.values())} lockup latches")
    return 0


# ================================================================
# Diagnosis
# ================================================================

FAILURE = re.compile(r"^(\d+):(\d+)$")


class Refusal(Exception):
    pass


def parse_failures(texts, lengths):
    failures = []
    repeated = []
    for text in texts:
        match = FAILURE.match(text)
        if not match:
            raise Refusal(f"failure '{text}' is not of the form K:C (scan_out bit, unload cycle)")
        bit, cycle = int(match.group(1)), int(match.group(2))
        if bit >= len(lengths):
            raise Refusal(f"no scan cell at scan_out[{bit}] cycle {cycle}: "
                          f"the map has scan_out[0] to scan_out[{len(lengths) - 1}]")
        if cycle >= lengths[bit]:
            raise Refusal(f"no scan cell at scan_out[{bit}] cycle {cycle}: "
                          f"chain {bit} holds {lengths[bit]} cells, cycles 0 to {lengths[bit] - 1}")
        if (bit, cycle) in failures:
            repeated.append(text)
            continue
        failures.append((bit, cycle))
    for text in repeated:
        print(f"failure {text} is given twice and counted once")
    return failures


def split_cone(row):
    """Listed sources of a map row, and the count cut from the list."""
    names = [] if row["fanin"] == "-" else row["fanin"].split(",")
    if names and names[-1].startswith("+"):
        names.pop()
    return names, int(row["fanin_count"]) - len(names)


def sources(count):
    return f"{count} source" if count == 1 else f"{count} sources"


def source_place(name, cells, others):
    if name.startswith("port:"):
        return "input port of the top"
    if name in cells:
        row = cells[name]
        return f"chain {row['chain']} position {row['position']}, {row['partition']} at {row['x_um']} {row['y_um']}"
    if name in others:
        row = others[name]
        return f"no scan position, {row['partition']} at {row['x_um']} {row['y_um']}"
    return "no scan position (clock gate or SRAM macro)"


def diagnose(arguments):
    header = read_header(arguments.map)
    try:
        failures = parse_failures(arguments.fail, header_lengths(header))
    except Refusal as refusal:
        print(f"scan diagnose: {refusal}", file=sys.stderr)
        return 1

    rows = read_map(arguments.map)
    by_position = {(int(row["chain"]), int(row["position"])): row for row in rows}
    cells = {row["instance"]: row for row in rows}
    others = {}
    if arguments.unscanned:
        others = {row["instance"]: row for row in read_map(arguments.unscanned)}

    # ---- each failure --------------------------------------------------
    cones = []
    cut_failures = []
    for number, (bit, cycle) in enumerate(failures, 1):
        row = by_position.get((bit, cycle))
        if row is None:
            print(f"scan diagnose: no scan cell at scan_out[{bit}] cycle {cycle}: "
                  f"the map has no row for chain {bit} position {cycle}", file=sys.stderr)
            return 1
        names, cut = split_cone(row)
        cones.append(set(names))
        print(f"failure {number}: scan_out[{bit}] cycle {cycle}")
        print(f"  chain {row['chain']} position {row['position']} parity {row['parity']}")
        print(f"  instance   {row['instance']}")
        print(f"  register   {row['register']} bit {row['bit']}")
        print(f"  partition  {row['partition']} at {row['x_um']} {row['y_um']} um")
        if not names and not cut:
            print("  fan-in     none (D pin tied), so only the cell itself and its scan path remain")
        else:
            print(f"  fan-in     {sources(int(row['fanin_count']))}")
            for name in names:
                print(f"    {name}")
        if cut:
            print(f"  fan-in list cut at the cone limit: {cut} of {row['fanin_count']} sources are not in the map")
            cut_failures.append(number)
        print()

    if len(failures) < 2:
        return 0

    # ---- combined cones ----------------------------------------------
    # A source is ranked by the number of failing cells whose cone holds
    # it. Sources in only one cone stay candidates, because a second
    # fault can mask or reinforce the first at the other cells.
    explained = defaultdict(list)
    for number, cone in enumerate(cones, 1):
        for name in cone:
            explained[name].append(number)
    shared = sorted((name for name in explained if len(explained[name]) > 1),
                    key=lambda name: (-len(explained[name]), name))
    in_every = [name for name in shared if len(explained[name]) == len(cones)]
    width = max(len(name) for name in explained)
    print(f"combined cones of {len(failures)} failures")
    print(f"  shared by two or more cones: {sources(len(shared))}, {len(in_every)} of them in every cone")
    for name in shared:
        numbers = ",".join(str(number) for number in explained[name])
        print(f"    {len(explained[name]):<3} {name:<{width}}  failures {numbers:<8} {source_place(name, cells, others)}")
    for number, cone in enumerate(cones, 1):
        unique = sorted(name for name in cone if explained[name] == [number])
        print(f"  unique to failure {number}: {sources(len(unique))}")
        for name in unique:
            print(f"    {1:<3} {name:<{width}}  {source_place(name, cells, others)}")

    if in_every:
        print(f"diagnosis: {sources(len(in_every))} in every cone, so one fault among them can explain every failure")
    elif cut_failures:
        print("diagnosis: no listed source lies in every cone, but the cut lists can hide one")
    else:
        print("diagnosis: no source lies in every cone, so the failures need two or more fault locations")
    if cut_failures:
        listed = ", ".join(str(number) for number in cut_failures)
        subject = f"failure {listed} has a fan-in list" if len(cut_failures) == 1 else \
            f"failures {listed} have fan-in lists"
        print(f"diagnosis: incomplete, {subject} cut at the cone limit, "
              "so sources past the cut are missing from the shared and unique lists")
    return 0


# ================================================================
# Command line
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan-cell map of the top with its lanes.")
    commands = parser.add_subparsers(dest="command", required=True)

    # ---- map and check --------------------------------------------------
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--top-netlist", required=True)
        command.add_argument("--lane-netlist", required=True)
        command.add_argument("--top-def")
        command.add_argument("--lane-def")
        command.add_argument("--lef", action="append", default=[])
        command.add_argument("--top-name", default="acs_top")
        command.add_argument("--lane-name", default="acs_lane")
        command.add_argument("--lane-pattern", default="u_lane{}")
        command.add_argument("--scan-in", default="scan_in[{}]")
        command.add_argument("--scan-out", default="scan_out[{}]")
        command.add_argument("--chains", type=int, default=16)
        command.add_argument("--cone-limit", type=int, default=64)
        command.add_argument("--map", required=True)
        command.add_argument("--unscanned", required=True)
        command.add_argument("--top-chains")
        command.add_argument("--lane-chains")

    # ---- chain table ----------------------------------------------------
    command = commands.add_parser("chains")
    command.add_argument("--map", required=True)
    command.add_argument("--unscanned", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--top-name", default="acs_top")
    command.add_argument("--scan-in", default="scan_in[{}]")
    command.add_argument("--scan-out", default="scan_out[{}]")

    # ---- diagnosis ------------------------------------------------------
    command = commands.add_parser("diagnose")
    command.add_argument("--map", required=True)
    command.add_argument("--unscanned")
    command.add_argument("--fail", action="append", required=True, metavar="K:C")

    arguments = parser.parse_args()
    if arguments.command == "write":
        return write_map(arguments)
    if arguments.command == "check":
        return check_map(arguments)
    if arguments.command == "chains":
        return write_chain_table(arguments)
    return diagnose(arguments)


# Cones are traced by recursion, which needs more stack than the
# default thread has on deep logic.
if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=lambda: status.append(main()))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
