# ----------------------------------------------------------------------
# layout_picture.py
# PNG pictures of the routed block
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------
# Layers and colours
# ----------------------------------------------------------------------

# name: (layer number, fill, frame, dither pattern, frame width)
STYLES = {
    "die":          (1,  0xffffff, 0x000000, 1, 1),
    "core":         (2,  0xffffff, 0x808080, 1, 1),
    "logic":        (3,  0xc8c8c8, 0xc8c8c8, 0, 0),
    "flop":         (4,  0x7a7a7a, 0x7a7a7a, 0, 0),
    "macro":        (5,  0x9fc5e8, 0x1f4e79, 0, 2),
    "macro_faint":  (6,  0xdbe8f4, 0x6f8fb0, 0, 1),
    "die_faint":    (7,  0xffffff, 0xa0a0a0, 1, 1),
    "pin_west":     (10, 0x2e8b57, 0x2e8b57, 0, 1),
    "pin_east":     (11, 0xc0392b, 0xc0392b, 0, 1),
    "pin_north":    (12, 0xe67e22, 0xe67e22, 0, 1),
    "pin_south":    (13, 0x7d3c98, 0x7d3c98, 0, 1),
    "pin_clock":    (14, 0x000000, 0x000000, 0, 1),
    "trunk_clk":    (20, 0xd62728, 0xd62728, 0, 1),
    "trunk_aclk":   (21, 0x1f77b4, 0x1f77b4, 0, 1),
    "buffer_clk":   (22, 0x8b0000, 0x8b0000, 0, 1),
    "buffer_aclk":  (23, 0x08306b, 0x08306b, 0, 1),
    "gate_clk":     (24, 0x2ca02c, 0x145a14, 0, 1),
    "gate_aclk":    (25, 0x98df8a, 0x145a14, 0, 1),
    "trunk_met3":   (26, 0x8fa9c4, 0x8fa9c4, 0, 1),
    "trunk_met4":   (27, 0xa9bf8c, 0xa9bf8c, 0, 1),
    "trunk_access": (28, 0xd9a441, 0xd9a441, 0, 1),
    "trunk_beyond": (29, 0xff0000, 0xb00000, 0, 1),
    "text":         (30, 0x000000, 0x000000, 0, 1),
}

# Trunk shape classes in drawing order, with the growth that keeps each
# visible at die scale
TRUNK_CLASSES = {
    "trunk_met3":   ("met3", 0.6),
    "trunk_met4":   ("met4 and via3", 0.6),
    "trunk_access": ("below met3, pin access", 1.2),
    "trunk_beyond": ("below met3, beyond pin access", 4.0),
}

# Pin groups by name, so the edges read as the neighbours see them
PIN_GROUPS = [
    ("pix_", "pin_west"),
    ("flag_", "pin_east"),
    ("s_axi_", "pin_north"),
    ("aresetn", "pin_north"),
    ("scan_", "pin_south"),
    ("rst_n", "pin_south"),
    ("clk", "pin_clock"),
    ("aclk", "pin_clock"),
]


def pin_style(name):
    for prefix, style in PIN_GROUPS:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return style
    return "pin_south"


def read_dump(path):
    items = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                items.setdefault(fields[0], []).append(fields[1:])
    for needed in ("die", "core", "macro", "pin"):
        if needed not in items:
            sys.exit(f"layout_picture: no '{needed}' lines in {path}")
    return items


def trunk_fail(path, number, text):
    sys.exit(f"layout_picture: {path} line {number}: {text}")


def numbers(path, number, values):
    try:
        return [float(value) for value in values]
    except ValueError:
        trunk_fail(path, number, f"not a box: {' '.join(values)}")


def read_trunk_dump(path):
    """Shapes of flow/views/trunk_dump.tcl, checked against its own count line."""
    items = {"die": [], "macro": [], "shape": []}
    nets = {"routed": 0, "unrouted": 0}
    layers = {}
    count = None
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: no trunk dump {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if count is not None:
                trunk_fail(path, number, "follows the count line")
            kind = fields[0]
            if kind == "die" and len(fields) == 5:
                items["die"].append(numbers(path, number, fields[1:]))
            elif kind == "macro" and len(fields) == 6:
                items["macro"].append([fields[1]] + numbers(path, number, fields[2:]))
            elif kind == "net" and len(fields) == 3 and fields[2] in nets:
                nets[fields[2]] += 1
            elif kind == "shape" and len(fields) == 8 and fields[3] in ("0", "1"):
                layer, flag = fields[2:4]
                for part in layer.split("-"):
                    if part not in ("li1", "met1", "met2", "met3", "met4"):
                        trunk_fail(path, number, f"layer {layer} is not a trunk layer")
                items["shape"].append([layer, flag == "1"] + numbers(path, number, fields[4:]))
            elif kind == "layer" and len(fields) == 4 and fields[2] in ("0", "1") and fields[3].isdigit():
                layers[(fields[1], fields[2] == "1")] = int(fields[3])
            elif kind == "count" and len(fields) == 11 and fields[1::2] == \
                    ["nets", "unrouted", "shapes", "off_layer", "beyond"] and all(value.isdigit() for value in fields[2::2]):
                count = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
            else:
                trunk_fail(path, number, f"not a trunk dump line: {line.strip()}")
    if count is None:
        sys.exit(f"layout_picture: no count line at the end of {path}")
    if len(items["die"]) != 1:
        sys.exit(f"layout_picture: {len(items['die'])} die lines in {path}")

    shapes = items["shape"]
    found = {
        "nets": nets["routed"] + nets["unrouted"],
        "unrouted": nets["unrouted"],
        "shapes": len(shapes),
        "off_layer": sum(1 for layer, _, *_ in shapes if not set(layer.split("-")) <= {"met3", "met4"}),
        "beyond": sum(1 for _, flag, *_ in shapes if flag),
    }
    by_layer = {}
    for layer, flag, *_ in shapes:
        by_layer[(layer, flag)] = by_layer.get((layer, flag), 0) + 1
    if found != count or by_layer != layers:
        sys.exit(f"layout_picture: {path} does not add up to its count line ({found}, count line {count})")
    return items, count


def trunk_class(layer, beyond):
    if beyond:
        return "trunk_beyond"
    if not set(layer.split("-")) <= {"met3", "met4"}:
        return "trunk_access"
    return "trunk_met3" if layer == "met3" else "trunk_met4"


def box(values, grow=0.0):
    x1, y1, x2, y2 = (float(value) for value in values)
    return db.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow)


def marker(values, size):
    centre = box(values).center()
    return db.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)


# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

def edge_marker(values, die, depth):
    """A pin drawn as a bar from the die edge inward, so it shows at picture scale."""
    pin = box(values)
    width = max(pin.width(), pin.height(), 2.0)
    if pin.left <= die.left + 1.0:
        return db.DBox(die.left, pin.center().y - width, die.left + depth, pin.center().y + width)
    if pin.right >= die.right - 1.0:
        return db.DBox(die.right - depth, pin.center().y - width, die.right, pin.center().y + width)
    if pin.bottom <= die.bottom + 1.0:
        return db.DBox(pin.center().x - width, die.bottom, pin.center().x + width, die.bottom + depth)
    return db.DBox(pin.center().x - width, die.top - depth, pin.center().x + width, die.top)


def pin_edge(pin, die):
    distances = {
        "west": pin.left - die.left,
        "east": die.right - pin.right,
        "south": pin.bottom - die.bottom,
        "north": die.top - pin.top,
    }
    return min(distances, key=distances.get)


def edge_labels(items, die):
    """One label per edge, naming its buses and layers, placed inside the die."""
    edges = {}
    for name, layer, *values in items["pin"]:
        pin = box(values)
        base = name.split("[")[0]
        buses = edges.setdefault(pin_edge(pin, die), {})
        buses.setdefault(base, []).append((pin, layer))
    labels = []
    for edge, buses in edges.items():
        names = []
        layers = set()
        for base, pins in buses.items():
            names.append(base if len(pins) == 1 else f"{base}[{len(pins) - 1}:0]")
            layers.update(layer for _, layer in pins)
        if edge == "north" and len(names) > 4:
            names = [name for name in names if not name.startswith("s_axi_")] + ["s_axi_*"]
        text = ", ".join(names) + f" ({'/'.join(sorted(layers))})"
        pins = [pin for entries in buses.values() for pin, _ in entries]
        middle_x = sum(pin.center().x for pin in pins) / len(pins)
        middle_y = sum(pin.center().y for pin in pins) / len(pins)
        if edge == "west":
            labels.append((text, die.left + 30.0, middle_y, db.HAlign.HAlignLeft))
        elif edge == "east":
            labels.append((text, die.right - 30.0, middle_y, db.HAlign.HAlignRight))
        elif edge == "north":
            labels.append((text, middle_x, die.top - 75.0, db.HAlign.HAlignCenter))
        else:
            labels.append((text, middle_x, die.bottom + 30.0, db.HAlign.HAlignCenter))
    return labels


def draw(items, kind, title):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}

    def add(name, shape):
        top.shapes(layers[name]).insert(shape)

    die = box(items["die"][0])
    if kind == "trunk":
        add("die_faint", die)
    else:
        add("die", die)
        add("core", box(items["core"][0]))

    if kind == "trunk":
        for name, *values in items["macro"]:
            add("macro_faint", box(values))
        for layer, beyond, *values in items["shape"]:
            style = trunk_class(layer, beyond)
            add(style, box(values, TRUNK_CLASSES[style][1]))
    elif kind == "layout":
        for values in items.get("logic", []):
            add("logic", box(values))
        for values in items.get("flop", []):
            add("flop", box(values))
        for port, *values in items.get("clock_buffer", []) + items.get("clock_gate", []):
            add("logic", box(values))
        for name, *values in items["macro"]:
            add("macro", box(values))
        for name, layer, *values in items["pin"]:
            add(pin_style(name), edge_marker(values, die, 14.0))
        for text, x, y, align in edge_labels(items, die):
            label = db.DText(text, db.DTrans(db.DVector(x, y)))
            label.halign = align
            add("text", label)
    else:
        for name, *values in items["macro"]:
            add("macro_faint", box(values))
        for port, layer, *values in items.get("trunk", []):
            add(f"trunk_{port}", box(values, 0.6))
        for port, *values in items.get("clock_buffer", []):
            add(f"buffer_{port}", marker(values, 9.0))
        for port, *values in items.get("clock_gate", []):
            add(f"gate_{port}", marker(values, 14.0))
        for name, layer, *values in items["pin"]:
            if name in ("clk", "aclk"):
                add("pin_clock", edge_marker(values, die, 30.0))
                pin = box(values)
                y = die.top - 45.0 if pin_edge(pin, die) == "north" else die.bottom + 45.0
                add("text", db.DText(f"{name} ({layer})", db.DTrans(db.DVector(pin.center().x + 15.0, y))))

    add("text", db.DText(title, db.DTrans(db.DVector(die.left, die.top + 45.0))))
    note = db.DText("generated by scripts/layout_picture.py", db.DTrans(db.DVector(die.right, die.top + 45.0)))
    note.halign = db.HAlign.HAlignRight
    add("text", note)
    return layout, die


def legend(layout, die, entries):
    top = layout.top_cell()
    step = die.width() / len(entries)
    for index, (style, text) in enumerate(entries):
        x = die.left + index * step
        y = die.bottom - 60.0
        top.shapes(layout.layer(STYLES[style][0], 0)).insert(db.DBox(x, y - 12.0, x + 40.0, y + 12.0))
        top.shapes(layout.layer(STYLES["text"][0], 0)).insert(db.DText(text, db.DTrans(db.DVector(x + 55.0, y))))


def render(layout, die, png_file, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, fill, frame, dither, frame_width) in sorted(STYLES.items(), key=lambda item: item[1][0]):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = frame_width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(die.left - 40.0, die.bottom - 110.0, die.right + 40.0, die.top + 90.0)
    view.zoom_box(frame)
    height = int(width * frame.height() / frame.width())
    view.save_image(png_file, width, height)
    if not os.path.exists(png_file):
        sys.exit("layout_picture: no image written")
    print("layout_picture: wrote", png_file, f"{os.path.getsize(png_file)} bytes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="text written by flow/views/layout_dump.tcl, or trunk_dump.tcl for --kind trunk")
    parser.add_argument("png")
    parser.add_argument("--kind", choices=("layout", "clock", "trunk"), default="layout")
    parser.add_argument("--title", default="crowberry_acc")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    if args.kind == "trunk":
        items, count = read_trunk_dump(args.dump)
    else:
        items = read_dump(args.dump)
    layout, die = draw(items, args.kind, args.title)
    if args.kind == "trunk":
        classes = {style: 0 for style in TRUNK_CLASSES}
        for layer, beyond, *_ in items["shape"]:
            classes[trunk_class(layer, beyond)] += 1
        legend(layout, die, [(style, f"{text} ({classes[style]:,})") for style, (text, _) in TRUNK_CLASSES.items()])
        if count["unrouted"]:
            note = db.DText(f"{count['unrouted']} of {count['nets']} trunk nets without routing, not drawn",
                            db.DTrans(db.DVector(die.left, die.bottom - 90.0)))
            note.valign = db.VAlign.VAlignCenter
            layout.top_cell().shapes(layout.layer(STYLES["text"][0], 0)).insert(note)
        print(f"layout_picture: {count['nets']} trunk nets, {count['shapes']} shapes, "
              f"{count['beyond']} below met3 beyond pin access")
    elif args.kind == "layout":
        legend(layout, die, [("macro", "SRAM macro"), ("flop", "flip-flop"), ("logic", "other cell"),
                             ("pin_west", "pix_*"), ("pin_east", "flag_*"), ("pin_north", "AXI"),
                             ("pin_south", "scan, rst_n"), ("pin_clock", "clk, aclk")])
    else:
        legend(layout, die, [("trunk_clk", "clk trunk wire"), ("buffer_clk", "clk buffer"),
                             ("gate_clk", "clk gate"), ("trunk_aclk", "aclk trunk wire"),
                             ("buffer_aclk", "aclk buffer"), ("gate_aclk", "aclk gate"),
                             ("macro_faint", "SRAM macro")])
    render(layout, die, args.png, args.width)


if __name__ == "__main__":
    main()
