"""Placement picture of the routed block, coloured by unit."""

import argparse
import collections
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

# Units in legend order: key, legend text, colour
UNITS = [
    ("rename", "Rename", "#2ca02c"),
    ("queue", "Issue queue", "#b5e61d"),
    ("sequencer", "Sequencer and port registers", "#3060e0"),
    ("read", "Read crossbar (banks to ports)", "#ff7f0e"),
    ("write", "Write crossbar (ports to banks)", "#9467ff"),
    ("collar", "BIST collars", "#e0459b"),
    ("bist", "BIST controller, APB, reset synchronizers", "#ffe030"),
    ("spare", "Spare cells", "#ffffff"),
    ("clock", "Clock tree and clock gates", "#40f0f0"),
    ("scan", "Scan enable tree and scan path buffers", "#8c8c8c"),
    ("other", "Not attributed", "#4a4a4a"),
]
MACRO_COLOUR = "#ffffff"
CORE_COLOUR = "#1c1c1c"

# Name prefixes. Synthesis is flat, so only the registers and the cells of the two collar modules, which synthesis
# keeps apart, carry their hierarchy in their names. The clock tree builder names its own buffers.
NAME_RULES = [
    ("spare", r"spare_"),
    ("collar", r"u_trf\.g_bank\[\d+\]\.u_bank\.|u_iq\.u_payload_(lo|hi)\."),
    ("read", r"u_trf\.u_read_[abs]\."),
    ("write", r"u_trf\.u_write_xbar\."),
    ("sequencer", r"u_seq\."),
    ("queue", r"u_iq\."),
    ("rename", r"u_rename\."),
    ("bist", r"u_(bist|apb|core_regs|rst_core|rst_apb)\."),
    ("clock", r"clkbuf_|clock_buffer_|clockgate\$|u_clk_mux\."),
]
READ_ROW_REGISTERS = r"u_trf\.u_read_[abs]\.data\["
WRITE_ROW_REGISTERS = r"u_seq\.u_(writer|load)\.u_skid\.(head|spare)_data\["
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SE", "SI"}


def read_lefs(paths):
    sizes, classes, directions = {}, {}, collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == pin:
                        pin = None
                    else:
                        macro = None
    return sizes, classes, directions


def read_def(path):
    components, nets, pins = {}, {}, []
    die = units = None
    declared = {}
    section = net = None
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    pin_position = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS ", "NETS ", "PINS ")):
                section = line.split()[0]
                declared[section] = int(line.split()[1])
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.startswith("    - "):
                words = line.split()
                found = placement.search(line)
                if not found:
                    sys.exit(f"picture: component {words[1]} has no placement")
                components[words[1].replace("\\", "")] = (words[2], int(found.group(1)), int(found.group(2)),
                                                          found.group(3))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                    nets[net] = []
                    line = line[line.index(net) + len(net):]
                elif not net or line.lstrip().startswith(("+", "NEW")):
                    net = None
                    continue
                nets[net].extend((instance.replace("\\", ""), pin)
                                 for instance, pin in connection.findall(line.split(" + ")[0]))
                if " + " in line or line.rstrip().endswith(";"):
                    net = None
            elif section == "PINS":
                if line.startswith("    - "):
                    pins.append([line.split()[1], None, "+ SPECIAL" in line])
                found = pin_position.search(line)
                if found and pins and pins[-1][1] is None:
                    pins[-1][1] = (int(found.group(1)), int(found.group(2)))
    if not die or not units:
        sys.exit("picture: the layout has no die area or units")
    for section, items in (("COMPONENTS", components), ("NETS", nets), ("PINS", pins)):
        if declared.get(section) != len(items):
            sys.exit(f"picture: read {len(items)} of {declared.get(section)} {section.lower()}")
    return units, die, components, nets, pins


def majority(votes):
    return votes.most_common(1)[0][0] if votes else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1100)
    options = parser.parse_args()

    sizes, classes, directions = read_lefs(options.lef)
    units, die, components, nets, pins = read_def(options.layout)

    # Cells and their connections
    physical = {name for name, (master, *_) in components.items()
                if classes.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP"))}
    macros = {name for name, (master, *_) in components.items() if classes.get(master) == "BLOCK"}
    cells = set(components) - physical - macros
    driver, sinks = {}, {}
    outputs, inputs = collections.defaultdict(list), collections.defaultdict(list)
    for net, connections in nets.items():
        sinks[net] = []
        for instance, pin in connections:
            if instance == "PIN" or instance in physical:
                continue
            if directions[components[instance][0]].get(pin) == "OUTPUT":
                driver[net] = instance
                outputs[instance].append(net)
            else:
                sinks[net].append((instance, pin))
                inputs[instance].append((net, pin))

    def fanout(instance):
        for net in outputs[instance]:
            for sink, pin in sinks[net]:
                if pin not in CLOCK_PINS and pin not in SCAN_PINS:
                    yield sink

    def fanin(instance):
        for net, pin in inputs[instance]:
            if pin not in CLOCK_PINS and pin not in SCAN_PINS and net in driver:
                yield driver[net]

    def cone(starts, step, known):
        reached, stack = set(), list(starts)
        while stack:
            for neighbour in step(stack.pop()):
                if neighbour not in known and neighbour not in reached:
                    reached.add(neighbour)
                    stack.append(neighbour)
        return reached

    # Named cells, and every cell that drives a clock pin
    unit = {}
    for name in cells:
        if name.startswith("spare_"):
            unit[name] = "spare"
    for net, loads in sinks.items():
        if net in driver and driver[net] not in unit and any(pin in CLOCK_PINS for _, pin in loads):
            unit[driver[net]] = "clock"
    for name in cells - set(unit):
        for key, pattern in NAME_RULES:
            if re.match(pattern, name):
                unit[name] = key
                break
    known = set(unit) | macros

    # Crossbars
    # The read crossbar is the fan-in of the read ports' row registers back to the macros. The write crossbar is
    # every cell on a path from the result and load row registers to a collar or a macro.
    read_rows = [name for name in cells if re.match(READ_ROW_REGISTERS, name)]
    for name in cone(read_rows, fanin, known):
        unit[name] = "read"
    known = set(unit) | macros
    write_rows = [name for name in cells if re.match(WRITE_ROW_REGISTERS, name)]
    bank_side = [name for name in cells if unit.get(name) == "collar"] + list(macros)
    for name in cone(write_rows, fanout, known) & cone(bank_side, fanin, known):
        unit[name] = "write"

    # Scan enable and scan input trees feed only scan pins
    def feeds_scan_only(name):
        loads = [(sink, pin) for net in outputs[name] for sink, pin in sinks[net]]
        return loads and all(pin in SCAN_PINS or unit.get(sink) == "scan" for sink, pin in loads)

    pending = {driver[net] for net, loads in sinks.items()
               if net in driver and any(pin in SCAN_PINS for _, pin in loads)}
    while pending:
        name = pending.pop()
        if name not in unit and feeds_scan_only(name):
            unit[name] = "scan"
            pending.update(driver[net] for net, _ in inputs[name] if net in driver)

    # Every other cell takes the unit of the nearest named cells that it feeds. Logic outside the bank modules
    # that feeds only collars is the arbiter's bank address or the BIST broadcast, so it takes the unit of the
    # cells that drive it. A clock gate votes for the registers behind it, and spare cells take no part.
    vote = {name: key for name, key in unit.items() if key != "spare"}
    for name in macros:
        vote[name] = "collar"
    behind = {}

    def registers_behind(name):
        if name not in behind:
            behind[name] = collections.Counter()
            for net in outputs[name]:
                for sink, _ in sinks[net]:
                    if unit.get(sink) == "clock":
                        behind[name].update(registers_behind(sink))
                    elif sink in unit:
                        behind[name][unit[sink]] += 1
        return behind[name]

    for name in [name for name in unit if unit[name] == "clock"]:
        vote[name] = majority(registers_behind(name)) or "clock"

    def nearest(name, step):
        seen, front = {name}, [name]
        while front:
            votes, following = collections.Counter(), []
            for instance in front:
                for neighbour in step(instance):
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    if neighbour in vote:
                        votes[vote[neighbour]] += 1
                    else:
                        following.append(neighbour)
            if votes:
                return majority(votes)
            front = following
        return None

    for name in sorted(cells - set(unit)):
        found = nearest(name, fanout)
        if found in (None, "collar", "read"):
            found = nearest(name, fanin) or found
        unit[name] = found or "other"

    counts = collections.Counter(unit.values())
    print(f"{'unit':45s} {'cells':>7s}")
    for key, text, _ in UNITS:
        print(f"{text:45s} {counts[key]:7d}")
    print(f"{'Total':45s} {len(cells):7d}")
    print(f"{'Macros':45s} {len(macros):7d}")

    # Layout of the cells, one layer a unit
    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("mxiq")
    core_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    pin_layer = layout.layer(102, 0)
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(UNITS)}
    die_box = db.Box(die[0], die[1], die[2], die[3])
    top.shapes(core_layer).insert(die_box)
    for name, (master, x, y, orientation) in components.items():
        if name in physical:
            continue
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = macro_layer if name in macros else layers[unit[name]]
        top.shapes(layer).insert(db.Box(x, y, x + width, y + height))
    mark = round(0.4 * units)
    for name, position, special in pins:
        if position and not special:
            x, y = position
            top.shapes(pin_layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def show(layer, fill, frame, width=1, dither=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(core_layer, CORE_COLOUR, "#808080")
    for key, _, colour in UNITS:
        show(layers[key], colour, colour)
    show(macro_layer, "#000000", MACRO_COLOUR, width=2, dither=1)
    show(pin_layer, "#c0c0c0", "#c0c0c0")

    height = round(options.width * die_box.height() / die_box.width())
    raw = f"{options.work}/units_raw.png"
    view.save_image_with_options(raw, options.width, height, 0, 0, 0, die_box.to_dtype(layout.dbu), False)

    # Arrows of the row data
    # Read rows leave the crossbar of each half for the north and south edges. Write rows enter every macro
    # channel, from the north edge for the upper row and from the south edge for the lower row.
    scale = options.width / die_box.width()
    margin, title_height, legend_width = 40, 50, 400
    top_edge = title_height + margin

    def pixel(x, y):
        return margin + (x - die_box.left) * scale, top_edge + (die_box.top - y) * scale

    middle = die_box.center().x
    arrows = []
    for west in (True, False):
        points = [components[name][1:3] for name in cells
                  if unit[name] == "read" and (components[name][1] < middle) == west]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        arrows += [(x, y, x, die_box.top, "read"), (x, y, x, die_box.bottom, "read")]
    rows = collections.defaultdict(list)
    for name in macros:
        master, x, y, _ = components[name]
        width, macro_height = (round(size * units) for size in sizes[master])
        rows[y].append((x, x + width, y + macro_height / 2))
    bank_rows = sorted((sorted(spans) for spans in rows.values() if len(spans) >= 4), key=lambda spans: spans[0][2])
    for edge, spans in ((die_box.bottom, bank_rows[0]), (die_box.top, bank_rows[-1])):
        for (_, right, centre), (left, _, _) in zip(spans, spans[1:]):
            if left - right > 2 * units:
                arrows.append(((left + right) / 2, edge, (left + right) / 2, centre, "write"))

    def arrow(x0, y0, x1, y1, colour):
        length = ((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5
        dx, dy = (x1 - x0) / length, (y1 - y0) / length
        nx, ny = -dy, dx
        shaft, head, head_length = 3, 10, 18
        bx, by = x1 - dx * head_length, y1 - dy * head_length
        corners = [(x0 + nx * shaft, y0 + ny * shaft), (bx + nx * shaft, by + ny * shaft),
                   (bx + nx * head, by + ny * head), (x1, y1), (bx - nx * head, by - ny * head),
                   (bx - nx * shaft, by - ny * shaft), (x0 - nx * shaft, y0 - ny * shaft)]
        polygon = " ".join(f"{x:.1f},{y:.1f}" for x, y in corners)
        return ["-fill", colour, "-stroke", "white", "-strokewidth", "1.5", "-draw", f"polygon {polygon}"]

    # Title, legend and edge labels
    colours = {key: colour for key, _, colour in UNITS}
    image_width = options.width + 2 * margin + legend_width
    image_height = max(height + top_edge + margin, top_edge + 26 * (len(UNITS) + 3))
    draw = []
    for x0, y0, x1, y1, key in arrows:
        draw += arrow(*pixel(x0, y0), *pixel(x1, y1), colours[key])
        if key == "read":
            x, y = pixel(x0, y0)
            draw += ["-draw", f"circle {x:.1f},{y:.1f} {x + 8:.1f},{y:.1f}"]
    draw += ["-stroke", "none", "-font", "DejaVu-Sans-Bold", "-pointsize", "20", "-fill", "white",
             "-annotate", f"+{margin}+32", f"mxiq placement by unit, run {options.run}"]
    draw += ["-font", "DejaVu-Sans", "-pointsize", "14"]
    legend_x = options.width + 2 * margin + 10
    y = top_edge
    for key, text, colour in UNITS:
        label = f"{text} (none placed)" if key == "spare" and not counts[key] else f"{text} ({counts[key]:,})"
        draw += ["-fill", colour, "-stroke", "#808080", "-strokewidth", "1",
                 "-draw", f"rectangle {legend_x},{y} {legend_x + 18},{y + 18}",
                 "-stroke", "none", "-fill", "#e0e0e0", "-annotate", f"+{legend_x + 28}+{y + 15}", label]
        y += 26
    draw += ["-fill", "none", "-stroke", MACRO_COLOUR, "-strokewidth", "2",
             "-draw", f"rectangle {legend_x},{y} {legend_x + 18},{y + 18}",
             "-stroke", "none", "-fill", "#e0e0e0", "-annotate", f"+{legend_x + 28}+{y + 15}",
             f"Macros ({len(macros)}), outlined"]
    y += 26
    draw += arrow(legend_x + 4, y + 22, legend_x + 4, y - 2, colours["read"])
    draw += arrow(legend_x + 14, y - 2, legend_x + 14, y + 22, colours["write"])
    draw += ["-stroke", "none", "-fill", "#e0e0e0", "-annotate", f"+{legend_x + 28}+{y + 15}",
             "Rows read from and written to the banks"]
    draw += ["-fill", "#d0d0d0",
             "-annotate", f"+{margin}+{top_edge - 8}", "north edge: matrix unit (operand rows out, result rows in)",
             "-annotate", f"+{margin}+{top_edge + height + 22}", "south edge: load rows in, store rows out"]
    # The legacy convert command drops the next -draw after a rotated -annotate, so these come last.
    draw += ["-annotate", f"270x270+{margin - 10}+{top_edge + height - 10}", "west edge: dispatch, branch, commit",
             "-annotate", f"90x90+{margin + options.width + 12}+{top_edge + 10}", "east edge: APB, scan, test"]

    # The file names its generator and holds no time stamp, so that drawing it again gives the same bytes
    stamp = ["-set", "comment",
             f"Drawn by flow/picture_units.py (make picture-units) from the routed layout of run {options.run}",
             "-define", "png:exclude-chunk=date,time"]
    subprocess.run(["convert", "-size", f"{image_width}x{image_height}", "xc:black",
                    raw, "-geometry", f"+{margin}+{top_edge}", "-composite", *draw, *stamp, "-depth", "8",
                    options.image], check=True)


if __name__ == "__main__":
    main()
