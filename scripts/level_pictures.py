# Unit, clock-tree and IR-drop pictures of a level
#
# usage: klayout -zz -rd data=JSON -rd picture=units|clock|ir -rd png_file=PNG -rd run=TEXT
#        [-rd ir_dir=DIR -rd limits=TOML] [-rd width=PIXELS] -r scripts/level_pictures.py
# data comes from scripts/picture_data.py; ir_dir holds the sign-off IR run's NET.voltage.csv files

import csv
import json
import math
import os
import tomllib

import pya

with open(data) as handle:
    level_data = json.load(handle)
level = level_data["level"]
die = pya.DBox(*level_data["die"])
cells = level_data["cells"]
macros = level_data["macros"]
partitions = [macro for macro in macros if macro["master"] == "viterbi_decoder"]
rams = [macro for macro in macros if macro not in partitions]
print(f"{picture} picture of {level}: {len(cells)} instances from {data}", flush=True)

# Unit colours, in legend order, and the spare cells' own colour, which no unit takes
PALETTE = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1, 0x9c755f]
SPARE = 0xff00ff
TEXT_PX = 15


class Canvas:
    """Boxes, markers and labels in microns, drawn through a KLayout view."""

    def __init__(self, width_px, extent):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell(level)
        self.styles = []
        self.width_px = width_px
        self.extent = extent
        self.scale = width_px / extent.width()
        self.views = [(None, pya.DVector(0, 0))]

    def um(self, pixels):
        return pixels / self.scale

    # Each style is a layer; later styles are drawn over earlier ones
    def style(self, fill, frame=None, pattern=0, width=1):
        index = len(self.styles) + 1
        self.styles.append((index, fill, fill if frame is None else frame, pattern, width))
        return self.layout.layer(index, 0)

    # A view is a window of the die and the shift that places it in the picture
    def box(self, layer, box):
        box = box if isinstance(box, pya.DBox) else pya.DBox(*box)
        for window, shift in self.views:
            part = box if window is None else box & window
            if not part.empty():
                self.cell.shapes(layer).insert(part.moved(shift))

    def shown(self, x, y):
        return [shift for window, shift in self.views if window is None or window.contains(pya.DPoint(x, y))]

    def marker(self, layer, x, y, pixels):
        half = self.um(pixels) / 2
        for shift in self.shown(x, y):
            self.cell.shapes(layer).insert(pya.DBox(x - half, y - half, x + half, y + half).moved(shift))

    def text(self, layer, x, y, string, pixels=TEXT_PX, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignBottom):
        for shift in self.shown(x, y):
            label = pya.DText(string, pya.DTrans(pya.DVector(x, y) + shift))
            label.size = self.um(pixels)
            label.halign = halign
            label.valign = valign
            self.cell.shapes(layer).insert(label)

    def text_width(self, string, pixels=TEXT_PX):
        return self.um(pixels) * 0.86 * len(string)

    def save(self, png):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("default-text-size", "1")

        # Texts take this colour and their layer's colour goes to the dot at each text's origin
        view.set_config("text-color", "#000000")
        view.clear_layers()
        for index, fill, frame, pattern, width in self.styles:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{index}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height_px = round(self.width_px * self.extent.height() / self.extent.width())
        view.save_image_with_options(png, self.width_px, height_px, 0, 2, 0, self.extent, False)
        print(f"wrote {png} ({self.width_px} x {height_px} px, {os.path.getsize(png) // 1024} KB)", flush=True)


LEGEND_PX = 430


def panel_gap(frame):
    return 0.04 * max(frame.width(), frame.height())


def layout_extent(frame, panels, panel_axis, rows, columns, legend_side, width_px):
    """Place the panels of the frame in a row or column, with room for a title and a legend."""
    margin = panel_gap(frame)
    if panel_axis == "x":
        body = pya.DBox(frame.left, frame.bottom, frame.right + (panels - 1) * (frame.width() + margin), frame.top)
    else:
        body = pya.DBox(frame.left, frame.bottom - (panels - 1) * (frame.height() + margin), frame.right, frame.top)
    legend_px = LEGEND_PX if legend_side == "right" else 0
    scale = (width_px - legend_px) / (body.width() + 2 * margin)
    line = 1.5 * TEXT_PX / scale
    title_height = 3.6 * TEXT_PX / scale
    if legend_side == "right":
        extent = pya.DBox(body.left - margin, body.bottom - margin, body.right + margin + legend_px / scale,
                          body.top + title_height)
        origin = pya.DPoint(body.right + margin, body.top)
    else:
        legend_height = line * (math.ceil(rows / columns) + 1.2)
        extent = pya.DBox(body.left - margin, body.bottom - legend_height - margin, body.right + margin,
                          body.top + title_height)
        origin = pya.DPoint(body.left, body.bottom - 0.5 * margin - 0.7 * line)
    return extent, body, line, origin


def title(canvas, body, heading, ink):
    canvas.text(ink, body.left, body.top + canvas.um(2.3 * TEXT_PX), heading, TEXT_PX + 2)
    canvas.text(ink, body.left, body.top + canvas.um(0.8 * TEXT_PX), run, TEXT_PX - 2)


def legend(canvas, origin, width, entries, columns, ink, line):
    """Swatch and text rows from the origin down, filled column by column."""
    rows = math.ceil(len(entries) / columns)
    column_width = width / columns
    swatch = canvas.um(TEXT_PX - 3)
    for index, (layer, string) in enumerate(entries):
        column, row = divmod(index, rows)
        x = origin.x + column * column_width
        y = origin.y - (row + 1) * line
        if layer is not None:
            canvas.box(layer, pya.DBox(x, y, x + swatch, y + swatch))
        canvas.text(ink, x + 1.6 * swatch, y, string, TEXT_PX - 2)


def label(canvas, back, ink, x, y, string, pixels=TEXT_PX - 2):
    """Centred text on a white plate, so that it reads over the cells."""
    width = canvas.text_width(string, pixels)
    pad = canvas.um(3)
    height = canvas.um(pixels)
    canvas.box(back, pya.DBox(x - width / 2 - pad, y - height / 2 - pad, x + width / 2 + pad, y + height / 2 + pad))
    canvas.text(ink, x, y, string, pixels, pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)


def macro_index(macro):
    return macro["name"].split("[")[-1].split("]")[0]


def count(number):
    return f"{number:,}"


def spare_entry(layer):
    ties = sum(1 for cell in cells if cell[6] == "spare" and cell[0].endswith("_tie"))
    spares = sum(1 for cell in cells if cell[6] == "spare") - ties
    return layer, f"spare cells ({count(spares)}, with {count(ties)} tie cells)"


def new_canvas(panels, panel_axis, rows, columns, legend_side, frame=die):
    width_px = int(globals().get("width", 960))
    extent, body, line, origin = layout_extent(frame, panels, panel_axis, rows, columns, legend_side, width_px)
    canvas = Canvas(width_px, extent)
    legend_width = body.width() if legend_side == "below" else canvas.um(LEGEND_PX)
    return canvas, body, line, origin, legend_width


def band_canvas(rows):
    """Show the top's north band only, west half over east half, at twice the scale of the whole die."""
    crop = pya.DBox(die.left, max(macro["box"][3] for macro in partitions) - 8, die.right, die.top)
    half = crop.width() / 2
    west = pya.DBox(crop.left, crop.bottom, crop.left + half, crop.top)
    east = pya.DBox(crop.left + half, crop.bottom, crop.right, crop.top)
    canvas, body, line, origin, legend_width = new_canvas(2, "y", rows, columns, legend_side, west)
    canvas.views = [(west, pya.DVector(0, 0)), (east, pya.DVector(-half, -(crop.height() + panel_gap(west))))]
    return canvas, body, line, origin, legend_width


def band_notes(canvas, ink):
    """Give each half its x range and name the partitions in the strips under the band."""
    notes = []
    for window, shift in canvas.views:
        for macro in partitions:
            strip = pya.DBox(*macro["box"]) & window
            if strip.width() > canvas.um(120):
                notes.append((strip.center().x + shift.x, strip.bottom + shift.y + canvas.um(4),
                              f"{macro['name']} (viterbi_decoder)", pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom))
        corner = window.moved(shift)
        notes.append((corner.right, corner.bottom - canvas.um(3), f"x {window.left:.0f} to {window.right:.0f} um",
                      pya.HAlign.HAlignRight, pya.VAlign.VAlignTop))
    canvas.views = [(None, pya.DVector(0, 0))]
    for x, y, string, halign, valign in notes:
        canvas.text(ink, x, y, string, TEXT_PX - 3, halign, valign)


tall = die.height() > die.width()
legend_side = "right" if tall else "below"
columns = 1 if tall else 2

# Cells coloured by unit
if picture == "units":
    groups = level_data["groups"]
    if partitions:
        canvas, body, line, origin, legend_width = band_canvas(len(groups) + 5)
    else:
        canvas, body, line, origin, legend_width = new_canvas(1, "x", len(groups) + 5, columns, legend_side)
    outline = canvas.style(0xffffff, 0x000000, 1, 1)
    unit_layers = [canvas.style(PALETTE[index]) for index in range(len(groups))]
    other = canvas.style(0xb4b4b4)
    clock = canvas.style(0x202020)
    spare = canvas.style(SPARE)
    partition_fill = canvas.style(0xc8c8c8, 0x000000, 5, 2)
    ram_fill = canvas.style(0xe4e4e4, 0x000000, 0, 2)
    back = canvas.style(0xffffff, 0x606060, 0, 1)
    ink = canvas.style(0xffffff, 0xffffff, 0, 2)
    canvas.box(outline, die)

    # Draw the logic and the clock tree
    tally = [0] * len(groups)
    other_count = clock_count = 0
    for name, left, bottom, right, top, unit, role in cells:
        if role == "logic" and unit >= 0:
            canvas.box(unit_layers[unit], (left, bottom, right, top))
            tally[unit] += 1
        elif role == "logic":
            canvas.box(other, (left, bottom, right, top))
            other_count += 1
        elif role.startswith("clock_"):
            canvas.box(clock, (left, bottom, right, top))
            clock_count += 1
        elif role == "spare":
            canvas.box(spare, (left, bottom, right, top))

    # Outline and name the partitions and RAMs
    for macro in partitions:
        canvas.box(partition_fill, macro["box"])
    for macro in rams:
        box = pya.DBox(*macro["box"])
        canvas.box(ram_fill, box)
        middle = box.center()
        if level == "hsscch_detector":
            canvas.text(ink, middle.x, middle.y, macro_index(macro), TEXT_PX - 1,
                        pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)
        else:
            label(canvas, back, ink, middle.x, middle.y, f"survivor RAM {macro_index(macro)}")

    entries = [(unit_layers[index], f"{group} ({count(tally[index])})") for index, group in enumerate(groups)]
    entries.append((clock, f"clock buffers, gates and loads ({count(clock_count)})"))
    entries.append((other, f"not traced to a unit ({count(other_count)})"))
    entries.append(spare_entry(spare))
    if level == "hsscch_detector":
        entries.append((ram_fill, "bank RAMs 0 to 7 (fakeram7_64x21)"))
        entries.append((partition_fill, "decoder partitions (abstract views)"))
    else:
        entries.append((ram_fill, "survivor RAMs (fakeram7_64x256)"))
    if partitions:
        band_notes(canvas, ink)
    legend(canvas, origin, legend_width, entries, columns, ink, line)
    title(canvas, body, f"{level}: placed cells by unit (cell counts)" + (" in the north band" if partitions else ""),
          ink)
    for index, group in enumerate(groups):
        print(f"  {group}: {tally[index]} cells")
    print(f"  clock tree: {clock_count} cells, not traced: {other_count} cells, "
          f"spare and tie cells: {sum(1 for cell in cells if cell[6] == 'spare')}")
    canvas.save(png_file)

# Clock tree: nets by level, buffers, gates and the clock pins they drive
elif picture == "clock":
    clock_data = level_data["clock"]

    # The top's tree ends at the partitions' clock pins
    if partitions:
        canvas, body, line, origin, legend_width = band_canvas(11)
    else:
        canvas, body, line, origin, legend_width = new_canvas(1, "x", 11, columns, legend_side)
    outline = canvas.style(0xffffff, 0x000000, 1, 1)
    logic = canvas.style(0xe6e6e6)
    spare = canvas.style(SPARE)
    macro_fill = canvas.style(0xf6f6f6, 0x707070, 0, 2)
    wire_styles = {
        "leaf": canvas.style(0x8cb8e6),
        "branch": canvas.style(0x1f4e9a),
        "trunk": canvas.style(0xd62728),
    }
    register = canvas.style(0x606060)
    load = canvas.style(0xe08e0b)
    buffer = canvas.style(0x1b7f3b)
    gate = canvas.style(0xb0129b, 0x000000, 0, 1)
    pin_ring = canvas.style(0xd62728, 0xd62728, 1, 3)
    back = canvas.style(0xffffff, 0x606060, 0, 1)
    ink = canvas.style(0xffffff, 0xffffff, 0, 2)
    canvas.box(outline, die)

    # Draw the cells faintly, then the macros
    for name, left, bottom, right, top, unit, role in cells:
        if role == "logic":
            canvas.box(logic, (left, bottom, right, top))
        elif role == "spare":
            canvas.box(spare, (left, bottom, right, top))
    for macro in macros:
        box = pya.DBox(*macro["box"])
        canvas.box(macro_fill, box)
        if tall:
            label(canvas, back, ink, box.center().x, box.center().y, f"survivor RAM {macro_index(macro)}")

    # Draw the routed clock nets, widened to at least a pixel
    least = canvas.um(1.2)
    wire_count = {kind: 0 for kind in wire_styles}
    for kind, layer_name, left, bottom, right, top in clock_data["wires"]:
        if right - left < least:
            middle = (left + right) / 2
            left, right = middle - least / 2, middle + least / 2
        if top - bottom < least:
            middle = (bottom + top) / 2
            bottom, top = middle - least / 2, middle + least / 2
        canvas.box(wire_styles[kind], (left, bottom, right, top))
        wire_count[kind] += 1

    # Mark the clock pins, then the tree's own cells over them
    pins = {"register": 0, "spare": 0, "ram": 0, "partition": 0, "load": 0}
    for inst, pin, x, y, kind in clock_data["sinks"]:
        pins[kind] += 1
        if kind in ("register", "spare"):
            canvas.marker(register, x, y, 2)
        elif kind == "load":
            canvas.marker(load, x, y, 4)
    roles = {"clock_buffer": 0, "clock_inverter": 0, "clock_load": 0, "clock_gate": 0}
    for name, left, bottom, right, top, unit, role in cells:
        if role not in roles:
            continue
        roles[role] += 1
        x, y = (left + right) / 2, (bottom + top) / 2
        if role == "clock_gate":
            canvas.marker(gate, x, y, 12)
            label(canvas, back, ink, x, y + canvas.um(16), "clock gate")
        elif role == "clock_buffer":
            canvas.marker(buffer, x, y, 5)
        else:
            canvas.marker(load, x, y, 4)
    for inst, pin, x, y, kind in clock_data["sinks"]:
        if kind in ("ram", "partition"):
            canvas.marker(pin_ring, x, y, 14)
            if kind == "partition":
                caption = f"{inst} {pin}"
                width = canvas.text_width(caption, TEXT_PX - 3)
                label(canvas, back, ink, x + canvas.um(12) + width / 2, y - canvas.um(14), caption, TEXT_PX - 3)

    if partitions:
        band_notes(canvas, ink)
    entries = [
        (wire_styles["trunk"], "trunk from the clock port"),
        (wire_styles["branch"], "branch nets"),
        (wire_styles["leaf"], "leaf nets"),
        (buffer, f"clock buffers ({count(roles['clock_buffer'])})"),
        (load, f"dummy loads ({count(roles['clock_load'])})"),
        (load, f"clock inverters ({count(roles['clock_inverter'])})"),
        (gate, f"clock gates ({count(roles['clock_gate'])})"),
        (register, f"register clock pins ({count(pins['register'] + pins['spare'])}, {pins['spare']} spare)"),
        (pin_ring, f"RAM clock pins ({pins['ram']})"),
        (pin_ring, f"partition clock pins ({pins['partition']})"),
        (logic, "other cells"),
    ]
    entries = [entry for entry in entries if "(0)" not in entry[1]]
    entries.append(spare_entry(spare))
    legend(canvas, origin, legend_width, entries, columns, ink, line)
    title(canvas, body, f"{level}: routed clock tree" + (" in the north band" if partitions else ""), ink)
    print(f"  {roles}, {pins}, wire shapes {wire_count}")
    canvas.save(png_file)

# Static IR drop of each rail, per instance, against the level's share of the limit
elif picture == "ir":
    with open(limits, "rb") as handle:
        limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]
    rails = []
    for net in ("VDD", "VSS"):
        path = os.path.join(ir_dir, f"{net}.voltage.csv")
        with open(path) as handle:
            voltages = {}
            for row in csv.DictReader(handle):
                name = row["Instance"].replace("\\", "")
                value = float(row["Voltage"])
                voltages[name] = value if name not in voltages else (min if net == "VDD" else max)(voltages[name], value)
        with open(os.path.join(ir_dir, f"{net}.log")) as handle:
            supply = next(float(text.split(":")[1].split()[0]) for text in handle if text.startswith("Supply voltage"))
        rails.append((net, supply, voltages))
        print(f"  {net}: {len(voltages)} instances from {path}", flush=True)

        # Refuse an IR run of another layout
        missing = [cell[0] for cell in cells if cell[0] not in voltages]
        if len(missing) > 0.01 * len(cells):
            raise ValueError(f"{path} gives no voltage for {len(missing)} of the {len(cells)} instances "
                             f"of {level_data['database']}, {missing[0]} first")
    supply = max(rail[1] for rail in rails)
    limit_mv = 1000 * supply * limit_pct / 100

    # Seven equal bins up to the limit and one beyond it
    colours = [0xfff7bc, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014, 0xcc4c02, 0x8c2d04, 0x6a00a8]
    bins = len(colours) - 1

    # Map the top's north band only, since each partition has its own map
    frame = die
    if partitions:
        frame = pya.DBox(die.left, max(macro["box"][3] for macro in partitions) - 8, die.right, die.top)
    panel_axis = "x" if tall else "y"
    canvas, body, line, origin, legend_width = new_canvas(2, panel_axis, len(colours) + 3, 2, "below", frame)
    outline = canvas.style(0xffffff, 0x000000, 1, 1)
    bin_layers = [canvas.style(colour) for colour in colours]
    ram_frame = canvas.style(0xffffff, 0x000000, 1, 2)
    partition_fill = canvas.style(0xffffff, 0x000000, 5, 2)
    worst_ring = canvas.style(0x0050d0, 0x0050d0, 1, 3)
    back = canvas.style(0xffffff, 0x606060, 0, 1)
    ink = canvas.style(0xffffff, 0xffffff, 0, 2)
    partition_names = {macro["name"] for macro in partitions}
    gap = panel_gap(frame)

    # Draw one panel per rail
    for panel, (net, rail_supply, voltages) in enumerate(rails):
        shift = pya.DVector(panel * (frame.width() + gap), 0) if panel_axis == "x" else \
            pya.DVector(0, -panel * (frame.height() + gap))
        canvas.views = [(frame, shift)]
        canvas.box(outline, frame)
        worst = (0.0, None, None)
        for name, left, bottom, right, top, unit, role in cells:
            if name in partition_names or name not in voltages:
                continue
            drop_mv = 1000 * (rail_supply - voltages[name] if net == "VDD" else voltages[name])
            index = min(max(int(drop_mv / limit_mv * bins), 0), bins)
            canvas.box(bin_layers[index], (left, bottom, right, top))
            if drop_mv > worst[0]:
                worst = (drop_mv, ((left + right) / 2, (bottom + top) / 2), name)
        for macro in rams:
            canvas.box(ram_frame, macro["box"])
        for macro in partitions:
            box = pya.DBox(*macro["box"])
            canvas.box(partition_fill, box)
            label(canvas, back, ink, box.center().x, (frame.bottom + box.top) / 2,
                  f"{macro['name']} has its own map", TEXT_PX - 3)

        # Ring the worst instance and name the rail
        drop_mv, (x, y), name = worst
        canvas.marker(worst_ring, x, y, 16)
        caption = f"worst {drop_mv:.2f} mV ({100 * drop_mv / 1000 / supply:.2f}%)"
        half = canvas.text_width(caption, TEXT_PX - 2) / 2 + canvas.um(6)
        middle = min(max(x, frame.left + half), frame.right - half)
        above = y + canvas.um(22)
        label(canvas, back, ink, middle, above if above + canvas.um(TEXT_PX) < frame.top else y - canvas.um(22), caption)
        label(canvas, back, ink, frame.left + canvas.text_width(net, TEXT_PX + 2) / 2 + canvas.um(10),
              frame.top - canvas.um(16), net, TEXT_PX + 2)
        print(f"  {net}: worst drop {drop_mv:.2f} mV at {name} ({x:.2f}, {y:.2f}) um, limit {limit_mv:.1f} mV",
              flush=True)

    canvas.views = [(None, pya.DVector(0, 0))]
    step = limit_mv / bins
    entries = [(bin_layers[index], f"{index * step:.1f} to {(index + 1) * step:.1f} mV") for index in range(bins)]
    entries.append((bin_layers[bins], f"over {limit_mv:.1f} mV, the level's {limit_pct:g}% of {supply:g} V"))
    entries.append((worst_ring, "worst instance of the rail"))
    entries.append((ram_frame, "RAMs, coloured by their supply pin's node"))
    if partitions:
        entries.append((partition_fill, "decoder partitions, not mapped here"))
    legend(canvas, origin, legend_width, entries, 2, ink, line)
    title(canvas, body, f"{level}: static IR drop per instance" + (" in the north band" if partitions else ""), ink)
    canvas.save(png_file)

else:
    raise ValueError(f"no picture {picture}: units, clock or ir")
