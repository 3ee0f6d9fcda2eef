import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

parser = argparse.ArgumentParser(description="Compare the pins and outline of two LEF abstracts of the block.")
parser.add_argument("--base", required=True, help="abstract of the earlier release")
parser.add_argument("--model", required=True, help="abstract to compare with it")
parser.add_argument("--order", action="store_true",
                    help="the model has a new outline: compare each pin's edge, place in the order along it, layers "
                         "and shape sizes, check it on the pin layer's tracks, and only report the outline")
args = parser.parse_args()

faults = 0
DETAILS = 20                             # shapes printed under a pin's fault


def fail(name, detail, lines=()):
    global faults
    faults += 1
    print(f"FAIL {name:<12} {detail}")
    for line in lines[:DETAILS]:
        print(f"    {line}")
    if len(lines) > DETAILS:
        print(f"    and {len(lines) - DETAILS} more")


# READER
# Statements end with ';' and groups with END. Any statement that is not read here stops the
# comparison, so that nothing in the file goes unchecked.
class ParseError(Exception):
    pass


TOKEN = re.compile(r'"[^"\n]*"|;|[^\s;"]+')


def tokens_of(path):
    tokens = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for token in TOKEN.findall(line.split("#", 1)[0]):
                tokens.append((token, number))
    return tokens


def numbers(words, count, path, line):
    if len(words) != count:
        raise ParseError(f"{path} line {line}: expected {count} numbers, found '{' '.join(words)}'")
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise ParseError(f"{path} line {line}: '{' '.join(words)}' holds a word that is not a number")


def read_lef(path):
    tokens = tokens_of(path)
    position = 0

    def statement():
        nonlocal position
        words = []
        line = tokens[position][1] if position < len(tokens) else 0
        while True:
            if position >= len(tokens):
                raise ParseError(f"{path} line {line}: the file ends inside a statement")
            word, _ = tokens[position]
            position += 1
            if word == ";":
                return words, line
            words.append(word)

    def peek():
        return tokens[position] if position < len(tokens) else ("", tokens[-1][1] if tokens else 0)

    def end_of(name):
        nonlocal position
        word, line = peek()
        following = tokens[position + 1][0] if position + 1 < len(tokens) else ""
        if word == "END" and following == name:
            position += 2
            return True
        return False

    def read_port(shapes):
        nonlocal position
        layer = None
        while peek()[0] != "END":
            words, line = statement()
            if not words:
                raise ParseError(f"{path} line {line}: empty statement in a port")
            if words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise ParseError(f"{path} line {line}: RECT before any LAYER")
                coordinates = words[3:] if words[1:2] == ["MASK"] else words[1:]
                x0, y0, x1, y1 = numbers(coordinates, 4, path, line)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise ParseError(f"{path} line {line}: '{' '.join(words[:6])}' in a port is not read")
        position += 1

    def read_pin(name, line):
        nonlocal position
        pin = {"attributes": {}, "shapes": []}
        while not end_of(name):
            word, at = peek()
            if not word:
                raise ParseError(f"{path} line {line}: pin {name} is not closed by END {name}")
            if word == "PORT":
                position += 1
                read_port(pin["shapes"])
                continue
            words, at = statement()
            if not words or words[0] in ("END", "PIN", "MACRO"):
                raise ParseError(f"{path} line {at}: pin {name} is not closed by END {name}")
            pin["attributes"].setdefault(words[0], []).append(" ".join(words[1:]))
        return pin

    macros = {}
    while position < len(tokens):
        word, line = peek()
        if word == "MACRO":
            position += 1
            name = tokens[position][0] if position < len(tokens) else ""
            position += 1
            macro = {"size": None, "origin": None, "pins": {}, "line": line}
            while not end_of(name):
                word, at = peek()
                if not word:
                    raise ParseError(f"{path} line {line}: macro {name} is not closed by END {name}")
                if word == "PIN":
                    pin_name = tokens[position + 1][0]
                    position += 2
                    if pin_name in macro["pins"]:
                        raise ParseError(f"{path} line {at}: pin {pin_name} is defined twice")
                    macro["pins"][pin_name] = read_pin(pin_name, at)
                elif word == "OBS":
                    position += 1
                    while peek()[0] not in ("END", ""):
                        statement()
                    position += 1
                else:
                    words, at = statement()
                    if words[:1] == ["SIZE"] and len(words) == 4 and words[2] == "BY":
                        macro["size"] = numbers(words[1:2] + words[3:4], 2, path, at)
                    elif words[:1] == ["ORIGIN"]:
                        macro["origin"] = numbers(words[1:], 2, path, at)
                    elif words[:1] in (["CLASS"], ["FOREIGN"], ["SYMMETRY"], ["SITE"]):
                        pass
                    else:
                        raise ParseError(f"{path} line {at}: '{' '.join(words[:6])}' in macro {name} is not read")
            macros[name] = macro
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1][0] == "LIBRARY":
            position += 2
            if position < len(tokens):
                raise ParseError(f"{path} line {tokens[position][1]}: text after END LIBRARY")
        else:
            words, at = statement()
            if words[:1] not in (["VERSION"], ["BUSBITCHARS"], ["DIVIDERCHAR"], ["NAMESCASESENSITIVE"]):
                raise ParseError(f"{path} line {at}: '{' '.join(words[:6])}' is not read")
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, a block abstract has one")
    name, macro = next(iter(macros.items()))
    if macro["size"] is None or macro["origin"] is None:
        raise ParseError(f"{path} line {macro['line']}: macro {name} lacks SIZE or ORIGIN")
    if not macro["pins"]:
        raise ParseError(f"{path} line {macro['line']}: macro {name} has no pins")
    return name, macro


try:
    base_name, base = read_lef(args.base)
    model_name, model = read_lef(args.model)
except (OSError, ParseError, IndexError) as error:
    fail("reads", str(error))
    sys.exit(1)


def text(values):
    return " ".join(f"{value:.3f}" for value in values)


def shape_text(shape):
    return f"{shape[0]} {text(shape[1:])}"


def size_text(size):
    return f"{size[0]:.3f} x {size[1]:.3f} um"


# OUTLINE
if base_name != model_name:
    fail("macro", f"{base_name}, now {model_name}")
if args.order:
    for path, macro in ((args.base, base), (args.model, model)):
        if any(macro["origin"]):
            fail("origin", f"{text(macro['origin'])} in {path}, the edges are read from an origin of 0 0")
else:
    if base["size"] != model["size"]:
        fail("size", f"{size_text(base['size'])}, now {size_text(model['size'])}")
    if base["origin"] != model["origin"]:
        fail("origin", f"{text(base['origin'])}, now {text(model['origin'])}")


# PINS
def summary(pin):
    return " ".join(value for key in ("DIRECTION", "USE") for value in pin["attributes"].get(key, ["unset"]))


missing = sorted(set(base["pins"]) - set(model["pins"]))
extra = sorted(set(model["pins"]) - set(base["pins"]))
for name in missing:
    fail("pins", f"missing {name} ({summary(base['pins'][name])})")
for name in extra:
    fail("pins", f"extra {name} ({summary(model['pins'][name])})")


def compare_attributes(name, before, after):
    for key in sorted(set(before["attributes"]) | set(after["attributes"])):
        old, new = before["attributes"].get(key, ["unset"]), after["attributes"].get(key, ["unset"])
        if old != new:
            fail(key.lower(), f"{name} {', '.join(old)}, now {', '.join(new)}")


def supply_pin(pin):
    return pin["attributes"].get("USE") in (["POWER"], ["GROUND"])


# NEW OUTLINE
# Signal pins keep their edge, their place in the order along it, their layers and shape sizes, and
# stand on the tracks of the edge's pin layer. The supply stripes span the outline, so only their
# layers and widths are compared.
PIN_LAYERS = {"north": ("M5", 1), "south": ("M5", 1), "east": ("M4", 2), "west": ("M4", 2)}   # layer, index of x or y
TRACK_OFFSET = Decimal("0.012")          # um, first M4 and M5 pin track
TRACK_PITCH = Decimal("0.048")           # um


def edges_of(pin, macro):
    width, height = macro["size"]
    touched = set()
    for _, x0, y0, x1, y1 in pin["shapes"]:
        touched |= {edge for edge, hit in (("south", y0 == 0), ("north", y1 == height),
                                           ("west", x0 == 0), ("east", x1 == width)) if hit}
    return touched


def centre(shape, edge):
    index = PIN_LAYERS[edge][1]
    return (shape[index] + shape[index + 2]) / 2


def sizes(shapes):
    return sorted((layer, x1 - x0, y1 - y0) for layer, x0, y0, x1, y1 in shapes)


def size_list(shapes):
    return ", ".join(f"{layer} {width:.3f} x {height:.3f}" for layer, width, height in sizes(shapes))


def stripe_widths(shapes):
    widths = {}
    for layer, x0, y0, x1, y1 in shapes:
        widths.setdefault(layer, set()).add(min(x1 - x0, y1 - y0))
    return widths


def width_list(widths):
    return ", ".join(f"{layer} {' '.join(f'{width:.3f}' for width in sorted(values))}"
                     for layer, values in sorted(widths.items()))


def edge_places(path, macro):
    places = {}
    for name, pin in sorted(macro["pins"].items()):
        if supply_pin(pin):
            continue
        edges = edges_of(pin, macro)
        if len(edges) != 1:
            fail("edge", f"{name} touches {' and '.join(sorted(edges)) or 'no edge'} in {path}")
            continue
        edge = edges.pop()
        places[name] = (edge, min(centre(shape, edge) for shape in pin["shapes"]))
    return places


if args.order:
    base_places, model_places = edge_places(args.base, base), edge_places(args.model, model)
    edge_counts = dict.fromkeys(PIN_LAYERS, 0)
    for name in sorted(set(base["pins"]) & set(model["pins"])):
        before, after = base["pins"][name], model["pins"][name]
        compare_attributes(name, before, after)
        if not before["shapes"]:
            fail("shapes", f"{name} has no port shape in {args.base}")
        if supply_pin(before):
            if stripe_widths(before["shapes"]) != stripe_widths(after["shapes"]):
                fail("shapes", f"{name} stripes {width_list(stripe_widths(before['shapes']))}, "
                               f"now {width_list(stripe_widths(after['shapes']))}")
            continue
        if sizes(before["shapes"]) != sizes(after["shapes"]):
            fail("shapes", f"{name} {size_list(before['shapes'])}, now {size_list(after['shapes'])}")
        if name not in base_places or name not in model_places:
            continue
        edge = model_places[name][0]
        if base_places[name][0] != edge:
            fail("edge", f"{name} {base_places[name][0]}, now {edge}")
            continue
        edge_counts[edge] += 1
        layer, index = PIN_LAYERS[edge]
        axis = "xy"[index - 1]
        for shape in after["shapes"]:
            if shape[0] != layer:
                fail("tracks", f"{name} has a {shape[0]} shape, the pin layer of the {edge} edge is {layer}")
            elif (centre(shape, edge) - TRACK_OFFSET) % TRACK_PITCH:
                fail("tracks", f"{name} at {axis} = {centre(shape, edge)} um is off the {layer} tracks "
                               f"({axis} = {TRACK_OFFSET} + {TRACK_PITCH}k um)")

    # Only pins that kept their edge are ranked along it. Two pins that differ in exactly two
    # neighbouring places are reported as exchanged.
    for edge in PIN_LAYERS:
        kept = [name for name, place in model_places.items()
                if place[0] == edge and base_places.get(name, ("",))[0] == edge]
        before = sorted(kept, key=lambda name: (base_places[name][1], name))
        after = sorted(kept, key=lambda name: (model_places[name][1], name))
        for first, second in zip(after, after[1:]):
            if model_places[first][1] == model_places[second][1]:
                fail("tracks", f"{first} and {second} share the {edge} edge's track at {model_places[first][1]} um")
        moved = [place for place, (old, new) in enumerate(zip(before, after)) if old != new]
        if len(moved) == 2 and moved[1] == moved[0] + 1:
            fail("order", f"{edge} edge, {before[moved[0]]} and {before[moved[1]]} exchanged")
        elif moved:
            fail("order", f"{edge} edge, {len(moved)} of {len(before)} pins out of place",
                 [f"place {place + 1}: {before[place]}, now {after[place]}" for place in moved])

    if faults:
        print(f"{faults} LEF pin fault(s) against {args.base}")
        sys.exit(1)
    supply = sum(1 for pin in base["pins"].values() if supply_pin(pin))
    counts = ", ".join(f"{count} {edge}" for edge, count in edge_counts.items())
    print(f"PASS lef_pins     {len(base['pins']) - supply} signal and {supply} supply pins, names, direction, use, "
          f"layers and shape sizes as in the base; signal pins on its edges in its order ({counts}) and on the M5 "
          f"and M4 tracks; outline {size_text(model['size'])}, the base's {size_text(base['size'])}, not compared")
    sys.exit(0)

# A pin whose shapes all moved by one offset is reported by that offset.
shape_count = 0
for name in sorted(set(base["pins"]) & set(model["pins"])):
    before, after = base["pins"][name], model["pins"][name]
    compare_attributes(name, before, after)
    old_shapes, new_shapes = sorted(before["shapes"]), sorted(after["shapes"])
    shape_count += len(old_shapes)
    if not old_shapes:
        fail("shapes", f"{name} has no port shape in {args.base}")
    if old_shapes == new_shapes:
        continue
    offsets = {(new[1] - old[1], new[2] - old[2], new[3] - old[3], new[4] - old[4])
               for old, new in zip(old_shapes, new_shapes) if old[0] == new[0]}
    pairs = [f"{shape_text(old)}, now {shape_text(new)}" for old, new in zip(old_shapes, new_shapes) if old != new]
    if len(old_shapes) == len(new_shapes) and len(offsets) == 1 and \
            all(old[0] == new[0] for old, new in zip(old_shapes, new_shapes)):
        dx, dy, dx_high, dy_high = offsets.pop()
        if (dx, dy) == (dx_high, dy_high):
            fail("shapes", f"{name} moved by {dx:+.3f} {dy:+.3f} um", pairs)
            continue
    lost = [f"missing {shape_text(shape)}" for shape in old_shapes if shape not in new_shapes]
    gained = [f"extra {shape_text(shape)}" for shape in new_shapes if shape not in old_shapes]
    fail("shapes", f"{name} has {len(old_shapes)} shapes, now {len(new_shapes)}, "
                   f"{len(lost)} missing and {len(gained)} extra", lost + gained)

if faults:
    print(f"{faults} LEF pin fault(s) against {args.base}")
    sys.exit(1)
supply = sum(1 for pin in base["pins"].values() if pin["attributes"].get("USE") in (["POWER"], ["GROUND"]))
print(f"PASS lef_pins     {len(base['pins']) - supply} signal and {supply} supply pins, names, direction, use and "
      f"{shape_count} port shapes as in the base; size {size_text(base['size'])}, origin {text(base['origin'])}")
