#!/usr/bin/env python3
"""Find the registers whose reset value a metal-only change alters, and write the change for the
netlist stage.

Synthesis names a register after its RTL name with a suffix for its kind and reset value
($_SDFFE_PP1P_), so a new reset value renames the flop. Registers are therefore matched by the RTL
name without the suffix. Both netlists must hold the same registers, of the same kind, and may
differ only in reset values. Both are then simulated on the same random patterns, every register
and port a source under its RTL name, to show which register inputs changed: these must be exactly
the D pins of the changed bits, and each new D must equal the old D with the reset applied,
old D or rst for a bit that now resets to 1, old D and not rst for one that now resets to 0. The
sign-off's equivalence check proves the layout against the new netlist.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, is_source, read_directions, read_functions  # noqa: E402

PATTERNS = 8192
SUFFIX = re.compile(r"^(.*)\$_([A-Z]+)_([A-Z0-9]+)_$")


def split_register(name):
    """RTL name, kind and reset value of a synthesized register, or None for another cell."""
    match = SUFFIX.match(name)
    if not match:
        return None
    base, kind, flags = match.groups()
    digits = re.findall(r"[01]", flags)
    return base, kind, re.sub(r"[01]", "v", flags), digits[0] if digits else None


def by_rtl_name(netlist):
    """Rename every register to its RTL name, so that both netlists key their sources alike."""
    renamed = {}
    for name, entry in netlist.instances.items():
        parts = split_register(name)
        renamed[parts[0] if parts and is_source(entry[0]) else name] = entry
    netlist.instances = renamed
    netlist.driver = {}
    for name, (master, pins) in renamed.items():
        for pin, net in pins.items():
            if netlist.directions[master].get(pin) == "OUTPUT":
                netlist.driver[net] = (name, pin)


def registers(netlist):
    result = {}
    for name, (master, _) in netlist.instances.items():
        parts = split_register(name)
        if parts and is_source(master):
            result[parts[0]] = (name,) + parts[1:]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--reset", required=True, help="RTL name of the register that drives the synchronous reset")
    parser.add_argument("--platform", required=True)
    parser.add_argument("-o", "--output", required=True, help="Tcl list of the changed bits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef")))
    directions = read_directions(lefs)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    # REGISTERS BY RTL NAME
    old_registers = registers(old)
    new_registers = registers(new)
    faults = []
    for base in sorted(set(old_registers) ^ set(new_registers)):
        faults.append(f"{base} is only in the {'old' if base in old_registers else 'new'} netlist")
    changes = []
    for base in sorted(set(old_registers) & set(new_registers)):
        old_name, old_kind, old_flags, old_value = old_registers[base]
        new_name, new_kind, new_flags, new_value = new_registers[base]
        if (old_kind, old_flags) != (new_kind, new_flags):
            faults.append(f"{base} changes kind, {old_name} to {new_name}")
        elif old_value != new_value:
            if old_value is None or new_value is None:
                faults.append(f"{base} gains or loses a reset, {old_name} to {new_name}")
            else:
                changes.append((base, old_name, new_name, old_value, new_value))
    if faults:
        sys.exit("metal_eco_change: the change is not one of reset values only:\n  " + "\n  ".join(faults))
    if not changes:
        sys.exit("metal_eco_change: no register changes its reset value")

    # FUNCTION
    liberty = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    liberty += sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_LVT_SS_nldm_*.lib*")))
    liberty += sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_SLVT_SS_nldm_*.lib*")))
    functions = read_functions(liberty)
    by_rtl_name(old)
    by_rtl_name(new)
    old.simulate(functions, PATTERNS)
    new.simulate(functions, PATTERNS)
    mask = (1 << PATTERNS) - 1

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    if set(old_sinks) != set(new_sinks):
        sys.exit("metal_eco_change: the register, clock gate and macro pins differ between the netlists")
    changed_sinks = sorted(key for key, net in new_sinks.items() if new.value[net] != old.value[old_sinks[key]])
    expected = sorted((base, "D") for base, *_ in changes)
    if changed_sinks != expected:
        extra = sorted(set(changed_sinks) - set(expected))
        missing = sorted(set(expected) - set(changed_sinks))
        sys.exit(f"metal_eco_change: changed sinks other than the changed bits' D pins: extra {extra}, unchanged {missing}")

    if args.reset not in old.instances:
        sys.exit(f"metal_eco_change: no reset register {args.reset}")
    reset_master, reset_pins = old.instances[args.reset]
    reset_output = "QN" if "QN" in reset_pins else "Q"
    reset = old.value[reset_pins[reset_output]]
    if reset_output == "QN":
        reset = ~reset & mask
    if reset in (0, mask):
        sys.exit("metal_eco_change: the reset is constant on the patterns")
    for base, _, _, old_value, new_value in changes:
        old_d = old.value[old_sinks[(base, "D")]]
        new_d = new.value[new_sinks[(base, "D")]]
        applied = (old_d | reset) if new_value == "1" else (old_d & ~reset & mask)
        if new_d != applied:
            sys.exit(f"metal_eco_change: the new D of {base} is not the old D with its new reset value")

    # CHANGE
    with open(args.output, "w") as output:
        output.write("# Written by flow/metal_eco_change.py: the registers that change their reset value,\n")
        output.write("# as {instance of the base layout} {RTL name} {old value} {new value}.\n")
        output.write(f"set metal_eco_reset_register {{{args.reset}}}\n")
        output.write("set metal_eco_bits {\n")
        for base, old_name, _, old_value, new_value in changes:
            output.write(f"    {{{old_name}}} {{{base}}} {old_value} {new_value}\n")
        output.write("}\n")
    with open(args.report, "w") as report:
        report.write(f"registers matched by RTL name {len(old_registers)}\n")
        report.write(f"reset values changed {len(changes)}\n")
        report.write(f"changed sinks {len(changed_sinks)}, exactly the D pins of the changed bits "
                     f"on {PATTERNS} random patterns\n")
        report.write("bit\told\tnew\tbase instance\tnew instance\n")
        for base, old_name, new_name, old_value, new_value in changes:
            report.write(f"{base}\t{old_value}\t{new_value}\t{old_name}\t{new_name}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
