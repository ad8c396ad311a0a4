#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# word-level and gate-level storage of the elaborated design
STATE_TYPE = re.compile(
    r"^\$(dff|dffe|sdff|sdffe|sdffce|adff|adffe|aldff|aldffe|dffsr|dffsre|dlatch|adlatch|dlatchsr|sr|ff|mem\w*)$"
    r"|^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR|FF)_")
STATE_ASYNC_PINS = {"ARST", "SET", "CLR", "ALOAD", "AD", "R", "S"}
CELL_ASYNC_PINS = {"SETN", "RESETN", "SET", "RESET"}
SYNC_FIRST = re.compile(r"(^|\.)u_\w*sync\.u_stage1$")
SYNC_SECOND = re.compile(r"(^|\.)u_\w*sync\.u_stage2$")
BYPASS = re.compile(r"(^|\.)u_reset_\w+\.u_bypass\.u_cell$")


def fail(message):
    print(f"RESET ASSERT FAIL: {message}")
    sys.exit(1)


def elaborate(files, blackboxes, liberties, top, out):
    script = []
    for liberty in liberties:
        script.append(f"read_liberty -lib {liberty}")
    for model in blackboxes:
        script.append(f"read_verilog -sv -lib {model}")
    script.append(f"read_slang {' '.join(files)} --top {top}")
    script += ["proc", "flatten", "opt_clean", f"write_json {out}"]
    log = out + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out):
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"elaboration failed (exit {result.returncode}), see {log}")


def is_state(cell):
    kind = cell["type"]
    if kind.startswith("$"):
        return bool(STATE_TYPE.match(kind))
    # library cells and macros: anything clocked
    return any(pin.upper() == "CLK" for pin in cell["connections"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/ in the design's file list")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = [re.sub(r"^rtl/", args.rtl.rstrip("/") + "/", name) for name in design["files"]]
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    for name in files + args.liberty + args.blackbox:
        if not os.path.exists(name):
            fail(f"missing input {name}")
    if not args.liberty:
        fail("no liberty file for the cells that the RTL instantiates")

    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "elaborated.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    elaborate(files, args.blackbox, args.liberty, design["top"], netlist)
    with open(netlist) as handle:
        module = json.load(handle)["modules"].get(design["top"])
    if module is None:
        fail(f"top {design['top']} not in the elaborated design")
    cells = module["cells"]

    # asynchronous storage
    problems = []
    registers = 0
    for name, cell in sorted(cells.items()):
        if not is_state(cell):
            continue
        registers += 1
        pins = set(cell["connections"])
        if cell["type"].startswith("$"):
            found = sorted(pins & STATE_ASYNC_PINS)
        else:
            found = sorted(pin for pin in pins if pin.upper() in CELL_ASYNC_PINS)
        if found:
            problems.append(f"{name} ({cell['type']}) has asynchronous pins {', '.join(found)}")
    if registers == 0:
        fail("no register found in the elaborated design")

    # fanout of every net bit
    readers = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                fail(f"{name} ({cell['type']}) pin {pin} has no direction")
            if directions[pin] == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append((name, pin))

    # forward cone of each reset pin through logic, up to storage
    ports = module["ports"]
    first_stages = set()
    bypasses = set()
    for reset in resets:
        if reset not in ports:
            fail(f"reset pin {reset} is not a port of {design['top']}")
        todo = [bit for bit in ports[reset]["bits"] if isinstance(bit, int)]
        seen = set(todo)
        while todo:
            bit = todo.pop()
            for name, pin in readers[bit]:
                cell = cells[name]
                if is_state(cell):
                    if SYNC_FIRST.search(name) and pin == "D" and not cell["type"].startswith("$"):
                        first_stages.add(name)
                    else:
                        problems.append(f"{reset} reaches {name}.{pin} ({cell['type']}) without a synchronizer")
                    continue
                if BYPASS.search(name) and pin == "B1":
                    bypasses.add(name)
                    continue
                for out_pin, direction in cell["port_directions"].items():
                    if direction != "output":
                        continue
                    for out_bit in cell["connections"][out_pin]:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            todo.append(out_bit)
    if not first_stages:
        problems.append("no reset pin reaches a synchronizer's first stage")

    # each first stage feeds its second stage alone
    for name in sorted(first_stages):
        cell = cells[name]
        outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        loads = set()
        for pin in outputs:
            for bit in cell["connections"][pin]:
                loads.update(readers[bit])
        second = [(load, pin) for load, pin in loads if SYNC_SECOND.search(load) and pin == "D"]
        if len(loads) != 1 or len(second) != 1 or second[0][0].rsplit(".", 1)[0] != name.rsplit(".", 1)[0]:
            problems.append(f"{name} feeds {sorted(loads)}, not its own second stage alone")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problems in {registers} storage cells")
    print(f"RESET ASSERT PASS: {registers} storage cells, none asynchronous; reset pins reach "
          f"{len(first_stages)} synchronizer first stages and {len(bypasses)} test bypasses only")


if __name__ == "__main__":
    main()
