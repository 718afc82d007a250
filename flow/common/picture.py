"""Layout pictures"""

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

WHITE = (255, 255, 255)

# Units by instance name, first match wins. A "unit" rule seeds the unit
# and its logic takes the unit of the registers it connects to. A "buffer"
# rule keeps its own colour but passes a unit on, and a "clock" rule
# passes nothing.
LEVELS = {
    "tile": {
        "units": [
            ("Hilbert filters", "#1f77b4", "unit", r"gen_position\[\d+\]\.u_hilbert_"),
            ("mixers", "#ff7f0e", "unit", r"gen_position\[\d+\]\.u_mixer\."),
            ("notch filters", "#2ca02c", "unit", r"gen_position\[\d+\]\.u_notch_"),
            ("precompensator", "#d62728", "unit", r"u_precomp\."),
            ("context relay", "#9467bd", "unit", r"u_relay\."),
            ("input registers", "#e377c2", "unit",
             r"(stream_upper_q|stream_lower_q|sine_q|cosine_q|coefficient_q|coef_data_q|reset_q)\b"),
            ("scan, clock and repair", "#8c8c8c", "clock",
             r"(clkbuf|clkload|clock_delay|clone_|relay_clock|u_coefficient_gate|cts)"),
            ("scan, clock and repair", "#8c8c8c", "buffer",
             r"(rebuffer|remap|hold|load_slew|max_length|split|wire|input|output)\d"),
        ],
        "other": ("scan, clock and repair", "#8c8c8c"),
        "blocks": [],
    },
    "top": {
        "units": [
            ("LMS", "#1f77b4", "unit", r"u_round\.u_lms\."),
            ("capture", "#ff7f0e", "unit", r"u_round\.u_capture\."),
            ("error capture", "#2ca02c", "unit", r"u_round\.u_error_capture\."),
            ("round sequencer", "#17becf", "unit", r"u_round\."),
            ("control", "#d62728", "unit", r"u_control\."),
            ("wrap bank", "#8c564b", "unit", r"u_wrap\."),
            ("stream feeders", "#e377c2", "unit", r"stream_(upper|lower)_q\["),
            ("DAC registers", "#9467bd", "unit", r"dac_[iq]\["),
            ("clock tree", "#000000", "clock", r"(clkbuf|clkload|clock_delay|ram_tap|ram_clock|cts)"),
            ("port buffers", "#bcbd22", "buffer", r"(input|output)\d+$"),
            ("repair buffers", "#8c8c8c", "buffer", r"(rebuffer|remap|hold|load_slew|max_length|split|wire)\d"),
        ],
        "other": ("other", "#c8c8c8"),
        "blocks": [
            (r"gen_tile\[(\d+)\]\.u_tile", "TILE {}"),
            (r"u_control\.u_coef_store\.gen_macro\[(\d+)\]\.", "STORE {}"),
            (r"u_round\.u_error_capture\.gen_macro\[(\d+)\]\.", "ERROR {}"),
            (r"u_round\.u_capture\.gen_macro\[(\d+)\]\.", "CAPTURE {}"),
        ],
    },
}

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FONT = db.TextGenerator.default_generator()
FANOUT_LIMIT = 24


def hex_colour(text):
    return tuple(int(text[i:i + 2], 16) for i in (1, 3, 5))


def colour_value(rgb):
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


# LEF and DEF reading

def read_lef(files):
    macros = {}
    for name in files:
        text = open(name).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            closed = set()
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            if obstruction and size:
                width, height = float(size.group(1)), float(size.group(2))
                for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", obstruction.group(1), re.S):
                    for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                        x0, y0, x1, y1 = (float(value) for value in rect.split())
                        if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                            closed.add(layer)
            outputs = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M)
                       if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "closed": closed,
                "outputs": outputs,
            }
    return macros


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def unescape(name):
    return name.replace("\\", "")


def read_def(file_name, macros, routes=False):
    print(f"reading {file_name}", flush=True)
    text = open(file_name).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    values = [float(value) / units for value in re.findall(r"-?\d+", points)]
    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))

    cells = []
    blocks = []
    index = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(.*?);", section(text, "COMPONENTS"), re.S):
        name, master, attributes = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", attributes)
        if not place or master not in macros:
            continue
        width, height = macros[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(place.group(1)) / units
        y = float(place.group(2)) / units
        entry = {"name": name, "master": master, "box": (x, y, x + width, y + height),
                 "outputs": macros[master]["outputs"]}
        if macros[master]["class"] == "BLOCK":
            entry["closed"] = macros[master]["closed"]
            blocks.append(entry)
        elif not PHYSICAL.match(master):
            index[name] = len(cells)
            cells.append(entry)

    nets = []
    segments = collections.defaultdict(list)
    for match in re.finditer(r"-\s+(\S+)\s(.*?);", section(text, "NETS"), re.S):
        body = match.group(2)
        head = body.split("+", 1)[0]
        members = [(index[unescape(inst)], pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                   if unescape(inst) in index]
        clock = re.search(r"\+\s*USE\s+CLOCK", body) is not None
        nets.append((members, clock))
        if routes:
            for layer, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)", body):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                segments[layer].append((float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
    print(f"cells {len(cells)}, blocks {len(blocks)}, nets {len(nets)}", flush=True)
    if routes and not segments:
        sys.exit(f"{file_name} holds no routed wires")
    return die, cells, blocks, nets, {layer: np.array(rows) for layer, rows in segments.items()}


# Units

def assign_units(level, cells, nets):
    rules = [(label, colour, mode, re.compile(pattern)) for label, colour, mode, pattern in level["units"]]
    labels = []
    for label, colour, _, _ in rules + [(*level["other"], None, None)]:
        if label not in [entry[0] for entry in labels]:
            labels.append((label, hex_colour(colour)))
    label_index = {label: number for number, (label, _) in enumerate(labels)}
    other = label_index[level["other"][0]]

    count = len(cells)
    shown = np.full(count, -1)
    carried = np.full(count, -1)
    passes = np.ones(count, bool)
    for number, cell in enumerate(cells):
        for label, _, mode, pattern in rules:
            if pattern.match(cell["name"]):
                shown[number] = label_index[label]
                if mode == "unit":
                    carried[number] = shown[number]
                passes[number] = mode != "clock"
                break

    # Give each unit the logic that drives its registers, a ring of drivers
    # at a time, by majority of the loads already reached. Scan and clock
    # inputs are left out.
    driver_of = []
    inputs = [[] for _ in range(count)]
    for members, clock in nets:
        driver = next((cell for cell, pin in members if pin in cells[cell]["outputs"]), None)
        driver_of.append(driver)
        if clock or driver is None:
            continue
        for cell, pin in members:
            if cell != driver and pin not in ("CLK", "SE", "SI"):
                inputs[cell].append(len(driver_of) - 1)
    spread(carried, shown, passes, lambda cell: (driver_of[net] for net in inputs[cell]))

    # Logic that drives no register takes the unit of its neighbours, with
    # clock nets and wide nets left out
    neighbours = [[] for _ in range(count)]
    for members, clock in nets:
        if not clock and 2 <= len(members) <= FANOUT_LIMIT:
            cells_of_net = [cell for cell, _ in members]
            for cell in cells_of_net:
                neighbours[cell].extend(other_cell for other_cell in cells_of_net if other_cell != cell)
    spread(carried, shown, passes, lambda cell: neighbours[cell])
    shown[shown < 0] = other
    return labels, shown


def spread(carried, shown, passes, reach):
    frontier = [number for number in range(len(carried)) if carried[number] >= 0]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for source in frontier:
            for target in reach(source):
                if carried[target] < 0 and passes[target]:
                    votes[target][carried[source]] += 1
        frontier = []
        for target, counter in votes.items():
            carried[target] = counter.most_common(1)[0][0]
            if shown[target] < 0:
                shown[target] = carried[target]
            frontier.append(target)


# Raster drawing

def raster_cells(die, scale, cells, shown, labels, blocks, oversample=3):
    width = int(round((die[2] - die[0]) / scale))
    height = int(round((die[3] - die[1]) / scale))
    step = scale / oversample
    grid = np.full((height * oversample, width * oversample), 255, np.uint8)
    for cell, label in zip(cells, shown):
        x0, y0, x1, y1 = cell["box"]
        column0 = int(round((x0 - die[0]) / step))
        column1 = max(column0 + 1, int(round((x1 - die[0]) / step)))
        row0 = int(round((y0 - die[1]) / step))
        row1 = max(row0 + 1, int(round((y1 - die[1]) / step)))
        grid[row0:row1, column0:column1] = label
    block_grid = np.zeros((height, width), bool)
    for block in blocks:
        x0, y0, x1, y1 = block["box"]
        block_grid[int(round((y0 - die[1]) / scale)):int(round((y1 - die[1]) / scale)),
                   int(round((x0 - die[0]) / scale)):int(round((x1 - die[0]) / scale))] = True

    rgb = np.zeros((height, width, 3))
    covered = np.zeros((height, width))
    for number, (_, colour) in enumerate(labels):
        share = (grid == number).reshape(height, oversample, width, oversample).mean(axis=(1, 3))
        rgb += share[..., None] * np.array(colour, float)
        covered += share
    background = np.where(block_grid[..., None], np.array((226, 226, 226), float), np.array(WHITE, float))
    rgb += (1.0 - covered)[..., None] * background
    return rgb


def png_bytes(rgb, step=1):
    """PNG of an RGB raster, rounded to a multiple of step and filtered row by row"""
    rgb = np.clip(np.rint(rgb / step) * step, 0, 255).astype(np.int16)
    height, width, _ = rgb.shape
    rows = rgb.reshape(height, width * 3)
    left = np.zeros_like(rows)
    left[:, 3:] = rows[:, :-3]
    up = np.zeros_like(rows)
    up[1:] = rows[:-1]
    candidates = [rows, rows - left, rows - up, rows - (left + up) // 2]
    candidates = [(candidate % 256).astype(np.uint8) for candidate in candidates]
    cost = np.stack([np.abs(candidate.astype(np.int8).astype(int)).sum(axis=1) for candidate in candidates])
    best = cost.argmin(axis=0)
    raw = b"".join(bytes([kind]) + candidates[kind][row].tobytes() for row, kind in enumerate(best))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


# Vector drawing on top of the raster, in um

class Canvas:
    def __init__(self, box, scale, step=1):
        self.box = box
        self.scale = scale
        self.step = step
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = {}
        self.images = []

    def layer(self, frame, fill=None, width=1):
        key = (frame, fill, width)
        if key not in self.styles:
            self.styles[key] = self.layout.layer(len(self.styles) + 1, 0)
        return self.styles[key]

    def rectangle(self, box, frame=(0, 0, 0), fill=None, width=1):
        self.top.shapes(self.layer(frame, fill, width)).insert(db.DBox(*box))

    # The stroke font has capitals only, so every text is written in capitals
    def text(self, words, x, y, size_px, colour=(0, 0, 0), anchor="left", rotate=False):
        region = FONT.text(words.upper(), self.layout.dbu, size_px * self.scale)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        bbox = region.bbox()
        dx = {"left": -bbox.left, "centre": -bbox.center().x, "right": -bbox.right}[anchor]
        dy = -bbox.center().y
        region.move(int(round(x / self.layout.dbu)) + dx, int(round(y / self.layout.dbu)) + dy)
        self.top.shapes(self.layer(colour, colour)).insert(region)

    def text_width(self, words, size_px):
        return text_width(words, size_px * self.scale)

    def image(self, rgb, box):
        self.images.append((rgb, box))

    def save(self, file_name):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for (frame, fill, width), index in self.styles.items():
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.frame_color = colour_value(frame)
            node.width = width
            if fill is None:
                node.dither_pattern = 1
            else:
                node.fill_color = colour_value(fill)
                node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        for rgb, box in self.images:
            height, width, _ = rgb.shape
            pixels = lay.PixelBuffer.from_png_data(png_bytes(rgb[::-1]))
            centre = db.DVector((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            image = lay.Image(pixels, db.DCplxTrans(1.0, 0, False, centre))
            image.pixel_width = (box[2] - box[0]) / width
            image.pixel_height = (box[3] - box[1]) / height
            view.insert_image(image)
        view.max_hier()
        pixels_x = int(round((self.box[2] - self.box[0]) / self.scale))
        pixels_y = int(round((self.box[3] - self.box[1]) / self.scale))
        pixels = view.get_pixels_with_options(pixels_x, pixels_y, 0, 2, 0, db.DBox(*self.box))

        # The buffer holds its width and height, then BGRA pixels
        data = np.frombuffer(pixels.to_bytes(), np.uint8)[8:].reshape(pixels_y, pixels_x, 4)
        with open(file_name, "wb") as stream:
            stream.write(png_bytes(data[..., 2::-1].astype(float), self.step))
        print(f"wrote {file_name} ({pixels_x} x {pixels_y})", flush=True)


def text_width(words, height):
    return FONT.text(words.upper(), 0.001, height).bbox().width() * 0.001


def block_label(level, name):
    for pattern, label in level["blocks"]:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return ""


def draw_blocks(canvas, level, blocks, text_px):
    """Outline and label each block, the label along its longer side and
    made smaller where it would not fit"""
    for block in blocks:
        x0, y0, x1, y1 = block["box"]
        canvas.rectangle(block["box"], frame=(40, 40, 40), width=2)
        label = block_label(level, block["name"])
        if not label:
            continue
        along = max(x1 - x0, y1 - y0)
        size = min(text_px, text_px * 0.85 * along / canvas.text_width(label, text_px))
        tall = (y1 - y0) > (x1 - x0) and canvas.text_width(label, size) > 0.8 * (x1 - x0)
        canvas.text(label, (x0 + x1) / 2, (y0 + y1) / 2, size, (40, 40, 40), "centre", rotate=tall)


SCALE_LENGTH = 8


def entry_width(kind, label, colour, text_px, scale):
    width = text_width(label, text_px * scale)
    if kind == "swatch":
        width += 1.6 * text_px * scale
    elif kind == "scale":
        width += text_width(colour[0] + colour[1], 0.8 * text_px * scale) + (SCALE_LENGTH + 2) * text_px * scale
    return width


def legend_places(entries, columns):
    """Row and column of each entry. Swatches fill the columns, and a scale
    or a line of text takes a row of its own."""
    places = []
    row, column = 0, 0
    for kind, _, _ in entries:
        if kind != "swatch" and column > 0:
            row, column = row + 1, 0
        places.append((row, column))
        column += 1 if kind == "swatch" else columns
        if column >= columns:
            row, column = row + 1, 0
    return places


def draw_legend(canvas, entries, origin, columns, column_width, text_px, ticks=(), length=SCALE_LENGTH):
    """Swatches, colour scales and lines of text in rows from origin downward, in um"""
    row_height = 1.8 * text_px * canvas.scale
    swatch = text_px * canvas.scale
    for (row, column), (kind, label, colour) in zip(legend_places(entries, columns), entries):
        x = origin[0] + column * column_width
        y = origin[1] - row * row_height
        if kind == "swatch":
            canvas.rectangle((x, y - swatch / 2, x + swatch, y + swatch / 2), frame=(60, 60, 60), fill=colour)
            canvas.text(label, x + 1.6 * swatch, y, text_px)
        elif kind == "scale":
            low, high, mapping = colour
            canvas.text(label, x, y, text_px)
            x += canvas.text_width(label, text_px) + swatch
            canvas.text(low, x, y, 0.8 * text_px)
            x += canvas.text_width(low, 0.8 * text_px) + 0.4 * swatch
            bar = (x, y - swatch / 2, x + length * swatch, y + swatch / 2)
            canvas.image(np.repeat(mapping(np.linspace(0.0, 1.0, 200))[None, :, :], 4, axis=0), bar)
            canvas.rectangle(bar, frame=(60, 60, 60))
            canvas.text(high, bar[2] + 0.4 * swatch, y, 0.8 * text_px)
            top_value = float(high.rstrip("%")) / 100 if high.endswith("%") else 1.0
            for tick in ticks:
                tick_x = bar[0] + tick / top_value * (bar[2] - bar[0])
                canvas.rectangle((tick_x, bar[1] - 0.3 * swatch, tick_x, bar[3] + 0.3 * swatch), width=2)
                canvas.text(f"{tick:.0%}", tick_x, bar[1] - 0.9 * swatch, 0.8 * text_px, anchor="centre")
        else:
            canvas.text(label, x, y, text_px)


def legend_canvas(args, die, entries, text_px):
    """Canvas with room for the legend beside or below the die, and where the legend starts"""
    scale = args.scale
    margin = 12 * scale
    if args.legend == "right":
        width = max(entry_width(*entry, text_px, scale) for entry in entries) + text_px * scale
        box = (die[0] - margin, die[1] - margin, die[2] + 2 * margin + width, die[3] + margin)
        return Canvas(box, scale, args.step), (die[2] + 2 * margin, die[3] - text_px * scale), 1, width
    rows = legend_places(entries, args.columns)[-1][0] + 1
    height = (rows * 1.8 + 0.6) * text_px * scale
    box = (die[0] - margin, die[1] - margin - height, die[2] + margin, die[3] + margin)
    origin = (die[0], die[1] - margin - 0.9 * text_px * scale)
    return Canvas(box, scale, args.step), origin, args.columns, (die[2] - die[0]) / args.columns


# Pictures

def layout_picture(args):
    level = LEVELS[args.level]
    macros = read_lef(args.lef)
    die, cells, blocks, nets, segments = read_def(args.def_file, macros, routes=args.routed)
    if not cells:
        sys.exit(f"{args.def_file} holds no placed cells")
    unnamed = [block["name"] for block in blocks if not block_label(level, block["name"])]
    if unnamed:
        sys.exit(f"blocks without a label: {' '.join(unnamed[:5])}")
    labels, shown = assign_units(level, cells, nets)

    # Draw the cells that a file names in a colour of their own, and the
    # rest pale, so that a change shows against the layout it was made in
    if args.mark:
        names = set(open(args.mark).read().split())
        marked = np.array([cell["name"] in names for cell in cells])
        if not marked.any():
            sys.exit(f"no cell of {args.mark} is placed in {args.def_file}")
        labels = [(label, tuple(255 - (255 - value) // 4 for value in colour)) for label, colour in labels]
        labels.append((args.mark_label, hex_colour("#e00000")))
        shown[marked] = len(labels) - 1
    counts = collections.Counter(shown.tolist())
    for number, (label, _) in enumerate(labels):
        print(f"unit {label}: {counts.get(number, 0)} cells", flush=True)

    scale = args.scale
    rgb = raster_cells(die, scale, cells, shown, labels, blocks)
    entries = [("swatch", f"{label} {counts[number]:,}", colour) for number, (label, colour) in enumerate(labels)
               if counts.get(number, 0)]
    if args.routed:
        occupancy, layers = route_occupancy(die, scale, segments, read_pitches(args.lef))
        print(f"wire occupancy over {' '.join(layers)}: mean {occupancy.mean():.2f}, "
              f"99th percentile {np.percentile(occupancy, 99):.2f}", flush=True)
        rgb = shade_routes(rgb, occupancy, max(1, int(round(args.blur / scale))))
        entries.append(("scale", f"wire, share of {layers[0]}-{layers[-1]} tracks", ("0", "100%", wire_shade)))
    if args.new_wires:
        if not args.base:
            sys.exit("--new-wires needs --base")
        names = set(open(args.new_wires).read().split())
        added = new_wire_segments(args.def_file, args.base, names)
        if not added:
            sys.exit(f"no net of {args.new_wires} has a wire that {args.base} lacks")
        colour = np.array(hex_colour("#0050e0"), float)
        height, width = rgb.shape[:2]
        for x0, y0, x1, y1 in added:
            column0, column1 = sorted((int((x0 - die[0]) / scale), int((x1 - die[0]) / scale)))
            row0, row1 = sorted((int((y0 - die[1]) / scale), int((y1 - die[1]) / scale)))
            rgb[max(row0 - 1, 0):min(row1 + 2, height), max(column0 - 1, 0):min(column1 + 2, width)] = colour
        length = sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in added)
        print(f"new wires: {len(added)} pieces, {length:.1f} um", flush=True)
        entries.append(("swatch", f"{args.new_wires_label} {length:,.0f} um", tuple(int(value) for value in colour)))
    if args.mark and args.mark_size:
        colour = np.array(hex_colour("#e00000"), float)
        height, width = rgb.shape[:2]
        reach = args.mark_size // 2
        for cell, flag in zip(cells, marked):
            if flag:
                column = int(((cell["box"][0] + cell["box"][2]) / 2 - die[0]) / scale)
                row = int(((cell["box"][1] + cell["box"][3]) / 2 - die[1]) / scale)
                rgb[max(row - reach, 0):min(row + reach + 1, height), max(column - reach, 0):min(column + reach + 1, width)] = colour
    if args.caption:
        entries.append(("text", f"{args.caption}, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", None))

    canvas, origin, columns, column_width = legend_canvas(args, die, entries, args.text)
    canvas.image(rgb, die)
    canvas.rectangle(die, frame=(0, 0, 0), width=2)
    draw_blocks(canvas, level, blocks, args.text)
    draw_legend(canvas, entries, origin, columns, column_width, args.text)
    canvas.save(args.out)


def net_segments(file_name, names):
    """Wire pieces of the named nets, by net, in um."""
    text = open(file_name).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s(.*?);", section(text, "NETS"), re.S):
        name = unescape(match.group(1))
        if name not in names:
            continue
        pieces = set()
        for layer, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)",
                match.group(2)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            pieces.add((layer, float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
        found[name] = pieces
    return found


def new_wire_segments(file_name, base_name, names):
    now = net_segments(file_name, names)
    before = net_segments(base_name, names)
    return [piece[1:] for name, pieces in now.items() for piece in sorted(pieces - before.get(name, set()))]


def read_pitches(files):
    pitches = {}
    for name in files:
        text = open(name).read()
        for layer, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
            if re.search(r"TYPE\s+ROUTING", body) and pitch:
                horizontal = re.search(r"DIRECTION\s+HORIZONTAL", body) is not None
                pitches[layer] = float(pitch.group(2) if horizontal and pitch.group(2) else pitch.group(1))
    return pitches


def route_occupancy(die, scale, segments, pitches):
    """Share of the tracks that the wires take in each pixel, over the routed layers"""
    width = int(round((die[2] - die[0]) / scale))
    height = int(round((die[3] - die[1]) / scale))
    total = np.zeros((height, width))
    layers = [layer for layer in segments if layer in pitches and len(segments[layer])]
    layers.sort()
    for layer in layers:
        rows = segments[layer]
        length = np.abs(rows[:, 2] - rows[:, 0]) + np.abs(rows[:, 3] - rows[:, 1])
        print(f"wire on {layer}: {length.sum():.0f} um", flush=True)

        # Sample each wire every tenth of a pixel
        samples = np.maximum(1, np.ceil(length / (scale / 10))).astype(int)
        owner = np.repeat(np.arange(len(rows)), samples)
        start = np.cumsum(samples) - samples
        fraction = (np.arange(len(owner)) - start[owner] + 0.5) / samples[owner]
        x = rows[owner, 0] + fraction * (rows[owner, 2] - rows[owner, 0])
        y = rows[owner, 1] + fraction * (rows[owner, 3] - rows[owner, 1])
        column = np.clip(((x - die[0]) / scale).astype(int), 0, width - 1)
        row = np.clip(((y - die[1]) / scale).astype(int), 0, height - 1)
        np.add.at(total, (row, column), (length / samples)[owner] * pitches[layer] / (scale * scale))
    return total / max(len(layers), 1), layers


def smooth(values, radius):
    """Box mean over (2 radius + 1) pixels in both directions"""
    if radius < 1:
        return values
    size = 2 * radius + 1
    for axis in (0, 1):
        padding = [(0, 0)] * values.ndim
        padding[axis] = (radius + 1, radius)
        summed = np.cumsum(np.pad(values, padding, mode="edge"), axis=axis)
        upper = np.take(summed, range(size, summed.shape[axis]), axis=axis)
        lower = np.take(summed, range(0, summed.shape[axis] - size), axis=axis)
        values = (upper - lower) / size
    return values


WIRE = np.array((20.0, 30.0, 80.0))


def wire_shade(share, base=WHITE):
    """Colour of a wire share from 0 to 1 over a base colour"""
    weight = 0.85 * np.clip(share, 0.0, 1.0)[..., None]
    return (1.0 - weight) * np.array(base, float) + weight * WIRE


def shade_routes(rgb, occupancy, radius, lighten=0.4):
    """Blur and lighten the cell colours, then shade them by the wire occupancy"""
    light = smooth(rgb, radius)
    light = light + lighten * (np.array(WHITE, float) - light)
    weight = 0.85 * np.clip(smooth(occupancy, radius), 0.0, 1.0)[..., None]
    return (1.0 - weight) * light + weight * WIRE


# Congestion map

CONGESTION_COLOURS = [
    (0.00, (240, 240, 240)),
    (0.50, (166, 206, 227)),
    (0.75, (255, 255, 178)),
    (0.90, (253, 141, 60)),
    (1.00, (227, 26, 28)),
    (1.25, (103, 0, 13)),
]
CONGESTION_TOP = CONGESTION_COLOURS[-1][0]


def congestion_colour(share):
    """Colour of a usage share, share 1.0 being the top of the scale"""
    share = np.asarray(share) * CONGESTION_TOP
    stops = np.array([stop for stop, _ in CONGESTION_COLOURS])
    colours = np.array([colour for _, colour in CONGESTION_COLOURS], float)
    return np.stack([np.interp(share, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def read_congestion(file_name):
    with open(file_name) as stream:
        header = stream.readline().strip().split(",")
    values = np.loadtxt(file_name, delimiter=",", skiprows=1, ndmin=2)
    layers = [name[:-len("_capacity")] for name in header if name.endswith("_capacity")]
    capacity = np.stack([values[:, header.index(f"{layer}_capacity")] for layer in layers], axis=1)
    usage = np.stack([values[:, header.index(f"{layer}_usage")] for layer in layers], axis=1)
    return values[:, :4], layers, capacity, usage


def congestion_picture(args):
    macros = read_lef(args.lef)
    die, _, blocks, _, _ = read_def(args.def_file, macros)
    boxes, layers, capacity, usage = read_congestion(args.map_file)
    print(f"congestion map: {len(boxes)} gcells, layers {' '.join(layers)}", flush=True)

    # The gcells must cover the die and carry some usage
    covered = ((boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])).sum()
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if abs(covered - die_area) > 1e-3 * die_area or boxes[:, 0].min() > die[0] or boxes[:, 3].max() < die[3]:
        sys.exit(f"the gcells cover {covered:.1f} um2 of a die of {die_area:.1f} um2")
    if usage.sum() == 0:
        sys.exit(f"{args.map_file} shows no usage")

    # Leave out the layers that a block closes over its whole area, because
    # their tracks count as used there
    centre_x = (boxes[:, 0] + boxes[:, 2]) / 2
    centre_y = (boxes[:, 1] + boxes[:, 3]) / 2
    usable = capacity > 0
    for block in blocks:
        x0, y0, x1, y1 = block["box"]
        inside = (centre_x >= x0) & (centre_x < x1) & (centre_y >= y0) & (centre_y < y1)
        for number, layer in enumerate(layers):
            if layer in block["closed"]:
                usable[inside, number] = False
    summed = (usage * usable).sum(axis=1) / np.maximum((capacity * usable).sum(axis=1), 1)
    worst = np.where(usable, usage / np.maximum(capacity, 1), 0.0).max(axis=1)
    for name, share in (("summed", summed), ("worst layer", worst)):
        print(f"congestion {name}: median {np.median(share):.0%}, 99th percentile "
              f"{np.percentile(share, 99):.0%}, worst {share.max():.0%}, "
              f"{(share > 1.0).mean():.1%} of gcells above 100%", flush=True)

    # Paint each pixel with the value of the gcell under its centre
    scale = args.scale
    width = int(round((die[2] - die[0]) / scale))
    height = int(round((die[3] - die[1]) / scale))
    columns = np.unique(boxes[:, 0])
    rows = np.unique(boxes[:, 1])
    grid_index = (np.searchsorted(rows, boxes[:, 1]) * len(columns) + np.searchsorted(columns, boxes[:, 0]))
    pixel_x = die[0] + (np.arange(width) + 0.5) * scale
    pixel_y = die[1] + (np.arange(height) + 0.5) * scale
    column_of = np.clip(np.searchsorted(columns, pixel_x, side="right") - 1, 0, len(columns) - 1)
    row_of = np.clip(np.searchsorted(rows, pixel_y, side="right") - 1, 0, len(rows) - 1)

    text_px = args.text
    closed = []
    for master in sorted({block["master"] for block in blocks}):
        names = [layer for layer in layers if layer in macros[master]["closed"]]
        if names:
            closed.append(f"{master} {names[0]}-{names[-1]}")
    gcell = np.median(boxes[:, 2] - boxes[:, 0])
    entries = [("scale", f"usage over capacity, summed over the open layers {layers[0]}-{layers[-1]}",
                ("0", f"{CONGESTION_TOP:.0%}", congestion_colour)),
               ("text", "", None),
               ("text", f"usage counts the tracks of straps and pins. Layers closed by a block are left out ("
                        f"{', '.join(closed)}).", None)]
    if args.caption:
        entries.append(("text", f"{args.caption}, gcells of {gcell:.2f} um", None))
    margin = 12 * scale
    legend_height = (len(entries) * 1.8 + 0.6) * text_px * scale
    box = (die[0] - margin, die[1] - margin - legend_height, die[2] + margin, die[3] + margin)
    canvas = Canvas(box, scale, args.step)
    grid = np.zeros(len(rows) * len(columns))
    grid[grid_index] = summed
    grid = grid.reshape(len(rows), len(columns))
    canvas.image(congestion_colour(grid[row_of][:, column_of] / CONGESTION_TOP), die)
    canvas.rectangle(die, frame=(0, 0, 0), width=2)
    draw_blocks(canvas, LEVELS["top"], blocks, text_px)
    origin = (die[0], die[1] - margin - 0.9 * text_px * scale)
    draw_legend(canvas, entries, origin, 1, die[2] - die[0], text_px, ticks=(0.5, 0.75, 1.0), length=24)
    canvas.save(args.out)


# Pin map

PIN_GROUPS = [
    ("stream inputs", "#1f77b4", r"stream_(upper|lower)\["),
    ("DAC outputs", "#2ca02c", r"dac_[iq]\["),
    ("tile scan chains", "#ff7f0e", r"scan_(in|out)\[([0-9]|1[0-5])\]"),
    ("clock dsp_clk", "#d62728", r"dsp_clk$"),
    ("APB and apb_clk", "#9467bd", r"apb_"),
    ("error stream", "#8c564b", r"err_"),
    ("resets, scan_en, top chains", "#000000", r"(dsp_rst_n|scan_en|scan_(in|out)\[1[67]\])"),
]


def read_pins(file_name):
    """Name, layer and centre in um of every signal pin shape"""
    text = open(file_name).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pins = []
    for match in re.finditer(r"-\s+(\S+)\s(.*?);", section(text, "PINS"), re.S):
        name, body = unescape(match.group(1)), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for layer, x, y in re.findall(r"LAYER\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.S):
            pins.append((name, layer, float(x) / units, float(y) / units))
    return pins


def pin_edge(die, x, y, tolerance=0.5):
    for edge, distance in (("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)):
        if distance < tolerance:
            return edge
    return ""


def pins_picture(args):
    macros = read_lef(args.lef)
    die, _, blocks, _, _ = read_def(args.def_file, macros)
    pins = read_pins(args.def_file)
    rules = [(label, hex_colour(colour), re.compile(pattern)) for label, colour, pattern in PIN_GROUPS]
    counts = collections.Counter()
    placed = []
    for name, layer, x, y in pins:
        group = next((number for number, (_, _, pattern) in enumerate(rules) if pattern.match(name)), None)
        edge = pin_edge(die, x, y)
        if group is None or not edge:
            sys.exit(f"pin {name} at ({x:.3f}, {y:.3f}) on {layer} has no group or lies off the edges")
        counts[(rules[group][0], edge, layer)] += 1
        placed.append((group, edge, x, y))
    for (label, edge, layer), count in sorted(counts.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"pins {edge} {layer} {label}: {count}", flush=True)

    # Draw each pin as a tick into the die, the clock longer
    totals = collections.Counter()
    for (label, _, _), count in counts.items():
        totals[label] += count
    entries = [("swatch", f"{label} {totals[label]}", colour) for label, colour, _ in rules]
    if args.caption:
        entries.append(("text", f"{args.caption}, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", None))
    canvas, origin, columns, column_width = legend_canvas(args, die, entries, args.text)
    canvas.rectangle(die, frame=(0, 0, 0), width=2)
    draw_blocks(canvas, LEVELS["top"], blocks, args.text)
    for group, edge, x, y in placed:
        length = args.tick * (3 if rules[group][0].startswith("clock") else 1)
        inward = {"north": (0, -length), "south": (0, length), "west": (length, 0), "east": (-length, 0)}[edge]
        canvas.rectangle((min(x, x + inward[0]), min(y, y + inward[1]), max(x, x + inward[0]), max(y, y + inward[1])),
                         frame=rules[group][1], width=2)
    clock = next(((x, y) for group, _, x, y in placed if rules[group][0].startswith("clock")), None)
    if clock:
        canvas.text("dsp_clk", clock[0] + args.tick / 2, clock[1] - 2.5 * args.tick, args.text,
                    hex_colour(PIN_GROUPS[3][1]))
    draw_legend(canvas, entries, origin, columns, column_width, args.text)
    canvas.save(args.out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="cells by unit, with blocks and a legend")
    layout.add_argument("--level", choices=sorted(LEVELS), required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    layout.add_argument("--routed", action="store_true", help="shade the routing density")
    layout.add_argument("--blur", type=float, default=0.3, help="half width in um of the mean over routed cells and wires")
    layout.add_argument("--scale", type=float, default=0.2, help="um per pixel")
    layout.add_argument("--step", type=int, default=4, help="colour step of the written picture")
    layout.add_argument("--text", type=float, default=14, help="text height in pixels")
    layout.add_argument("--legend", choices=("right", "below"), default="below")
    layout.add_argument("--columns", type=int, default=4)
    layout.add_argument("--caption", default="")
    layout.add_argument("--mark", help="file of instance names to draw in red")
    layout.add_argument("--mark-label", default="marked cells")
    layout.add_argument("--mark-size", type=int, default=0, help="draw each marked cell as a square of at least so many pixels")
    layout.add_argument("--new-wires", help="file of net names whose wires that --base lacks are drawn in blue")
    layout.add_argument("--base", help="DEF of the layout that the change started from")
    layout.add_argument("--new-wires-label", default="new wires")
    layout.add_argument("def_file")
    layout.add_argument("out")
    congestion = commands.add_parser("congestion", help="global route usage over capacity, with blocks")
    congestion.add_argument("--lef", nargs="+", required=True, help="LEFs of the blocks")
    congestion.add_argument("--scale", type=float, default=0.2, help="um per pixel")
    congestion.add_argument("--text", type=float, default=14, help="text height in pixels")
    congestion.add_argument("--step", type=int, default=1, help="colour step of the written picture")
    congestion.add_argument("--caption", default="")
    congestion.add_argument("map_file", help="gcell boxes with the capacity and usage of each layer")
    congestion.add_argument("def_file", help="DEF with the placed blocks")
    congestion.add_argument("out")
    pins = commands.add_parser("pins", help="signal pins by group on the die edges, with blocks")
    pins.add_argument("--lef", nargs="+", required=True, help="LEFs of the blocks")
    pins.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    pins.add_argument("--tick", type=float, default=3.0, help="length in um of a pin's mark")
    pins.add_argument("--text", type=float, default=12, help="text height in pixels")
    pins.add_argument("--step", type=int, default=1, help="colour step of the written picture")
    pins.add_argument("--legend", choices=("right", "below"), default="below")
    pins.add_argument("--columns", type=int, default=3)
    pins.add_argument("--caption", default="")
    pins.add_argument("def_file")
    pins.add_argument("out")
    args = parser.parse_args()
    if args.command == "layout":
        layout_picture(args)
    elif args.command == "pins":
        pins_picture(args)
    else:
        congestion_picture(args)


if __name__ == "__main__":
    sys.exit(main())
