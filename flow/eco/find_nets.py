#!/usr/bin/env python3
# ------------------------------------------------------------------
# find_nets.py   Nets of a gate netlist that carry a given function
# ------------------------------------------------------------------

import argparse
import gzip
import random
import re
import sys

# ---- liberty functions ---------------------------------------------------


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Output functions of combinational cells, and sequential cells."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:pin_body.find("timing")] if "timing" in pin_body else pin_body
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def parse_function(text):
    """Liberty function to a Python expression over pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return either()


# ---- netlist ---------------------------------------------------------------


def read_netlist(path):
    """Instances with their pin connections, and simple assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = []
    ident = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(ident + r"\s+" + ident + r"\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = net_name(pin.group(2))
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return instances, assigns


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].rstrip()
    return re.sub(r"\s+", "", token)


# ---- simulation -------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--terms", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NET=0|1 held in every pattern")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--partial", action="store_true", help="a term that no net carries is reported, not an error")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    global MASK
    MASK = (1 << args.patterns) - 1
    generator = random.Random(args.seed)

    # Registers: the state of each flop is a free variable, named by its
    # instance less the suffix that synthesis appends.
    registers = {}
    drivers = {}
    gates = []
    free_outputs = []
    unknown = set()
    for cell, instance, pins in instances:
        library = cells.get(cell)
        if library is None:
            unknown.add(cell)
            continue
        outputs = {pin: function for pin, (direction, function) in library["pins"].items()
                   if direction == "output"}
        if library["sequential"]:
            register = re.sub(r"\$_.*$", "", instance)
            for pin, function in outputs.items():
                if pin in pins:
                    inverted = function is not None and function.strip().upper().endswith("N")
                    free_outputs.append((register, instance, pins[pin], inverted))
            continue
        for pin, function in outputs.items():
            if pin not in pins or function is None:
                continue
            drivers[pins[pin]] = (instance, pin)
            inputs = {name: pins.get(name) for name in library["pins"]
                      if library["pins"][name][0] == "input"}
            gates.append((instance, cell, pin, pins[pin], inputs,
                          compile(parse_function(function), cell, "eval")))

    values = {"1'b0": 0, "1'b1": MASK}
    support = {"1'b0": frozenset(), "1'b1": frozenset()}
    for hold in args.hold:
        net, value = hold.split("=")
        values[net] = MASK if value == "1" else 0
        support[net] = frozenset()

    for register, instance, net, inverted in free_outputs:
        if register in registers and registers[register][0] != instance:
            sys.exit(f"find_nets: register {register} stands in two flops")
        if register not in registers:
            registers[register] = (instance, generator.getrandbits(args.patterns))
        state = registers[register][1]
        values[net] = (~state & MASK) if inverted else state
        support[net] = frozenset([register])

    # Gates in order: a gate is evaluated once its inputs are known, and
    # a net with no driver is a free input.
    consumers = {}
    waiting = {}
    for index, gate in enumerate(gates):
        nets = [net for net in gate[4].values() if net is not None]
        waiting[index] = set(net for net in nets if net not in values and net in drivers)
        for net in nets:
            consumers.setdefault(net, []).append(index)
    for net in set(net for gate in gates for net in gate[4].values() if net is not None):
        if net not in values and net not in drivers:
            values[net] = generator.getrandbits(args.patterns)
            support[net] = frozenset(["input:" + net])
    ready = [index for index, nets in waiting.items() if not nets]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        instance, cell, pin, out, inputs, code = gates[index]
        local = {name: values[net] if net is not None else 0 for name, net in inputs.items()}
        values[out] = eval(code, {"MASK": MASK}, {"v": local}) & MASK
        support[out] = frozenset().union(*[support[net] for net in inputs.values() if net is not None])
        for consumer in consumers.get(out, []):
            waiting[consumer].discard(out)
            if not waiting[consumer]:
                ready.append(consumer)
                waiting[consumer] = {None}
    if len(order) != len(gates):
        sys.exit(f"find_nets: {len(gates) - len(order)} gates stand in loops or behind unknown drivers")
    for target, source in assigns:
        if source in values:
            values[target] = values[source]
            support[target] = support[source]

    # ---- terms --------------------------------------------------------------

    def reg(name, low, width):
        states = []
        for bit in range(low, low + width):
            key = f"{name}[{bit}]"
            if key not in registers and width == 1 and low == 0:
                key = name
            if key not in registers:
                sys.exit(f"find_nets: no register {key}")
            states.append(registers[key][1])
        return states

    def eq(left, right):
        differ = 0
        for a, b in zip(left, right):
            differ |= a ^ b
        return ~differ & MASK

    def none(bits):
        any_bit = 0
        for bit in bits:
            any_bit |= bit
        return ~any_bit & MASK

    def both(*terms):
        value = MASK
        for term in terms:
            value &= term
        return value

    def invert(term):
        return ~term & MASK

    def equals(bits, number):
        value = MASK
        for index, bit in enumerate(bits):
            value &= bit if number >> index & 1 else ~bit & MASK
        return value

    gate_by_output = {gate[3]: gate for gate in gates}
    fanout = {}
    for cell, instance, pins in instances:
        for pin, net in pins.items():
            if drivers.get(net, (None, None))[0] != instance:
                fanout[net] = fanout.get(net, 0) + 1

    rows = []
    with open(args.terms) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    for line in lines:
        if not line:
            continue
        name, expression = line.split(None, 1)
        used = set(re.findall(r"reg\(\"([^\"]+)\",\s*(\d+),\s*(\d+)\)", expression))
        variables = set()
        for base, low, width in used:
            low, width = int(low), int(width)
            for bit in range(low, low + width):
                key = f"{base}[{bit}]" if f"{base}[{bit}]" in registers else base
                variables.add(key)
        target = eval(expression, {"reg": reg, "eq": eq, "none": none, "both": both, "invert": invert,
                                   "equals": equals, "MASK": MASK})
        if target in (0, MASK):
            sys.exit(f"find_nets: term {name} is constant over the patterns")
        found = 0
        for net, value in values.items():
            if value not in (target, ~target & MASK) or not support.get(net) or not support[net] <= variables:
                continue
            if not exhaustive(net, target == value, expression, variables, gate_by_output, free_outputs):
                continue
            polarity = "true" if value == target else "inverted"
            driver = drivers.get(net, ("register", ""))
            rows.append((name, net, polarity, driver[0], driver[1], fanout.get(net, 0)))
            found += 1
        print(f"find_nets: {name}: {found} nets proved over {len(variables)} registers")
        if not found and not args.partial:
            sys.exit(f"find_nets: no net carries {name}")

    with open(args.out, "w") as handle:
        handle.write("term\tnet\tpolarity\tdriver\tpin\tloads\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")
    if unknown:
        print(f"find_nets: outputs of {', '.join(sorted(unknown))} taken as free inputs")


def exhaustive(net, same, expression, variables, gate_by_output, free_outputs):
    """Proves a candidate over every value of its registers."""
    names = sorted(variables)
    if len(names) > 16:
        return False
    count = 1 << len(names)
    mask = (1 << count) - 1
    states = {}
    for index, name in enumerate(names):
        pattern = 0
        for row in range(count):
            if row >> index & 1:
                pattern |= 1 << row
        states[name] = pattern

    cone = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current not in gate_by_output:
            continue
        seen.add(current)
        gate = gate_by_output[current]
        cone.append(gate)
        stack.extend(n for n in gate[4].values() if n is not None)

    local_values = {"1'b0": 0, "1'b1": mask}
    for register, instance, output, inverted in free_outputs:
        if register in states:
            local_values[output] = (~states[register] & mask) if inverted else states[register]
    pending = list(cone)
    while pending:
        progress = False
        for gate in list(pending):
            instance, cell, pin, out, inputs, code = gate
            if all(n is None or n in local_values or n not in gate_by_output for n in inputs.values()):
                local = {}
                for name, n in inputs.items():
                    if n is None:
                        local[name] = 0
                    elif n in local_values:
                        local[name] = local_values[n]
                    else:
                        return False
                local_values[out] = eval(code, {"MASK": mask}, {"v": local}) & mask
                pending.remove(gate)
                progress = True
        if not progress:
            return False
    if net not in local_values:
        return False

    def local_reg(name, low, width):
        out = []
        for bit in range(low, low + width):
            key = f"{name}[{bit}]" if f"{name}[{bit}]" in states else name
            out.append(states[key])
        return out

    def local_eq(left, right):
        differ = 0
        for a, b in zip(left, right):
            differ |= a ^ b
        return ~differ & mask

    def local_none(bits):
        any_bit = 0
        for bit in bits:
            any_bit |= bit
        return ~any_bit & mask

    def local_both(*terms):
        value = mask
        for term in terms:
            value &= term
        return value

    def local_equals(bits, number):
        value = mask
        for index, bit in enumerate(bits):
            value &= bit if number >> index & 1 else ~bit & mask
        return value

    target = eval(expression, {"reg": local_reg, "eq": local_eq, "none": local_none, "both": local_both,
                               "invert": lambda term: ~term & mask, "equals": local_equals, "MASK": mask})
    return local_values[net] == (target if same else ~target & mask)


if __name__ == "__main__":
    main()
