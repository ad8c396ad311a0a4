#!/usr/bin/env python3
"""Buffers of a routed level by the stage that added them, their class and the endpoints they serve."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["hold", "setup", "slew", "length", "ports", "clock", "tie/other"]
ENDPOINTS = ["flop D", "scan input", "scan enable", "memory input", "lane input", "output port",
             "gate enable", "clock pin", "other"]
SOURCES = ["logic", "flop", "memory output", "lane output", "input port", "clock gate", "tie"]

# instance names that the flow's steps give to the cells they insert
NAMES = [
    ("hold", r"hold"),
    ("setup", r"rebuffer|split|setup"),
    ("slew", r"load_slew|max_cap|fanout|slew"),
    ("length", r"max_length|wire"),
    ("ports", r"input|output|port_buffer"),
    ("clock", r"clkbuf|clkinv|clkload|cts|clock"),
]
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|DLY)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
REPEATER_NAME = re.compile(r"^(" + "|".join(pattern for _, pattern in NAMES) + r")")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# insertion counts that each step prints in its stage's log
LOG_COUNTS = [
    ("hold", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
    ("setup", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("slew+length", re.compile(r"RSZ-0038\] Inserted (\d+) buffers")),
    ("ports", re.compile(r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers")),
    ("clock", re.compile(r"CTS-0018\]\s+Created (\d+) clock buffers")),
    ("hold endpoints", re.compile(r"RSZ-0046\] Found (\d+) endpoints with hold violations")),
]

COLOURS = {
    "hold": (230, 60, 50), "setup": (40, 110, 230), "slew": (240, 170, 30), "length": (150, 60, 200),
    "ports": (20, 170, 80), "clock": (20, 200, 220), "tie/other": (140, 140, 140),
}


def fail(message):
    print(f"FAIL  buffer_report: {message}")
    sys.exit(1)


def read_cells(path):
    cells = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if not line.startswith("cell "):
                    continue
                fields = line.split()
                if len(fields) != 7:
                    fail(f"{path} line {number}: can't parse '{line.strip()}'")
                cells[fields[1]] = fields[2:]
    except OSError as error:
        fail(f"can't read {path} ({error.strerror})")
    if not cells:
        fail(f"{path}: no cells")
    return cells


def read_netlist_cells(path):
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w\S*)\s*\(")
    try:
        with open(path) as file:
            for line in file:
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                    cells[match.group(2)] = [match.group(1)]
    except OSError as error:
        fail(f"can't read {path} ({error.strerror})")
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


def read_detail(path):
    die = None
    blocks = []
    nets = {}
    driver = {}
    inputs = defaultdict(list)
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0] == "cell":
                continue
            kind = fields[0]
            if kind == "die" and len(fields) == 6:
                die = [int(value) for value in fields[1:]]
            elif kind == "block" and len(fields) == 7:
                blocks.append((fields[1], fields[2], *[int(value) for value in fields[3:]]))
            elif kind == "net" and len(fields) == 2:
                net = fields[1]
                nets[net] = []
            elif kind == "pin" and len(fields) == 5 and net is not None:
                instance, master, pin, direction = fields[1:]
                nets[net].append((instance, master, pin, direction))
                if direction == "OUTPUT":
                    driver.setdefault(instance, {})[pin] = net
                else:
                    inputs[instance].append(net)
            elif kind == "port" and len(fields) == 3 and net is not None:
                nets[net].append((fields[1], "port", fields[1], fields[2]))
            else:
                fail(f"{path} line {number}: can't parse '{line.strip()}'")
    if die is None:
        fail(f"{path}: no die line")
    if not nets:
        fail(f"{path}: no nets of buffers")
    return die, blocks, nets, driver, inputs


def local_name(name):
    return re.split(r"[/.]", name.replace("\\", ""))[-1]


def name_class(name):
    local = local_name(name)
    for label, pattern in NAMES:
        if re.match(rf"^({pattern})", local):
            return label
    return "tie/other"


def is_buffer(name, master):
    if BUFFER_MASTER.match(master):
        return True
    return bool(INVERTER_MASTER.match(master) and REPEATER_NAME.match(local_name(name)))


def endpoint_class(instance, master, pin, direction):
    if master == "port":
        return "output port" if direction == "OUTPUT" else "other"
    if pin in ("CLK", "clk"):
        return "clock pin"
    if master.startswith("ICG"):
        return {"ENA": "gate enable", "SE": "scan enable"}.get(pin, "other")
    if re.match(r"^(SDF|DFF|DH|SDH|ASYNC)", master):
        return {"D": "flop D", "SI": "scan input", "SE": "scan enable"}.get(pin, "other")
    if master.startswith("fakeram"):
        return "memory input"
    if master.startswith("rro_lane"):
        if pin.startswith("scan_en"):
            return "scan enable"
        if pin.startswith("scan_in"):
            return "scan input"
        return "lane input"
    return "other"


def source_class(instance, master, pin, direction):
    if master == "port":
        return "input port"
    if master.startswith("fakeram"):
        return "memory output"
    if master.startswith("rro_lane"):
        return "lane output"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("TIE"):
        return "tie"
    if re.match(r"^(SDF|DFF|DH|SDH|ASYNC)", master):
        return "flop"
    return "logic"


def read_log_counts(path):
    counts = Counter()
    try:
        with open(path) as file:
            for line in file:
                for label, pattern in LOG_COUNTS:
                    match = pattern.search(line)
                    if match:
                        counts[label] += int(match.group(1))
    except OSError as error:
        fail(f"can't read {path} ({error.strerror})")
    return counts


def table(title, rows, columns, counts, total_label="total"):
    width = max(12, max(len(row) for row in rows) + 2)
    cell = max(9, max(len(column) for column in columns) + 2)
    print(title)
    print("  " + f"{'':<{width}}" + "".join(f"{column:>{cell}}" for column in columns) + f"{total_label:>10}")
    column_totals = Counter()
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        for column, value in zip(columns, values):
            column_totals[column] += value
        print("  " + f"{row:<{width}}" + "".join(f"{value:>{cell},}" for value in values) + f"{sum(values):>10,}")
    print("  " + f"{total_label:<{width}}" + "".join(f"{column_totals[column]:>{cell},}" for column in columns)
          + f"{sum(column_totals.values()):>10,}")
    print()
    return sum(column_totals.values())


def draw(path, die, blocks, points, level):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / die[4]
    top = layout.create_cell(level)
    outline = layout.layer(1, 0)
    macro = layout.layer(2, 0)
    lane = layout.layer(3, 0)
    legend = layout.layer(4, 0)
    top.shapes(outline).insert(db.Box(*die[:4]))
    for name, master, x0, y0, x1, y1 in blocks:
        top.shapes(lane if master.startswith("rro_lane") else macro).insert(db.Box(x0, y0, x1, y1))

    # dots large enough to see at the picture's scale
    size = max(die[2] - die[0], die[3] - die[1]) // 900
    layers = {}
    for number, label in enumerate(CLASSES):
        layers[label] = layout.layer(10 + number, 0)
        for x, y in points.get(label, []):
            top.shapes(layers[label]).insert(db.Box(x - size, y - size, x + size, y + size))
        y = die[3] - (number + 1) * size * 14
        x = die[2] + size * 10
        top.shapes(layers[label]).insert(db.Box(x, y, x + size * 8, y + size * 8))
        text = db.Text(f"{label} ({len(points.get(label, [])):,})", db.Trans(x + size * 12, y))
        top.shapes(legend).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(size * 9 * layout.dbu))
    view.show_layout(layout, False)
    view.clear_layers()

    def add(layer, colour, fill, width=1, dither=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = dither if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    add(outline, 0x000000, False, 2)
    add(macro, 0x9a9a9a, True, 1, 2)
    add(lane, 0xc8b070, True, 1, 2)
    add(legend, 0x000000, False)
    # later layers are drawn on top, so the sparse classes come last
    for label in ["slew", "hold", "setup", "tie/other", "length", "ports", "clock"]:
        red, green, blue = COLOURS[label]
        add(layers[label], (red << 16) | (green << 8) | blue, True)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] * layout.dbu - 2, die[1] * layout.dbu - 2,
                          (die[2] + size * 120) * layout.dbu, die[3] * layout.dbu + 2))
    view.save_image(path, 2400, int(2400 * (die[3] - die[1] + 4 * die[4]) / (die[2] - die[0] + size * 120 + 4 * die[4])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synthesis", required=True, help="the synthesized netlist")
    parser.add_argument("--stage", action="append", nargs=3, required=True, metavar=("NAME", "CELLS", "LOG"),
                        help="a stage in flow order, its cell list and its log")
    parser.add_argument("--design-repair", nargs=2, metavar=("STAGE", "CELLS"),
                        help="the cells after the design repair within a stage, ahead of its timing repair")
    parser.add_argument("--detail", required=True, help="the final database's cells and buffer nets")
    parser.add_argument("--png")
    args = parser.parse_args()

    # first stage of every instance name
    first = {}
    for name in read_netlist_cells(args.synthesis):
        first[name] = "synthesis"
    stage_names = ["synthesis"]
    log_counts = {}
    for stage, cells_path, log_path in args.stage:
        stage_names.append(stage)
        for name in read_cells(cells_path):
            first.setdefault(name, stage)
        log_counts[stage] = Counter()
        for path in log_path.split(","):
            log_counts[stage] += read_log_counts(path)
    final = read_cells(args.stage[-1][1])

    # Design repair names its buffers as the timing repair does, so a
    # setup-named buffer from that step counts as slew.
    design_repair = set()
    if args.design_repair:
        stage, cells_path = args.design_repair
        design_repair = {name for name in read_cells(cells_path) if first.get(name) == stage}
    die, blocks, nets, driver, inputs = read_detail(args.detail)

    buffers = {name: fields for name, fields in final.items() if is_buffer(name, fields[0])}
    standard = [name for name, fields in final.items()
                if not PHYSICAL_MASTER.match(fields[0]) and not re.match(r"^(fakeram|rro_lane)", fields[0])]
    inverters = sum(1 for fields in buffers.values() if INVERTER_MASTER.match(fields[0]))
    print(f"{args.level}: {len(standard):,} placed standard cells, {len(buffers):,} buffer-type cells "
          f"({len(buffers) - inverters:,} buffers and delay cells, {inverters:,} inverters inserted as repeaters), "
          f"{sum(1 for fields in final.values() if fields[0].startswith('fakeram'))} memories, "
          f"{sum(1 for fields in final.values() if fields[0].startswith('rro_lane'))} lanes")
    print()

    def output_net(name):
        outputs = driver.get(name, {})
        if len(outputs) != 1:
            fail(f"buffer {name} drives {len(outputs)} nets in {args.detail}")
        return next(iter(outputs.values()))

    # sinks at the end of each buffer chain
    sinks = {}

    def chain_sinks(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in sinks:
                stack.pop()
                continue
            pending = []
            found = Counter()
            for instance, master, pin, direction in nets[output_net(current)]:
                if direction == "OUTPUT" and master != "port" or (master == "port" and direction == "INPUT"):
                    continue
                if instance in buffers and master != "port":
                    if instance not in sinks:
                        pending.append(instance)
                    else:
                        found.update(sinks[instance])
                else:
                    found[endpoint_class(instance, master, pin, direction)] += 1
            if pending:
                stack.extend(pending)
                continue
            sinks[current] = found
            stack.pop()
        return sinks[name]

    def chain_ends(name):
        ends = set()
        stack = [name]
        while stack:
            current = stack.pop()
            for instance, master, pin, direction in nets[output_net(current)]:
                if direction == "OUTPUT" and master != "port" or (master == "port" and direction == "INPUT"):
                    continue
                if instance in buffers and master != "port":
                    stack.append(instance)
                else:
                    ends.add((instance, pin))
        return ends

    def chain_source(name):
        seen = set()
        current = name
        while True:
            seen.add(current)
            nets_in = [net for net in inputs.get(current, []) if net in nets]
            if len(nets_in) != 1:
                fail(f"buffer {current} has {len(nets_in)} input nets in {args.detail}")
            drivers = [pin for pin in nets[nets_in[0]]
                       if pin[3] == "OUTPUT" and pin[1] != "port" or (pin[1] == "port" and pin[3] == "INPUT")]
            if len(drivers) != 1:
                return "tie" if not drivers else "logic"
            instance, master = drivers[0][:2]
            if master != "port" and instance in buffers and instance not in seen:
                current = instance
                continue
            return source_class(*drivers[0])

    stage_class = Counter()
    class_endpoint = Counter()
    class_source = Counter()
    renamed = Counter()
    points = defaultdict(list)
    per_class = Counter()
    for name, (master, x, y, width, height) in buffers.items():
        label = name_class(name)
        if label == "setup" and name in design_repair:
            renamed[("setup", "slew")] += 1
            label = "slew"
        found = chain_sinks(name)
        clock_sinks = found.get("clock pin", 0)
        # Evidence wins over the name: a chain that ends on clock pins alone
        # is part of a clock tree, whatever step inserted it.
        if clock_sinks and clock_sinks == sum(found.values()) and label != "clock":
            renamed[(label, "clock")] += 1
            label = "clock"
        if found:
            endpoint = max(ENDPOINTS, key=lambda item: (found.get(item, 0), -ENDPOINTS.index(item)))
        else:
            endpoint = "other"
        stage_class[(first[name], label)] += 1
        class_endpoint[(label, endpoint)] += 1
        class_source[(label, chain_source(name))] += 1
        per_class[label] += 1
        points[label].append((int(x) + int(width) // 2, int(y) + int(height) // 2))

    totals = [
        table("buffers by stage (rows) and class (columns)", stage_names, CLASSES, stage_class),
        table("buffers by class (rows) and the endpoint class they serve (columns)", CLASSES, ENDPOINTS,
              class_endpoint),
        table("buffers by class (rows) and the driver at the head of their chain (columns)", CLASSES, SOURCES,
              class_source),
    ]

    print("names and stage logs")
    for stage in stage_names[1:]:
        added = Counter(name_class(name) for name in buffers if first.get(name) == stage)
        logged = log_counts[stage]
        if logged or added:
            print(f"  {stage:<10} log inserted: "
                  + ", ".join(f"{label} {count:,}" for label, count in sorted(logged.items())
                              if label != "hold endpoints")
                  + " | left in the final database: "
                  + ", ".join(f"{label} {count:,}" for label, count in sorted(added.items())))

    # the pins that each stage's hold buffers end at, against the endpoints
    # that its log found failing hold
    for stage in stage_names[1:]:
        ends = set()
        for name in buffers:
            if first.get(name) == stage and name_class(name) == "hold":
                ends |= chain_ends(name)
        if ends or log_counts[stage]["hold endpoints"]:
            print(f"  {stage:<10} hold buffers end at {len(ends):,} pins, "
                  f"the log found {log_counts[stage]['hold endpoints']:,} endpoints failing hold")
    for (old, new), count in sorted(renamed.items()):
        reason = ("inserted by the design repair of stage " + args.design_repair[0] if new == "slew"
                  else "from the pins at the end of their chains")
        print(f"  {count:,} buffers named as {old} are counted as {new}, {reason}")
    print()

    missing = []
    for stage in stage_names[1:]:
        hold_named = sum(1 for name in buffers if first.get(name) == stage and name_class(name) == "hold")
        if hold_named > log_counts[stage]["hold"]:
            missing.append(f"{stage} left {hold_named} hold buffers, its log inserted {log_counts[stage]['hold']}")
    if missing:
        fail("; ".join(missing))

    if args.png:
        draw(args.png, die, blocks, points, args.level)
        print(f"wrote {args.png}: " + ", ".join(
            f"{label} {'#%02x%02x%02x' % COLOURS[label]}" for label in CLASSES)
            + ", memories grey, lanes tan")

    if any(total != len(buffers) for total in totals):
        fail(f"the tables count {', '.join(f'{total:,}' for total in totals)}, "
             f"the final database {len(buffers):,} buffer-type cells")
    print(f"pass  {args.level}_buffer_report: {len(buffers):,} buffer-type cells, "
          + ", ".join(f"{label} {per_class[label]:,}" for label in CLASSES))


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError, IndexError, OSError, RuntimeError) as error:
        fail(f"stopped: {type(error).__name__} {error}")
