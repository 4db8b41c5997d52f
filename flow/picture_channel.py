"""Close view of one macro channel of the routed block, with its routing and the macros' pins."""

import argparse
import collections
import subprocess

import klayout.db as db
import klayout.lay as lay

# Signal routing layers and their colours
ROUTING = [
    ("M2", "#4f6bff"),
    ("M3", "#ff4a4a"),
    ("M4", "#3fcf3f"),
    ("M5", "#ffae1a"),
    ("M6", "#2fd8e0"),
    ("M7", "#e05ae0"),
]
PIN_COLOUR = "#ffffff"
OUTLINE_COLOUR = "#707070"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--channel", type=int, default=2, help="channel of the north macro row, 1 at the west end")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=1000)
    parser.add_argument("--detail", type=float, default=3.0, help="width of the two close views in um")
    options = parser.parse_args()

    # The routed layout without the power grid
    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.lef_files = options.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_special_routing = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(options.layout, load)
    top = layout.top_cell()

    # Macros by size, rows by their lower edge, channels by the gaps between neighbours
    macros = [instance for instance in top.each_inst() if instance.dbbox().height() > 10]
    rows = collections.defaultdict(list)
    for instance in macros:
        rows[round(instance.dbbox().bottom, 2)].append(instance)
    north = sorted(rows[max(bottom for bottom, row in rows.items() if len(row) >= 4)],
                   key=lambda instance: instance.dbbox().left)
    channels = [(west, east) for west, east in zip(north, north[1:]) if east.dbbox().left - west.dbbox().right > 2]
    if not 1 <= options.channel <= len(channels):
        raise SystemExit(f"picture: there is no channel {options.channel} of {len(channels)}")
    west, east = channels[options.channel - 1]

    # The supply pins of a macro cover it on M4, so only its small signal pins are drawn
    pin_layer = layout.find_layer("M4.PIN")
    if pin_layer is None:
        raise SystemExit("picture: the layout has no macro pins on M4")
    signal_pins = layout.layer(db.LayerInfo(1000, 0, "SIGNAL.PIN"))
    for cell in {layout.cell(instance.cell_index) for instance in (west, east)}:
        for shape in cell.shapes(pin_layer).each():
            if shape.dbbox().width() < 0.1 and shape.dbbox().height() < 0.1:
                cell.shapes(signal_pins).insert(shape)
        if cell.shapes(signal_pins).is_empty():
            raise SystemExit(f"picture: {cell.name} has no signal pins on M4")

    # Windows: the whole channel, and the west macro's pin edge near the mouth at a scale where wires show
    channel_box = db.DBox(west.dbbox().right - 1.5, west.dbbox().bottom - 3,
                          east.dbbox().left + 1.5, west.dbbox().top + 3)
    overview_width = round(options.height * channel_box.width() / channel_box.height())
    gap = 16
    detail_width = (options.width - overview_width - 2 * gap) // 2
    left = west.dbbox().right - 1
    bottom = west.dbbox().bottom + 0.5
    detail_box = db.DBox(left, bottom, left + options.detail, bottom + options.detail * options.height / detail_width)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    # The last layer in the list is drawn on top
    def render(box, width, layers, path):
        view.clear_layers()
        for name, fill, frame, dither in [("OUTLINE", "#000000", OUTLINE_COLOUR, 1)] + \
                [(name, colour, colour, 0) for name, colour in layers] + [("SIGNAL.PIN", PIN_COLOUR, PIN_COLOUR, 0)]:
            found = [layer for layer in layout.layer_infos() if layer.name == name]
            if not found:
                raise SystemExit(f"picture: the layout has no layer {name}")
            properties = lay.LayerPropertiesNode()
            properties.source = f"{found[0].layer}/{found[0].datatype}@{index + 1}"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(path, width, options.height, 0, 1, 0, box, False)

    panels = [
        (channel_box, overview_width, ROUTING, "whole channel, M2 to M7", 5),
        (detail_box, detail_width, ROUTING[:3], "pin edge, M2 to M4", 0.5),
        (detail_box, detail_width, ROUTING[3:], "pin edge, M5 to M7", 0.5),
    ]
    header, caption, footer = 64, 26, 40
    names = [instance.property("name") for instance in (west, east)]
    draw = ["-font", "DejaVu-Sans-Bold", "-pointsize", "20", "-fill", "white", "-annotate", "+20+30",
            f"mxiq channel {options.channel} of {len(channels)} in the north macro row, run {options.run}",
            "-font", "DejaVu-Sans", "-pointsize", "14", "-fill", "#d0d0d0", "-annotate", "+20+54",
            f"between {names[0]} and {names[1]}, signal routing without the supply grid"]
    composite = []
    x = 0
    for number, (box, width, layers, text, length) in enumerate(panels):
        path = f"{options.work}/channel_{number}.png"
        render(box, width, layers, path)
        composite += [path, "-geometry", f"+{x}+{header + caption}", "-composite"]
        draw += ["-fill", "#e0e0e0", "-annotate", f"+{x + 4}+{header + 18}", text]

        # Scale bar, and the two sides of the pin edge in the close views
        if box == detail_box:
            edge = x + (west.dbbox().right - box.left) * width / box.width()
            draw += ["-fill", "white", "-undercolor", "black",
                     "-annotate", f"+{edge - 56:.0f}+{header + caption + 20}", "macro",
                     "-annotate", f"+{edge + 10:.0f}+{header + caption + 20}", "channel", "-undercolor", "none"]
        pixels = length * width / box.width()
        y = header + caption + options.height - 20
        draw += ["-fill", "white", "-stroke", "black", "-draw", f"rectangle {x + 10},{y} {x + 10 + pixels:.0f},{y + 5}",
                 "-stroke", "none", "-undercolor", "black", "-annotate", f"+{x + 16 + pixels:.0f}+{y + 8}",
                 f"{length:g} um", "-undercolor", "none"]
        x += width + gap

    # Frame of the close views in the channel view
    factor = overview_width / channel_box.width()
    corners = [(detail_box.left - channel_box.left) * factor, (channel_box.top - detail_box.top) * factor,
               (detail_box.right - channel_box.left) * factor, (channel_box.top - detail_box.bottom) * factor]
    corners = [value + (header + caption if position % 2 else 0) for position, value in enumerate(corners)]
    draw += ["-fill", "none", "-stroke", "white", "-strokewidth", "2",
             "-draw", "rectangle {:.0f},{:.0f} {:.0f},{:.0f}".format(*corners), "-strokewidth", "1", "-stroke", "none"]

    # Layer key
    x = 20
    y = header + caption + options.height + 11
    for name, colour in ROUTING + [("macro signal pins", PIN_COLOUR)]:
        draw += ["-fill", colour, "-draw", f"rectangle {x},{y} {x + 18},{y + 18}",
                 "-fill", "#e0e0e0", "-annotate", f"+{x + 26}+{y + 15}", name]
        x += 80 if name.startswith("M") else 180
    draw += ["-fill", "none", "-stroke", OUTLINE_COLOUR, "-draw", f"rectangle {x},{y} {x + 18},{y + 18}",
             "-stroke", "none", "-fill", "#e0e0e0", "-annotate", f"+{x + 26}+{y + 15}", "cell and macro outlines"]

    # The file names its generator and holds no time stamp, so that drawing it again gives the same bytes
    stamp = ["-set", "comment",
             f"Drawn by flow/picture_channel.py (make picture-channel) from the routed layout of run {options.run}",
             "-define", "png:exclude-chunk=date,time"]
    size = f"{options.width}x{header + caption + options.height + footer}"
    subprocess.run(["convert", "-size", size, "xc:black", *composite, *draw, "-colors", "64",
                    *stamp, f"PNG8:{options.image}"], check=True)


if __name__ == "__main__":
    main()
