#!/usr/bin/env python3
"""Carry the activity of an RTL simulation onto the registers of a routed netlist."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\(|\)|[^\s()]+")
WINDOW = re.compile(r"^ACTIVITY (\S+) window ([0-9.]+) ns to ([0-9.]+) ns, (\d+) root cycles")
SIGNAL = re.compile(r"^([^\[]+)((?:\[\d+\])*)$")
REGISTER = re.compile(r"^\s*(SDFH\w+)\s+\\?(\S+)\s*\(")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")


def fail(message):
    print(f"FAIL  activity: {message}")
    sys.exit(1)


def read_window(path):
    with open(path) as file:
        for line in file:
            match = WINDOW.match(line)
            if match:
                start = float(match.group(2)) * 1000
                end = float(match.group(3)) * 1000
                return match.group(1), start, end, int(match.group(4))
    fail(f"{path}: no ACTIVITY window line")


def read_saif(path, scope):
    """Every bit under the scope as {path/name[index]: (high time, toggles)}, with
    all indices of a signal flattened row-major into one."""
    with open(path) as file:
        tokens = TOKEN.findall(file.read())
    raw = {}
    stack = []
    duration = None
    index = 0
    instances = []
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                instances.append(tokens[index + 2].replace("\\", ""))
                stack.append("instance")
                index += 3
                continue
            if keyword == "DURATION":
                duration = float(tokens[index + 2])
            if keyword in ("NET", "PORT", "SAIFILE"):
                stack.append("group")
                index += 2
                continue
            if stack and stack[-1] == "group" and keyword not in ("DURATION", "TIMESCALE", "SAIFVERSION",
                                                               "DIRECTION", "PROGRAM_NAME", "DIVIDER",
                                                               "DESIGN", "DATE", "VENDOR", "VERSION"):
                # one signal: (NAME (T0 n) (T1 n) ... (TC n))
                name = keyword.replace("\\", "")
                fields = {}
                cursor = index + 2
                while tokens[cursor] == "(":
                    fields[tokens[cursor + 1]] = float(tokens[cursor + 2])
                    cursor += 4
                raw[("/".join(instances), name)] = (fields.get("T1", 0.0), fields.get("TC", 0.0))
                index = cursor + 1
                continue
            stack.append("other")
            index += 1
            continue
        if token == ")":
            if stack and stack.pop() == "instance":
                instances.pop()
        index += 1
    if duration is None:
        fail(f"{path}: no DURATION")

    prefix = scope.strip("/") + "/"
    shapes = defaultdict(list)
    for (path_name, name), value in raw.items():
        if not (path_name + "/").startswith(prefix):
            continue
        match = SIGNAL.match(name)
        if match:
            indices = [int(item) for item in re.findall(r"\[(\d+)\]", match.group(2))]
            shapes[(path_name, match.group(1))].append((indices, value))
    bits = {}
    for (path_name, base), entries in shapes.items():
        local = path_name[len(prefix):]
        depth = max(len(indices) for indices, _ in entries)
        sizes = [max(indices[level] for indices, _ in entries) + 1 for level in range(depth)]
        for indices, value in entries:
            if len(indices) != depth:
                continue
            flat = 0
            for level in range(depth):
                flat = flat * sizes[level] + indices[level]
            text = f"{base}[{flat}]" if depth else base
            bits[f"{local}/{text}" if local else text] = value
    return bits, duration


def read_netlist(path):
    """Register instances, the instances of each cell type and the input bits."""
    registers = []
    instances = defaultdict(list)
    inputs = []
    with open(path) as file:
        for line in file:
            match = REGISTER.match(line)
            if match:
                registers.append(match.group(2))
                continue
            match = re.match(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                if match.group(1) is None:
                    inputs.append(match.group(3))
                else:
                    high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
                    inputs += [f"{match.group(3)}[{bit}]" for bit in range(low, high + 1)]
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                instances[match.group(1)].append(match.group(2))
    return registers, instances, inputs


def rtl_path(name):
    """Synthesis joins the RTL path with dots and adds the register type."""
    name = re.sub(r"\$_\w+_$", "", name)
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def register_keys(names):
    """RTL keys of register names, with their indices flattened row-major
    over the ranges that the netlist itself shows."""
    split = []
    ranges = defaultdict(list)
    for name in names:
        parts = rtl_path(name)
        match = SIGNAL.match(parts[-1]) if parts else None
        indices = [int(item) for item in re.findall(r"\[(\d+)\]", match.group(2))] if match else []
        base = "/".join(parts[:-1] + [match.group(1) if match else parts[-1] if parts else name])
        split.append((base, indices))
        for level, value in enumerate(indices):
            if len(ranges[base]) <= level:
                ranges[base].append(0)
            ranges[base][level] = max(ranges[base][level], value + 1)
    keys = []
    for base, indices in split:
        flat = 0
        for level, value in enumerate(indices):
            flat = flat * ranges[base][level] + value
        keys.append(f"{base}[{flat}]" if indices else base)
    return keys


def rtl_key(name):
    return "/".join(rtl_path(name))


def tcl_name(name):
    return re.sub(r"([\[\]\\$])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--window", required=True, help="the simulator log with the ACTIVITY window line")
    parser.add_argument("--scope", default="rro_activity_tb/u_tb/dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], nargs=2, metavar=("CELL", "NETLIST"),
                        help="a hardened block and its netlist")
    parser.add_argument("--outputs", action="append", default=[], nargs=2, metavar=("CELL", "PIN"),
                        help="an output of a macro model in the simulation, such as a memory's read data")
    parser.add_argument("--clocks", nargs="*", default=[], help="clock inputs, which timing sets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run, start, end, cycles = read_window(args.window)
    bits, duration = read_saif(args.saif, args.scope)
    window = end - start
    if window <= 0 or abs(duration - end) > 1:
        fail(f"{args.saif}: window {start:.0f} to {end:.0f} ps does not end at its duration {duration:.0f} ps")

    # registers of the top and of every instance of a block, by RTL name
    registers, instances, inputs = read_netlist(args.netlist)
    names = list(zip(registers, register_keys(registers)))
    for cell, netlist in args.block:
        block_registers, _, _ = read_netlist(netlist)
        block_keys = register_keys(block_registers)
        for instance in instances.get(cell, []):
            names += [(f"{instance}/{name}", f"{instance}/{key}") for name, key in zip(block_registers, block_keys)]

    # Dumping starts inside the run, so a bit that is high at the start counts
    # one toggle too many. A bit high all through the window is taken as steady.
    groups = defaultdict(list)
    missing = []
    for name, key in names:
        # a register cell placed in the RTL is traced with its own QN
        cell_output = "/".join(rtl_path(name)) + "/QN"
        if key in bits:
            high, toggles = bits[key]
            high = window - high
        elif cell_output in bits:
            high, toggles = bits[cell_output]
        else:
            missing.append(name)
            continue
        if toggles == 1 and (high >= window - 1 or high <= 1):
            toggles = 0
        density = toggles / window
        duty = min(1.0, max(0.0, high / window))
        groups[(f"{density:.6e}", f"{duty:.4f}")].append(f"{name}/QN")

    def activity(key):
        high, toggles = bits[key]
        if toggles == 1 and high >= window - 1:
            toggles = 0
        return toggles, toggles / window, min(1.0, high / window)

    ports = [(port, *activity(port)[1:]) for port in inputs if port in bits and port not in args.clocks]
    missing_ports = [port for port in inputs if port not in bits and port not in args.clocks]

    macro_pins = []
    for cell, pin in args.outputs:
        for instance in instances.get(cell, []):
            prefix = rtl_key(instance) + "/"
            for key in bits:
                if key.startswith(prefix) and re.match(rf"^{re.escape(pin)}(\[\d+\])?$", key[len(prefix):]):
                    macro_pins.append((f"{instance}/{key[len(prefix):]}", *activity(key)[1:]))

    # clock gates placed in the RTL, with the toggles of their outputs
    gates = []
    for cell, members in instances.items():
        if cell.startswith("ICG"):
            for instance in members:
                key = rtl_key(instance) + "/GCLK"
                if key in bits:
                    gates.append((instance, activity(key)[0]))

    with open(args.out, "w") as file:
        file.write(f"# generated by scripts/saif_activity.py from {args.saif}\n")
        file.write(f"set activity_run {run}\n")
        file.write(f"set activity_window_ps {window:.0f}\n")
        file.write(f"set activity_registers {len(names)}\n")
        file.write(f"set activity_matched {len(names) - len(missing)}\n")
        file.write(f"set activity_missing {{{' '.join(tcl_name(name) for name in missing[:20])}}}\n")
        for (density, duty), pins in sorted(groups.items()):
            for first in range(0, len(pins), 2000):
                chunk = " ".join(tcl_name(pin) for pin in pins[first:first + 2000])
                file.write(f"set_power_activity -density {density} -duty {duty} -pins [get_pins {{{chunk}}}]\n")
        for port, density, duty in ports:
            file.write(f"set_power_activity -density {density:.6e} -duty {duty:.4f} -input_ports [get_ports {{{tcl_name(port)}}}]\n")
        for pin, density, duty in macro_pins:
            file.write(f"set_power_activity -density {density:.6e} -duty {duty:.4f} -pins [get_pins {{{tcl_name(pin)}}}]\n")
        file.write(f"set activity_ports {len(ports)}\n")
        file.write(f"set activity_missing_ports {len(missing_ports)}\n")
        file.write(f"set activity_macro_pins {len(macro_pins)}\n")
        file.write("set activity_gates {" + " ".join(f"{{{tcl_name(name)} {count:.0f}}}" for name, count in gates) + "}\n")
        file.write("set activity_clocks {" + " ".join(f"{{{tcl_name(port)} {activity(port)[0]:.0f}}}"
                                                      for port in args.clocks if port in bits) + "}\n")
    print(f"{run}: {len(names) - len(missing)} of {len(names)} registers matched, {len(ports)} of "
          f"{len(ports) + len(missing_ports)} input bits, {len(macro_pins)} macro outputs, {len(gates)} clock gates, "
          f"window {window:.0f} ps ({cycles} root cycles), wrote {args.out}")


if __name__ == "__main__":
    main()
