#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change adds or changes.

Reads the base's and the new synthesized netlists (flat, as Yosys writes them),
takes the registers that only the new one has and those that --changed names,
and writes the combinational cells of their fan-in cones with every
connection, and what drives each net that the cones read, for
flow/eco/patch.tcl to copy into the base database.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|\$_\w*DFF|\$_DLATCH)")


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)(\[\d+(?::\d+)?\])?|(\d+'[hbd][0-9a-fA-FxXzZ]+)")


def split_bits(text, widths):
    """The bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    bits = []
    for match in TOKEN.finditer(text + " "):
        escaped, plain, select, constant = match.groups()
        if constant:
            size, value = constant.split("'")
            if value[0] == "d":
                digits = format(int(value[1:]), "b")
            else:
                width = 4 if value[0] == "h" else 1
                digits = "".join(format(int(digit, 16), "0%db" % width) if digit in "0123456789abcdefABCDEF"
                                 else digit.lower() * width for digit in value[1:])
            digits = digits.rjust(int(size), "0")[-int(size):]
            bits.extend("1'b" + digit for digit in digits)
        else:
            name = escaped if escaped else plain
            if select and ":" in select:
                high, low = (int(value) for value in select[1:-1].split(":"))
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
            elif select:
                bits.append(name + select)
            elif name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
            else:
                bits.append(name)
    return bits


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    widths = {}
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;",
                                            body, re.M):
        name = name.lstrip("\\")
        if high:
            widths[name] = (int(high), int(low))
        if kind in ("input", "output"):
            ports[name] = kind
    instances = {}
    for master, name, connections in re.findall(r"^\s*(\\\S+|\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        master = master.lstrip("\\")
        name = name.lstrip("\\")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = split_bits(value, widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        instances[name] = (master, pins)
    drivers = {}
    for port, kind in ports.items():
        if kind != "input":
            continue
        if port in widths:
            high, low = widths[port]
            for index in range(min(high, low), max(high, low) + 1):
                drivers["%s[%d]" % (port, index)] = ("port", port + "[%d]" % index, None)
        else:
            drivers[port] = ("port", port, None)
    for name, (master, pins) in instances.items():
        known = directions.get(master)
        if known is None and master.startswith("$_"):
            known = {pin: "output" if pin in ("Y", "Q") else "input" for pin in pins}
            directions[master] = known
        if known is None:
            sys.exit("cones: %s: no LEF for %s (%s)" % (path, master, name))
        for pin, net in pins.items():
            base_pin = pin.split("[")[0] if pin not in known else pin
            direction = known.get(pin, known.get(base_pin))
            if direction is None:
                sys.exit("cones: %s: %s has no pin %s" % (path, master, pin))
            if direction == "output" and not net.startswith("1'b"):
                drivers[net] = ("cell", name, pin)
    return instances, drivers


def is_boundary(instances, name):
    master = instances[name][0]
    return SEQUENTIAL.match(master) or master.startswith("fakeram") or master.startswith("fakeregfile") \
        or master.startswith("chest_")


class Cones:
    def __init__(self, instances, drivers, directions):
        self.instances = instances
        self.drivers = drivers
        self.directions = directions

    def inputs(self, name):
        master, pins = self.instances[name]
        known = self.directions[master]
        return sorted((pin, net) for pin, net in pins.items() if known.get(pin) == "input")

    def cells(self, nets):
        """The combinational cells that drive the nets, back to the boundary."""
        found = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell" or is_boundary(self.instances, driver[1]):
                continue
            if driver[1] in seen:
                continue
            seen.add(driver[1])
            found.append(driver[1])
            stack.extend(input_net for _, input_net in self.inputs(driver[1]))
        return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--new", required=True, help="the new synthesized netlist")
    parser.add_argument("--changed", required=True, help="patterns of the registers whose function changes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    base_instances, base_drivers = read_netlist(arguments.base, directions)
    new_instances, new_drivers = read_netlist(arguments.new, directions)
    new = Cones(new_instances, new_drivers, directions)

    def registers(instances):
        return {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)}

    base_registers = registers(base_instances)
    new_registers = registers(new_instances)
    removed = sorted(base_registers - new_registers)
    if removed:
        sys.exit("cones: the new netlist lacks %d registers of the base, such as %s" % (len(removed), removed[0]))
    added = sorted(new_registers - base_registers)

    # the changed registers are named by the change itself. ABC maps the whole
    # netlist again, so the cones of unchanged registers differ from the base's
    # in structure and cannot show which ones changed. equivalence of the
    # patched database with the new netlist shows any that the list misses
    patterns = [line.split()[0] for line in open(arguments.changed) if line.strip() and not line.startswith("#")]
    changed = sorted(name for name in new_registers & base_registers
                     if any(re.fullmatch(pattern, name) for pattern in patterns))
    for pattern in patterns:
        if not any(re.fullmatch(pattern, name) for name in changed):
            sys.exit("cones: no register of both netlists matches %s" % pattern)
    for name in added + changed:
        master = new_instances[name][0]
        clock = new_instances[name][1].get("CLK")
        if master.startswith("ICG"):
            sys.exit("cones: the change adds or changes clock gate %s" % name)
        if name in added and clock != "core_clk":
            sys.exit("cones: new register %s is clocked by %s, not by core_clk" % (name, clock))

    roots = []
    for name in added + changed:
        for pin, net in new.inputs(name):
            if pin != "CLK":
                roots.append(net)
    cells = new.cells(roots)

    # every net that a copied cell or a register input reads, and what drives it
    boundary = {}
    for name in cells + added + changed:
        for pin, net in new.inputs(name):
            if pin == "CLK" and name not in cells:
                continue
            driver = new_drivers.get(net)
            if net.startswith("1'b"):
                boundary[net] = ("constant", net, "")
            elif driver is None:
                sys.exit("cones: net %s has no driver" % net)
            elif driver[0] == "port":
                boundary[net] = ("port", driver[1], "")
            elif is_boundary(new_instances, driver[1]):
                boundary[net] = ("register" if driver[1] in base_registers else
                                 "new" if driver[1] in added else "macro", driver[1], driver[2])
    with open(arguments.output, "w") as handle:
        for name in added:
            master, pins = new_instances[name]
            handle.write("added %s %s %s\n" % (name, master, " ".join(
                "%s=%s" % (pin, net) for pin, net in sorted(pins.items()))))
        for name in changed:
            master, pins = new_instances[name]
            handle.write("changed %s %s %s\n" % (name, master, " ".join(
                "%s=%s" % (pin, net) for pin, net in sorted(pins.items()))))
        for name in cells:
            master, pins = new_instances[name]
            handle.write("cell %s %s %s\n" % (name, master, " ".join(
                "%s=%s" % (pin, net) for pin, net in sorted(pins.items()))))
        for net, (kind, name, pin) in sorted(boundary.items()):
            handle.write("boundary %s %s %s %s\n" % (net, kind, name, pin))
    print("cones: %d registers added, %d changed, %d cells in their cones, %d boundary nets" % (
        len(added), len(changed), len(cells), len(boundary)))
    for name in changed:
        print("cones: changed %s" % name)


if __name__ == "__main__":
    main()
