#!/usr/bin/env python3
"""Find the netlist change of a functional ECO and write it as a Tcl list for the ECO stage.

The cones are found by function, because synthesis maps even an unchanged unit differently once
any part of the design changes. Both synthesized netlists are simulated on the same random
patterns: registers, clock gates, macros and input ports are the sources, and each source gets the
same values in both, by its name, which synthesis keeps. A sink (an input pin of a register, clock
gate or macro, or an output port) changed when its value in the new netlist differs from the old
one on any pattern, and every register that the old netlist lacks is new. The change is the fan-in
of the changed and new sinks in the new netlist, cut wherever a net has the values of a net of the
old netlist that the routed design still holds. Those nets are reused and only the gates above
the cut are copied in. A net that is nearly constant on the patterns is never reused, since a rare
difference could hide there. The equivalence checks of the sign-off prove the result.
"""

import argparse
import collections
import fnmatch
import glob
import gzip
import hashlib
import os
import random
import re
import sys

SOURCE_TYPES = ("DFF", "SDF", "ICG", "TIEHI", "TIELO", "fakeram", "fakeregfile")

# PATTERNS
# A net is reused only if it has each value on at least RARE of the patterns.
PATTERNS = 8192
RARE = 64
SUPPORT_BITS = 1024

# PROOF
# A net of the routed design is reused only where an exhaustive simulation over its sources proves
# it equal to the net of the new netlist, so a rare difference cannot slip through.
PROOF_INPUTS = 14


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def identifier(text):
    """A Verilog name as the layout database keeps it: an escaped name has its brackets escaped."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


def read_netlist(path, directions):
    """Return instances {name: (master, {pin: net})} and the input and output ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    inputs = []
    outputs = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = identifier(name)
                bits = [name] if high is None else [
                    f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (inputs if direction == "input" else outputs).extend(bits)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            # a plain alias, as the layout's netlist writes for the scan outputs, is read as a buffer
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
            if not match:
                sys.exit(f"eco_cones: cannot read '{statement[:80]}' of {path}")
            left, right = identifier(match.group(1)), identifier(match.group(2))
            instances[f"assign:{left}"] = ("BUFx2_ASAP7_75t_R", {"A": right, "Y": left})
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_cones: cannot read the statement '{statement[:80]}' of {path}")
        master, name, connections = match.groups()
        if master not in directions:
            sys.exit(f"eco_cones: {master} of {name.strip()} has no LEF view")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if value.startswith("{"):
                # a bus pin, most significant bit first
                bits = [identifier(part) for part in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            elif value.strip():
                pins[pin] = identifier(value)
        instances[identifier(name)] = (master, pins)
    return instances, inputs, outputs


def read_functions(liberty_files):
    """Output functions of the cells, as Python expressions over the input pins."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def is_source(master):
    return master.startswith(SOURCE_TYPES)


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.inputs, self.outputs = read_netlist(path, directions)
        self.directions = directions
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.value = {}
        self.support = {}

    def simulate(self, functions, patterns, forced=None):
        """Values of every net on the patterns, as one integer a net, without recursion. A source
        named in forced, as INSTANCE/PIN, takes the value given there."""
        forced = forced or {}
        mask = (1 << patterns) - 1
        self.functions = functions
        self.value = {}
        self.support = {}

        def source_value(key):
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
            return random.Random(seed).getrandbits(patterns)

        def source_support(key):
            digest = hashlib.sha256(("support:" + key).encode()).digest()
            return (1 << (digest[0] % SUPPORT_BITS)) | (1 << (digest[1] % SUPPORT_BITS)) | (1 << (digest[2] % SUPPORT_BITS))

        for net in list(self.driver) + self.inputs:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.value:
                    stack.pop()
                    continue
                if current in self.inputs:
                    self.value[current] = source_value("port:" + current)
                    self.support[current] = source_support("port:" + current)
                    stack.pop()
                    continue
                if current not in self.driver:
                    sys.exit(f"eco_cones: {current} has no driver")
                name, out_pin = self.driver[current]
                master, pins = self.instances[name]
                if master.startswith("TIEHI"):
                    self.value[current] = mask
                    self.support[current] = 0
                elif master.startswith("TIELO"):
                    self.value[current] = 0
                    self.support[current] = 0
                elif f"{name}/{out_pin}" in forced:
                    self.value[current] = forced[f"{name}/{out_pin}"]
                    self.support[current] = source_support(f"source:{name}/{out_pin}")
                elif is_source(master):
                    self.value[current] = source_value(f"source:{name}/{out_pin}")
                    self.support[current] = source_support(f"source:{name}/{out_pin}")
                else:
                    inputs = {pin: input_net for pin, input_net in pins.items()
                              if self.directions[master].get(pin) == "INPUT"}
                    missing = [input_net for input_net in inputs.values() if input_net not in self.value]
                    if missing:
                        stack.extend(missing)
                        continue
                    if out_pin not in functions.get(master, {}):
                        sys.exit(f"eco_cones: no function for {master}/{out_pin}")
                    values = {pin: self.value[input_net] for pin, input_net in inputs.items()}
                    self.value[current] = eval(functions[master][out_pin], {}, {"v": values}) & mask
                    support = 0
                    for input_net in inputs.values():
                        support |= self.support[input_net]
                    self.support[current] = support
                stack.pop()

    def source_key(self, net):
        """Name of the source that drives a net, as the simulation keys it, or None for a gate."""
        if net in self.inputs:
            return "port:" + net
        name, out_pin = self.driver[net]
        master = self.instances[name][0]
        if master.startswith("TIEHI"):
            return "const:1"
        if master.startswith("TIELO"):
            return "const:0"
        if is_source(master):
            return f"source:{name}/{out_pin}"
        return None

    def gate_inputs(self, net):
        name, _ = self.driver[net]
        master, pins = self.instances[name]
        return [input_net for pin, input_net in sorted(pins.items()) if self.directions[master].get(pin) == "INPUT"]

    def support_set(self, net, limit):
        """The sources in the fan-in of a net, or None where they are more than limit."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.supports[current] = frozenset() if key.startswith("const:") else frozenset([key])
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            support = frozenset()
            for input_net in inputs:
                if self.supports[input_net] is None:
                    support = None
                    break
                support = support | self.supports[input_net]
            self.supports[current] = support if support is not None and len(support) <= limit else None
            stack.pop()
        return self.supports[net]

    def evaluate(self, net, values, mask):
        """Value of a net for source values given by key; the cone is evaluated afresh."""
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                memo[current] = mask if key == "const:1" else 0 if key == "const:0" else values[key]
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            missing = [input_net for input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            name, out_pin = self.driver[current]
            master, pins = self.instances[name]
            pin_values = {pin: memo[input_net] for pin, input_net in pins.items()
                          if self.directions[master].get(pin) == "INPUT"}
            memo[current] = eval(self.functions[master][out_pin], {}, {"v": pin_values}) & mask
            stack.pop()
        return memo[net]

    def sinks(self):
        """Input pins of sources (registers, clock gates, macros), with their nets."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if not is_source(master) or master.startswith(("TIEHI", "TIELO")):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "INPUT":
                    result[(name, pin)] = net
        return result


REACH = {}


def reaches_new(netlist, net, new_registers):
    """True where the structural fan-in of the net holds one of the new registers."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in REACH:
            stack.pop()
            continue
        if current not in netlist.driver:
            REACH[current] = False
            stack.pop()
            continue
        name, _ = netlist.driver[current]
        master, pins = netlist.instances[name]
        if is_source(master):
            REACH[current] = name in new_registers
            stack.pop()
            continue
        inputs = [input_net for pin, input_net in pins.items() if netlist.directions[master].get(pin) == "INPUT"]
        missing = [input_net for input_net in inputs if input_net not in REACH]
        if missing:
            stack.extend(missing)
            continue
        REACH[current] = any(REACH[input_net] for input_net in inputs)
        stack.pop()
    return REACH[net]


def reaches_stand_in(netlist, net, memo):
    """True where the fan-in of a net of the patched old netlist holds a substituted input."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current.startswith("eco_input:"):
            memo[current] = True
            stack.pop()
            continue
        if current not in netlist.driver:
            memo[current] = False
            stack.pop()
            continue
        name, _ = netlist.driver[current]
        master, pins = netlist.instances[name]
        if is_source(master):
            memo[current] = False
            stack.pop()
            continue
        inputs = [input_net for pin, input_net in pins.items() if netlist.directions[master].get(pin) == "INPUT"]
        missing = [input_net for input_net in inputs if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = any(memo[input_net] for input_net in inputs)
        stack.pop()
    return memo[net]


def proved_equal(new, new_net, old, old_net, held=None, inverted=False):
    """Exhaustive proof that two nets compute one function of the same sources. Sources named in
    held take the value given there in the new netlist. Nets with more than PROOF_INPUTS sources
    are not proved."""
    held = held or {}
    new_support = new.support_set(new_net, PROOF_INPUTS + len(held))
    old_support = old.support_set(old_net, PROOF_INPUTS)
    if new_support is None or old_support is None:
        return False
    free = sorted(new_support - set(held))
    if set(free) != set(old_support):
        return False
    size = 1 << len(free)
    mask = (1 << size) - 1
    values = {}
    for index, key in enumerate(free):
        values[key] = sum(1 << row for row in range(size) if (row >> index) & 1)
    new_values = dict(values)
    for key, value in held.items():
        new_values[key] = mask if value else 0
    new_value = new.evaluate(new_net, new_values, mask)
    return (new_value ^ (mask if inverted else 0)) == old.evaluate(old_net, values, mask)


def eco_name(name):
    """Name of a copied cell or net: the unit's path is kept and the leaf gets an eco_ prefix."""
    head, dot, leaf = name.rpartition(".")
    return f"{head}{dot}eco_{leaf.lstrip('_')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed design was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed-def", required=True, help="routed design, for the nets it still holds")
    parser.add_argument("--platform", required=True)
    parser.add_argument("-o", "--output", required=True, help="Tcl list of the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout drives and synthesis ties, not compared")
    args = parser.parse_args()

    lef_files = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += glob.glob(os.path.join(args.platform, "lef", "fake*.lef"))
    directions = read_directions(lef_files)
    liberty_files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        liberty_files += glob.glob(os.path.join(args.platform, "lib", "NLDM", f"asap7sc7p5t_{group}_*VT_SS_nldm_*.lib*"))
    functions = read_functions(liberty_files)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old.simulate(functions, PATTERNS)
    new.simulate(functions, PATTERNS)

    # ROUTED NETS
    routed_nets = set()
    with open(args.routed_def) as routed:
        in_nets = False
        for line in routed:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets and line.lstrip().startswith("- "):
                routed_nets.add(line.split()[1])
    if not routed_nets:
        sys.exit(f"eco_cones: no nets read from {args.routed_def}")

    mask = (1 << PATTERNS) - 1
    new_registers = sorted(name for name, (master, _) in new.instances.items()
                           if is_source(master) and not master.startswith(("TIEHI", "TIELO"))
                           and name not in old.instances)
    for name in new_registers:
        if not new.instances[name][0].startswith("DFF"):
            sys.exit(f"eco_cones: new source {name} is a {new.instances[name][0]}, not a flop")

    # LEGACY VALUES
    # The new netlist is simulated again with every new register held at its reset value of 0.
    legacy_forced = {f"{name}/QN": mask for name in new_registers}
    legacy = Netlist.__new__(Netlist)
    legacy.__dict__.update(new.__dict__)
    legacy.simulate(functions, PATTERNS, legacy_forced)

    def usable(value):
        ones = bin(value).count("1")
        return RARE <= ones <= PATTERNS - RARE

    # UNIT INPUTS
    # A unit is the first level of a cell's name. Its inputs are the nets that its cells read and
    # that a cell of another unit or a port drives.
    def unit_of(name):
        return name.split(".")[0] if "." in name else None

    def unit_inputs(netlist):
        inputs = collections.defaultdict(lambda: collections.defaultdict(list))
        for name, (master, pins) in netlist.instances.items():
            unit = unit_of(name)
            if unit is None:
                continue
            for pin, net in pins.items():
                if netlist.directions[master].get(pin) != "INPUT":
                    continue
                driver = netlist.driver.get(net)
                if driver is None or unit_of(driver[0]) != unit:
                    inputs[unit][net].append((name, pin))
        return inputs

    old_inputs = unit_inputs(old)
    new_inputs = unit_inputs(new)

    # INPUT SUBSTITUTION
    # A unit input of the old netlist that the new one no longer offers the unit, while the new one
    # offers an input that equals it with the new registers at reset, is taken to be that input
    # changed. Its loads in the unit move to the new input, or to its inverse, and the unit's own
    # gates stay as they are.
    substitutions = []
    for unit in sorted(old_inputs):
        offered = {}
        for net in new_inputs.get(unit, {}):
            offered.setdefault(new.value[net], []).append(net)
        changed_inputs = {}
        for net in new_inputs.get(unit, {}):
            if new.value[net] != legacy.value[net]:
                changed_inputs.setdefault(legacy.value[net], []).append((net, False))
                changed_inputs.setdefault(mask ^ legacy.value[net], []).append((net, True))
        for net, loads in sorted(old_inputs[unit].items()):
            value = old.value[net]
            if value in offered or not usable(value) or value not in changed_inputs:
                continue
            candidates = changed_inputs[value]
            if len({candidate for candidate, _ in candidates}) != 1:
                sys.exit(f"eco_cones: {unit} input {net} matches several changed inputs")
            new_net, inverted = candidates[0]
            # an input that is not proved stays, and the sinks behind it get their cones copied
            held = {f"source:{name}/QN": 1 for name in new_registers}
            if proved_equal(new, new_net, old, net, held, inverted):
                substitutions.append((unit, net, new_net, inverted, loads))

    # PATCHED OLD NETLIST
    # The old netlist with the substitutions applied, simulated again: the new inputs take their
    # values from the new netlist.
    patched = Netlist.__new__(Netlist)
    patched.__dict__.update(old.__dict__)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    patched.driver = dict(old.driver)
    forced = {}
    for unit, net, new_net, inverted, loads in substitutions:
        stand_in = f"eco_input:{new_net}:{int(inverted)}"
        patched.instances[stand_in] = ("DFFHQNx1_ASAP7_75t_R", {"QN": stand_in})
        patched.driver[stand_in] = (stand_in, "QN")
        forced[f"{stand_in}/QN"] = new.value[new_net] ^ (mask if inverted else 0)
        for name, pin in loads:
            patched.instances[name][1][pin] = stand_in
    patched.simulate(functions, PATTERNS, forced)

    # CHANGED AND NEW SINKS
    # A sink changed where its values differ from those of the patched old netlist. A difference
    # that needs a rare pattern is not seen on random ones, so a sink whose new fan-in reaches a new
    # register while its patched old fan-in does not is taken as changed too.
    old_sinks = old.sinks()
    patched_reach = {}
    changed = []
    for (name, pin), net in sorted(new.sinks().items()):
        if (name, pin) not in old_sinks:
            changed.append((name, pin, net))
            continue
        old_net = patched.instances[name][1][pin]
        if new.value[net] != patched.value[old_net]:
            changed.append((name, pin, net))
        elif reaches_new(new, net, new_registers) and not reaches_stand_in(patched, old_net, patched_reach):
            changed.append((name, pin, net))
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if new.value.get(port) != old.value.get(port):
            sys.exit(f"eco_cones: output port {port} changed, which this ECO does not handle")

    # OLD NETS FOR REUSE
    old_net_of = {}
    for net in sorted(old.driver):
        if net in routed_nets and usable(old.value[net]):
            if not is_source(old.instances[old.driver[net][0]][0]):
                old_net_of.setdefault((old.value[net], old.support[net]), net)

    # CONE COPY
    # Each net is resolved once: to a net of the routed design, to the output of a new register, or
    # to the output of a copied gate, whose inputs are resolved in turn.
    cells = {}
    connections = []
    resolved = {}
    reused = set()
    unproved = set()

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            if current in new.inputs:
                resolved[current] = ("port", current)
                stack.pop()
                continue
            name, out_pin = new.driver[current]
            master = new.instances[name][0]
            if is_source(master) and not master.startswith(("TIEHI", "TIELO")):
                resolved[current] = eco_name(current) if name in new_registers else ("pin", f"{name}/{out_pin}")
                stack.pop()
                continue
            key = (new.value[current], new.support[current])
            if (key in old_net_of and not reaches_new(new, current, new_registers)
                    and proved_equal(new, current, old, old_net_of[key])):
                resolved[current] = old_net_of[key]
                reused.add(old_net_of[key])
                stack.pop()
                continue
            if key in old_net_of:
                unproved.add(current)
            name, out_pin = new.driver[current]
            master, pins = new.instances[name]
            inputs = [(pin, input_net) for pin, input_net in sorted(pins.items())
                      if directions[master].get(pin) == "INPUT"]
            missing = [input_net for _, input_net in inputs if input_net not in resolved]
            if missing:
                stack.extend(missing)
                continue
            cell = eco_name(name)
            if cell not in cells:
                cells[cell] = master
                for pin, input_net in inputs:
                    connections.append((cell, pin, resolved[input_net]))
                for pin, output_net in sorted(pins.items()):
                    if directions[master].get(pin) == "OUTPUT":
                        connections.append((cell, pin, eco_name(output_net)))
            resolved[current] = eco_name(current)
            stack.pop()
        return resolved[net]

    # the outputs of the new registers drive their own nets
    for name in new_registers:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "OUTPUT":
                connections.append((name, pin, eco_name(net)))

    targets = []
    for name, pin, net in changed:
        targets.append((name, pin, resolve(net)))
    inverters = 0
    moved_loads = []
    for unit, net, new_net, inverted, loads in substitutions:
        target = resolve(new_net)
        if inverted:
            inverter = eco_name(f"{unit}.input_inverter_{inverters}")
            inverters += 1
            cells[inverter] = "INVx2_ASAP7_75t_R"
            connections.append((inverter, "A", target))
            connections.append((inverter, "Y", inverter + "_y"))
            target = inverter + "_y"
        for name, pin in loads:
            master, pins = old.instances[name]
            others = sorted(other_net for other_pin, other_net in pins.items()
                            if other_pin != pin and directions[master].get(other_pin) == "INPUT")
            moved_loads.append((name, pin, net, target, others))

    # TCL LIST
    def tcl_net(value):
        if isinstance(value, tuple):
            return "{%s {%s}}" % value
        return "{net {%s}}" % value

    with open(args.output, "w") as out:
        out.write("# generated by flow/eco_cones.py from the old and new synthesized netlists\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = new.instances[name]
            out.write("    {{%s} %s}\n" % (name, master))
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell, master in sorted(cells.items()):
            out.write("    {{%s} %s}\n" % (cell, master))
        out.write("}\n")
        out.write("set eco_connections {\n")
        for cell, pin, value in connections:
            out.write("    {{%s} %s %s}\n" % (cell, pin, tcl_net(value)))
        out.write("}\n")
        out.write("set eco_moved_loads {\n")
        for name, pin, net, value, others in moved_loads:
            out.write("    {{%s} %s {%s} %s {%s}}\n" % (name, pin, net, tcl_net(value), " ".join(others)))
        out.write("}\n")
        out.write("set eco_sinks {\n")
        for name, pin, value in targets:
            out.write("    {{%s} %s %s}\n" % (name, pin, tcl_net(value)))
        out.write("}\n")

    by_unit = collections.Counter(cell.split(".")[0] if "." in cell else "(top)" for cell in cells)
    sinks_by_unit = collections.Counter(name.split(".")[0] for name, _, _ in changed)
    with open(args.report, "w") as report:
        report.write(f"old netlist {args.old}: {len(old.instances)} cells\n")
        report.write(f"new netlist {args.new}: {len(new.instances)} cells\n")
        report.write(f"new registers {len(new_registers)}\n")
        report.write(f"changed sinks {len(changed)} (new registers' pins included)\n")
        report.write(f"unit inputs substituted {len(substitutions)}, loads moved {len(moved_loads)}\n")
        for unit, net, new_net, inverted, loads in substitutions:
            report.write(f"  {unit}: {net} -> {'not ' if inverted else ''}{new_net}, {len(loads)} loads\n")
        report.write(f"copied gates {len(cells)}\n")
        report.write(f"reused nets of the routed design {len(reused)}, each proved over its sources\n")
        report.write(f"nets equal on the patterns but not proved, and copied {len(unproved)}\n")
        report.write("copied gates by unit\n")
        for unit, count in sorted(by_unit.items()):
            report.write(f"  {unit} {count}\n")
        report.write("changed sinks by unit\n")
        for unit, count in sorted(sinks_by_unit.items()):
            report.write(f"  {unit} {count}\n")
        report.write("changed sinks\n")
        for name, pin, _ in changed:
            report.write(f"  {name}/{pin}\n")
    print(open(args.report).read().split("changed sinks\n")[0], end="")


if __name__ == "__main__":
    main()
