#!/usr/bin/env python3
# ------------------------------------------------------------------
# abstract_check.py   Top abstract held to a reference abstract
# ------------------------------------------------------------------

import re
import sys

MACRO = "acs_top"
SUPPLY_PINS = ("VDD", "VSS")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefError(Exception):
    pass


# ================================================================
# Reading
# ================================================================

def tokens(path):
    with open(path, encoding="ascii", errors="replace") as lef:
        for line in lef:
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                yield token


def statement(stream, first):
    words = [first]
    for token in stream:
        if token == ";":
            return words
        words.append(token)
    raise LefError("file ends inside statement " + " ".join(words))


def nanometres(words):
    try:
        return tuple(round(float(word) * 1000) for word in words)
    except ValueError:
        raise LefError("coordinates expected in " + " ".join(words))


def read_shape(words):
    kind = words[0]
    values = words[1:]
    if len(values) >= 2 and values[0] == "MASK":
        values = values[2:]
    if kind == "RECT":
        if len(values) != 4:
            raise LefError("RECT needs four coordinates")
        x1, y1, x2, y2 = nanometres(values)
        return (kind, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if kind == "POLYGON":
        return (kind, nanometres(values))
    if kind == "VIA":
        return (kind, nanometres(values[:2]) + tuple(values[2:]))
    return (kind, tuple(values))


def read_port(stream):
    layer = None
    shapes = []
    for token in stream:
        if token == "END":
            return tuple(sorted(shapes))
        words = statement(stream, token)
        if token == "LAYER":
            layer = words[1]
        elif token in ("RECT", "POLYGON", "VIA"):
            shapes.append((layer,) + read_shape(words))
    raise LefError("file ends inside a PORT")


def read_pin(stream, name):
    pin = {"DIRECTION": "none", "USE": "none", "ports": []}
    for token in stream:
        if token == "END":
            closing = next(stream, None)
            if closing != name:
                raise LefError("PIN %s closed by END %s" % (name, closing))
            pin["ports"].sort()
            return pin
        if token == "PORT":
            pin["ports"].append(read_port(stream))
            continue
        words = statement(stream, token)
        if token in ("DIRECTION", "USE"):
            pin[token] = " ".join(words[1:])
    raise LefError("file ends inside PIN " + name)


def skip_block(stream):
    for token in stream:
        if token == "END":
            return
        statement(stream, token)
    raise LefError("file ends inside OBS")


# Only the first macro of that name counts, and ORIGIN is 0 0 where
# it is absent.
def read_macro(path):
    stream = tokens(path)
    for token in stream:
        if token == "MACRO" and next(stream, None) == MACRO:
            break
    else:
        raise LefError("no MACRO " + MACRO)

    macro = {"CLASS": "", "ORIGIN": (0, 0), "SIZE": None, "pins": {}, "twice": []}
    for token in stream:
        if token == "END":
            if next(stream, None) != MACRO:
                raise LefError("MACRO %s not closed by its own END" % MACRO)
            return macro
        if token == "PIN":
            name = next(stream, None)
            if name in macro["pins"]:
                macro["twice"].append(name)
            macro["pins"][name] = read_pin(stream, name)
        elif token in ("OBS", "DENSITY"):
            # OBS may differ, because the inside of the block is not compared.
            skip_block(stream)
        else:
            words = statement(stream, token)
            if token == "CLASS":
                macro["CLASS"] = " ".join(words[1:])
            elif token == "ORIGIN":
                macro["ORIGIN"] = nanometres(words[1:3])
            elif token == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["SIZE"] = nanometres([words[1], words[3]])
    raise LefError("file ends inside MACRO " + MACRO)


# ================================================================
# Comparison
# ================================================================

def microns(values):
    return " ".join("%.3f" % (value / 1000) if isinstance(value, int) else value for value in values)


def describe(shapes):
    text = ", ".join("%s %s %s" % (layer, kind, microns(values)) for layer, kind, values in shapes[:3])
    if len(shapes) > 3:
        text += " and %d more" % (len(shapes) - 3)
    return text or "nothing"


def compare_pin(name, reference, candidate):
    found = []
    for key in ("DIRECTION", "USE"):
        if reference[key] != candidate[key]:
            found.append("pin %s %s is %s in the reference, %s in the candidate"
                         % (name, key, reference[key], candidate[key]))

    if reference["ports"] == candidate["ports"]:
        return found
    reference_shapes = sorted(shape for port in reference["ports"] for shape in port)
    candidate_shapes = sorted(shape for port in candidate["ports"] for shape in port)
    if reference_shapes == candidate_shapes:
        found.append("pin %s has the same shapes grouped into other ports" % name)
    else:
        missing = [shape for shape in reference_shapes if shape not in candidate_shapes]
        added = [shape for shape in candidate_shapes if shape not in reference_shapes]
        found.append("pin %s shapes differ: reference has %s, candidate has %s"
                     % (name, describe(missing), describe(added)))
    return found


def compare(reference, candidate):
    found = []
    if reference["SIZE"] is None or candidate["SIZE"] is None:
        found.append("SIZE is missing from the %s"
                     % ("reference" if reference["SIZE"] is None else "candidate"))
    elif reference["SIZE"] != candidate["SIZE"]:
        found.append("SIZE %s BY %s in the reference, %s BY %s in the candidate"
                     % tuple(microns([value]) for value in reference["SIZE"] + candidate["SIZE"]))
    for key in ("ORIGIN", "CLASS"):
        if reference[key] != candidate[key]:
            shown = [microns(side[key]) if key == "ORIGIN" else side[key] for side in (reference, candidate)]
            found.append("%s %s in the reference, %s in the candidate" % (key, shown[0], shown[1]))

    for side, macro in (("reference", reference), ("candidate", candidate)):
        for name in macro["twice"]:
            found.append("pin %s is defined twice in the %s" % (name, side))
        for name in SUPPLY_PINS:
            if name not in macro["pins"]:
                found.append("supply pin %s is missing from the %s" % (name, side))
        for name, pin in sorted(macro["pins"].items()):
            if not any(pin["ports"]):
                found.append("pin %s has no shape in the %s" % (name, side))

    for name in sorted(set(reference["pins"]) - set(candidate["pins"]) - set(SUPPLY_PINS)):
        found.append("pin %s is missing from the candidate" % name)
    for name in sorted(set(candidate["pins"]) - set(reference["pins"]) - set(SUPPLY_PINS)):
        found.append("pin %s is not in the reference" % name)
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        found += compare_pin(name, reference["pins"][name], candidate["pins"][name])
    return found


# ================================================================
# Main
# ================================================================

def main(arguments):
    if len(arguments) != 2:
        print("abstract: usage: abstract_check.py REFERENCE.lef CANDIDATE.lef")
        return 2

    found = []
    macros = []
    for side, path in zip(("reference", "candidate"), arguments):
        try:
            macros.append(read_macro(path))
        except (OSError, LefError) as error:
            found.append("%s %s cannot be read: %s" % (side, path, error))
    if not found:
        found = compare(*macros)

    for line in found:
        print("abstract: " + line)
    if found:
        print("abstract: %d difference%s" % (len(found), "" if len(found) == 1 else "s"))
        return 1
    signal_pins = len([name for name in macros[0]["pins"] if name not in SUPPLY_PINS])
    print("abstract: candidate equals reference in outline, %d pins and supply pins" % signal_pins)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
