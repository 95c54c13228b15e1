import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import openroad

GROUP_COLOURS = ["#d7263d", "#1b72c0", "#2ca02c", "#ff8c00"]
LOGIC_COLOUR = "#c4c4c4"
TREE_COLOUR = "#6e6e6e"
UNIT_COLOURS = {
    "u_ingress": "#8c564b",
    "u_in_fifo": "#e377c2",
    "u_job_queue": "#bcbd22",
    "u_config": "#17becf",
    "u_pn": "#9467bd",
    "u_aes": "#d62728",
    "u_ks_buffer": "#ff7f0e",
    "u_ghash": "#1f77b4",
    "u_merge": "#2ca02c",
    "u_status": "#006d5b",
    "u_egress": "#00008b",
    "top": "#c9b27c",
}
TEST_UNITS = ("u_clk_mux", "u_lockup", "u_scan_delay", "u_reset", "u_secure", "g_scan_out")
TEST_COLOUR = "#000000"
ROOT_COLOUR = "#000000"
KEY_COLOUR = "#ffffff"
PIN_TINT = 0.3

SPARE_COLOURS = ["#1b72c0", "#d7263d", "#2ca02c"]
SPARE_SIZE = 1.2

# Clock marker sizes in um
MUX_SIZE = 4.0
GATE_SIZE = 3.0
REPEATER_SIZE = 1.6
PIN_SIZE = 0.8

# Nets wider than this (enables, resets, selects) would carry a unit across
# the whole design, so logic is not assigned through them
ASSIGN_FANOUT = 24

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")

Layer = collections.namedtuple("Layer", "fill shapes frame line", defaults=(None, 1))
Entry = collections.namedtuple("Entry", "fill text scale", defaults=(1.0,))


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is None:
        fail(f"{name} is not set")
    return default


def fail(message):
    print(f"place_pictures: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    return None if iterm is None else iterm.getNet()


def group_tree(block, mux):
    """Clock tree cells and sinks below one group mux."""
    root = block.findInst(mux)
    if root is None:
        fail(f"no group mux {mux}")
    tree, sinks, seen = [], [], {}
    queue = collections.deque([output_net(root, "Y")])
    while queue:
        net = queue.popleft()
        if net is None or net.getName() in seen:
            continue
        seen[net.getName()] = net
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                tree.append(inst)
                queue.append(output_net(inst, "GCLK"))
            elif REPEATER.match(master):
                tree.append(inst)
                queue.append(output_net(inst, "Y"))
            else:
                sinks.append(inst)
    return tree, sinks, seen


def unit_of(name):
    """RTL unit of a named instance, or None for a generated name."""
    name = plain(name)
    if "." in name:
        head = re.sub(r"(\[\d+\]|\d+(_\d+)?)$", "", name.split(".")[0])
        return "clock and test" if head in TEST_UNITS else head
    if name.endswith("_reg"):
        return "top"
    return None


def assign_units(cells, clock_nets):
    """Named cells keep their unit, and every other cell takes the unit of
    the nearest named cell through nets of small fanout."""
    allowed = {inst.getName() for inst in cells}
    units = {}
    queue = collections.deque()
    for inst in cells:
        unit = unit_of(inst.getName())
        if unit is not None:
            units[inst.getName()] = unit
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        unit = units[inst.getName()]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() and not iterm.isOutputSignal():
                continue
            if net.getName() in clock_nets or net.getITermCount() > ASSIGN_FANOUT:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() not in units and neighbour.getName() in allowed:
                    units[neighbour.getName()] = unit
                    queue.append(neighbour)
    return units


def colour(text):
    return int(text[1:], 16)


def draw(path, title, die, macros, classes, legend, inset=None):
    """Writes one picture: shapes by class, macros and the die outline, with
    the legend to the right of the die and an optional magnified inset of
    one area below the legend."""
    layout = kdb.Layout()
    layout.dbu = dbu
    top = layout.create_cell("PLACEMENT")
    font = kdb.TextGenerator.default_generator()
    width = die.width() * dbu
    height = die.height() * dbu
    text_height = height / 40
    margin = width * 0.02
    legend_width = width * 0.5
    properties = []

    def layer(number, fill, frame, hollow=False, line=1):
        index = layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour(fill)
        node.frame_color = colour(frame)
        node.dither_pattern = 1 if hollow else 0
        node.width = line
        properties.append(node)
        return index

    # SHAPES BY CLASS
    for number, entry in enumerate(classes, start=10):
        style = Layer(*entry)
        shapes = top.shapes(layer(number, style.fill, style.frame or style.fill, line=style.line))
        for shape in style.shapes:
            shapes.insert(shape)

    # MACROS AND OUTLINES
    outline = layer(1, "#ffffff", "#000000", hollow=True, line=2)
    top.shapes(outline).insert(die)
    labels = layer(2, "#000000", "#000000")
    for name, shape in macros:
        top.shapes(outline).insert(shape)
        short = re.sub(r"(\.u_(ram|rf))+$", "", name)
        upright = shape.height() > 2 * shape.width()
        size = min(text_height * 0.6, min(shape.width(), shape.height()) * dbu * 0.3)
        label = font.text(short, dbu, size)
        if upright:
            label.transform(kdb.Trans(kdb.Trans.R90, shape.left + int(size * 1.3 / dbu), shape.bottom + int(size / dbu)))
        else:
            label.move(shape.left + int(size / dbu), shape.top - int(size * 1.5 / dbu))
        top.shapes(labels).insert(label)

    # TITLE AND LEGEND
    title_region = font.text(title, dbu, text_height)
    title_region.move(die.left, die.top + int(text_height * 0.8 / dbu))
    top.shapes(labels).insert(title_region)
    x = die.right + int(width * 0.03 / dbu)
    y = die.top - int(text_height / dbu)
    size = int(text_height / dbu)
    for fill, text, scale in (Entry(*entry) for entry in legend):
        swatch = layer(100 + len(properties), fill, "#000000")
        side = int(size * scale)
        offset = (size - side) // 2
        top.shapes(swatch).insert(kdb.Box(x + offset, y + offset, x + offset + side, y + offset + side))
        label = font.text(text, dbu, text_height * 0.7)
        label.move(x + int(size * 1.6), y + int(size * 0.1))
        top.shapes(labels).insert(label)
        y -= int(text_height * 1.7 / dbu)

    # INSET
    # The area is framed on the die and drawn again below the legend, as
    # large as the legend column allows
    if inset is not None:
        caption, area, inset_classes = inset
        right = die.left + int((width + legend_width - margin) / dbu)
        magnification = min((right - x) / area.width(), (y - size - die.bottom) / area.height())
        if magnification <= 0:
            fail(f"no room for the {caption} inset below the legend")
        label = font.text(f"{caption} ({magnification:.0f}x)", dbu, text_height * 0.7)
        label.move(x, y)
        top.shapes(labels).insert(label)
        y -= int(text_height * 0.6 / dbu)
        scaled = kdb.ICplxTrans(magnification, 0, False, kdb.Vector(int(x - magnification * area.left),
                                                                   int(y - magnification * area.top)))
        clip = kdb.Region(area)
        for number, entry in enumerate(inset_classes, start=10 + len(classes)):
            style = Layer(*entry)
            shapes = top.shapes(layer(number, style.fill, style.frame or style.fill, line=style.line))
            edges = kdb.Edges([shape for shape in style.shapes if isinstance(shape, kdb.Edge)])
            shapes.insert((edges & clip).transformed(scaled))
            for shape in style.shapes:
                if isinstance(shape, kdb.Box) and shape.overlaps(area):
                    shapes.insert((shape & area).transformed(scaled))
        top.shapes(outline).insert(area)
        top.shapes(outline).insert(area.transformed(scaled))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for node in properties:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    window = kdb.DBox(-margin, -margin, width + legend_width, height + text_height * 3)
    pixels_x = 1800
    pixels_y = int(pixels_x * window.height() / window.width())
    view.zoom_box(window)
    view.save_image(path, pixels_x, pixels_y)
    print(f"place_pictures: wrote {path} ({os.path.getsize(path) // 1024} kB)")


def midpoint(rect):
    return kdb.Point((rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2)


def marker(inst, size):
    """Square of the given side in um, centred on the cell."""
    middle = midpoint(inst.getBBox())
    half = int(size / 2 / dbu)
    return kdb.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half)


def net_edges(net):
    """Straight lines from the driver pin of a net to each load pin."""
    drivers = [iterm.getBBox() for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [bterm.getBBox() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) != 1:
        fail(f"clock net {plain(net.getName())} has {len(drivers)} drivers")
    start = midpoint(drivers[0])
    return [kdb.Edge(start, midpoint(iterm.getBBox())) for iterm in net.getITerms() if iterm.isInputSignal()]


def root_network(block, muxes):
    """Nets and repeaters from the clk and scan_clk ports down to the group
    muxes, and the loads other than the muxes that the ports reach."""
    nets, cells, reached, others = {}, [], set(), []
    for port in ("clk", "scan_clk"):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no net on port {port}")
        queue = collections.deque([bterm.getNet()])
        while queue:
            net = queue.popleft()
            if net is None or net.getName() in nets:
                continue
            nets[net.getName()] = net
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getName() in muxes:
                    reached.add((port, inst.getName()))
                elif REPEATER.match(inst.getMaster().getName()):
                    cells.append(inst)
                    queue.append(output_net(inst, "Y"))
                else:
                    others.append(inst)
        missing = [mux for mux in muxes if (port, mux) not in reached]
        if missing:
            fail(f"{port} does not reach {', '.join(missing)}")
    return list(nets.values()), cells, others


def tint(text, share):
    value = colour(text)
    channels = [(value >> shift) & 0xFF for shift in (16, 8, 0)]
    return "#" + "".join(f"{round(255 - (255 - channel) * share):02x}" for channel in channels)


def centre(boxes):
    xs = [(shape.left + shape.right) / 2 * dbu for shape in boxes]
    ys = [(shape.bottom + shape.top) / 2 * dbu for shape in boxes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# DESIGN
build = setting("BUILD_DIR")
odb_path = setting("PLACE_DB", f"{build}/6_final.odb")
prefix = setting("PLACE_PREFIX", f"{build}/6_place")
if not os.path.isfile(odb_path):
    fail(f"cannot read {odb_path}")
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = 1.0 / block.getDbUnitsPerMicron()
group_muxes = design.evalTclString(f"source {setting('BLOCK_DIR')}/clock.tcl; return $group_muxes").split()
if len(group_muxes) != 4:
    fail(f"expected four group muxes, got {group_muxes}")
source_name = os.path.basename(odb_path)

die = box(block.getDieArea())
cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append((plain(inst.getName()), box(inst.getBBox())))
    elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
        cells.append(inst)
if not cells or not macros:
    fail(f"{odb_path} has {len(cells)} placed cells and {len(macros)} macros")
cells_by_name = {inst.getName(): inst for inst in cells}

# FREE AREA
# Share of each ninth of the core that standard cells cover, macros left out
core = box(block.getCoreArea())
ninths = []
for row in range(3):
    for column in range(3):
        ninths.append(kdb.Box(core.left + core.width() * column // 3, core.bottom + core.height() * row // 3,
                              core.left + core.width() * (column + 1) // 3, core.bottom + core.height() * (row + 1) // 3))
macro_region = kdb.Region([outline for name, outline in macros])
covered = [0.0] * 9
for inst in cells:
    outline = box(inst.getBBox())
    for index, ninth in enumerate(ninths):
        if ninth.contains(outline.center()):
            covered[index] += outline.area()
            break
shares = []
for index, ninth in enumerate(ninths):
    free = ninth.area() - (macro_region & kdb.Region(ninth)).area()
    shares.append(f"{100 * covered[index] / free:.0f}%" if free > 0 else "macro")
for row in (2, 1, 0):
    print(f"place_pictures: cell cover of the core's {('bottom', 'middle', 'top')[row]} third, "
          f"left to right: {' '.join(shares[row * 3:row * 3 + 3])}")

# SHIFT GROUPS
# A cell takes the group of the tree it sits in or is clocked by. Macros are
# outlined only, since the FIFO's macros take their two clocks from two groups.
group_of = {}
tree_cells = set()
clock_nets = set()
trees = []
for group, mux in enumerate(group_muxes):
    tree, sinks, nets = group_tree(block, mux)
    clock_nets.update(nets)
    trees.append((tree, list(nets.values())))
    registers = [inst for inst in sinks if not inst.getMaster().isBlock()]
    if not registers:
        fail(f"group {group} has no registers below {mux}")
    for inst in tree + registers:
        group_of[inst.getName()] = group
    tree_cells |= {inst.getName() for inst in tree}
    x, y = centre([box(inst.getBBox()) for inst in registers])
    print(f"place_pictures: group {group} {len(registers)} registers and {len(tree)} tree cells, "
          f"centre of the registers at ({x:.0f}, {y:.0f}) um")

classes = [(LOGIC_COLOUR, [box(inst.getBBox()) for inst in cells if inst.getName() not in group_of])]
legend = [(LOGIC_COLOUR, f"other cells ({len(classes[0][1])})")]
for group in range(len(group_muxes)):
    members = [inst for inst in cells if group_of.get(inst.getName()) == group]
    tree = sum(inst.getName() in tree_cells for inst in members)
    classes.append((GROUP_COLOURS[group], [box(inst.getBBox()) for inst in members]))
    legend.append((GROUP_COLOURS[group], f"group {group} ({len(members) - tree} registers, {tree} tree cells)"))
draw(f"{prefix}_groups.png", f"{source_name} placement by shift group", die, macros, classes, legend)

# RTL UNITS
# Generated cells take the unit of the nearest named cell. Clock tree cells
# are kept apart, since they are reached through the clock nets only.
units = assign_units([inst for inst in cells if inst.getName() not in tree_cells], clock_nets)
counts = collections.Counter(units.values())
known = set(UNIT_COLOURS) | {"clock and test"}
strays = sorted(unit for unit in counts if unit not in known)
if strays:
    fail(f"units without a colour: {', '.join(strays)}")
classes = [(TREE_COLOUR, [box(inst.getBBox()) for inst in cells if inst.getName() in tree_cells]),
           (LOGIC_COLOUR, [box(inst.getBBox()) for inst in cells
                           if inst.getName() not in tree_cells and inst.getName() not in units])]
legend = [(TREE_COLOUR, f"clock tree ({len(classes[0][1])})"), (LOGIC_COLOUR, f"unassigned ({len(classes[1][1])})")]
for unit, fill in list(UNIT_COLOURS.items()) + [("clock and test", TEST_COLOUR)]:
    boxes = [box(cells_by_name[name].getBBox()) for name, owner in units.items() if owner == unit]
    if not boxes:
        continue
    classes.append((fill, boxes))
    legend.append((fill, f"{unit} ({len(boxes)})"))
    x, y = centre(boxes)
    print(f"place_pictures: {unit} {len(boxes)} cells, centre at ({x:.0f}, {y:.0f}) um")
draw(f"{prefix}_units.png", f"{source_name} placement by RTL unit", die, macros, classes, legend)

# SPARE CELLS
# Each spare is drawn as a marker, since a cluster is too small to see at
# the scale of the die
spare_prefix = design.evalTclString(f"source {setting('BLOCK_DIR')}/setup.tcl; return $spare_prefix")
spare_sets = (("c", "general", SPARE_COLOURS[0]), ("g", "at macro gates", SPARE_COLOURS[1]),
              ("s", "on scan_en", SPARE_COLOURS[2]))
spares = [inst for inst in cells if inst.getName().startswith(spare_prefix)]
if not spares:
    fail(f"{odb_path} has no cell named {spare_prefix}*")
classes = [(LOGIC_COLOUR, [box(inst.getBBox()) for inst in cells if not inst.getName().startswith(spare_prefix)])]
legend = [(LOGIC_COLOUR, f"other cells ({len(classes[0][1])})")]
for letter, text, fill in spare_sets:
    members = [inst for inst in spares if inst.getName()[len(spare_prefix):].startswith(letter)]
    clusters = {inst.getName()[len(spare_prefix):].split("_")[0] for inst in members}
    used = [inst for inst in members if not inst.getName().endswith("_tie")
            and any(term.getNet() is not None and term.getIoType() == "OUTPUT" and term.getSigType() == "SIGNAL"
                    for term in inst.getITerms())]
    classes.append((fill, [marker(inst, SPARE_SIZE) for inst in members]))
    legend.append((fill, f"spares {text} ({len(clusters)} sets, {len(used)} used)"))
    print(f"place_pictures: spares {text}, {len(clusters)} clusters, {len(members)} cells with their ties, {len(used)} used")
draw(f"{prefix}_spares.png", f"{source_name} spare cells", die, macros, classes, legend)

# CLOCK NETWORK
# The muxes and the delay line sit in a strip a few um high at the die edge,
# too dense at die scale, so that strip is repeated as an inset with the
# cells at their own size. Abutted cells there are framed in white to keep
# them apart.
root_nets, root_cells, root_others = root_network(block, group_muxes)
delay_cells = sum(plain(inst.getName()).startswith("u_scan_delay.") for inst in root_cells)
print(f"place_pictures: clk and scan_clk reach the group muxes through {len(root_nets)} nets, "
      f"{delay_cells} delay cells and {len(root_cells) - delay_cells} buffers, "
      f"{len(root_others)} other loads")

root_edges = [edge for net in root_nets for edge in net_edges(net)]
group_edges = [[edge for net in nets for edge in net_edges(net)] for tree, nets in trees]
pins = []
for group, (tree, nets) in enumerate(trees):
    members = {inst.getName() for inst in tree}
    pins.append([iterm for net in nets for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getName() not in members])


def clock_classes(cell_shape, pin_size, repeater_frame=None):
    """Pins, nets and clock cells in drawing order, the muxes on top."""
    classes = []
    for group, group_pins in enumerate(pins):
        half = int(pin_size / 2 / dbu)
        dots = [kdb.Box(point.x - half, point.y - half, point.x + half, point.y + half)
                for point in (midpoint(iterm.getBBox()) for iterm in group_pins)]
        classes.append((tint(GROUP_COLOURS[group], PIN_TINT), dots))
    for group, edges in enumerate(group_edges):
        classes.append((GROUP_COLOURS[group], edges))
    classes.append((ROOT_COLOUR, root_edges))
    for group, (tree, nets) in enumerate(trees):
        repeaters = [cell_shape(inst, REPEATER_SIZE) for inst in tree
                     if not inst.getMaster().getName().startswith("ICG")]
        classes.append(Layer(GROUP_COLOURS[group], repeaters, repeater_frame))
    classes.append(Layer(ROOT_COLOUR, [cell_shape(inst, REPEATER_SIZE) for inst in root_cells], repeater_frame))
    for group, (tree, nets) in enumerate(trees):
        gates = [cell_shape(inst, GATE_SIZE) for inst in tree if inst.getMaster().getName().startswith("ICG")]
        classes.append(Layer(GROUP_COLOURS[group], gates, "#000000"))
    for group, mux in enumerate(group_muxes):
        classes.append(Layer(GROUP_COLOURS[group], [cell_shape(block.findInst(mux), MUX_SIZE)], "#000000", 2))
    return classes


legend = []
for group, (tree, nets) in enumerate(trees):
    gates = sum(inst.getMaster().getName().startswith("ICG") for inst in tree)
    registers = sum(not iterm.getInst().getMaster().isBlock() for iterm in pins[group])
    legend.append((GROUP_COLOURS[group], f"group {group} tree ({len(nets)} nets, {len(tree)} cells, {gates} gates)"))
    legend.append((tint(GROUP_COLOURS[group], PIN_TINT), f"group {group} clock pins ({registers} registers, "
                                                         f"{len(pins[group]) - registers} macro pins)"))
    print(f"place_pictures: group {group} clock tree {len(nets)} nets, {gates} clock gates, "
          f"{len(tree) - gates} buffers and inverters, {registers} register and "
          f"{len(pins[group]) - registers} macro clock pins")
legend.append((ROOT_COLOUR, f"clk and scan_clk ({delay_cells} delay cells, {len(root_cells) - delay_cells} buffers)"))
legend.append(Entry(KEY_COLOUR, "group mux"))
legend.append(Entry(KEY_COLOUR, "clock gate", GATE_SIZE / MUX_SIZE))
legend.append(Entry(KEY_COLOUR, "buffer, inverter or delay cell", REPEATER_SIZE / MUX_SIZE))

root_area = kdb.Box()
for inst in root_cells + [block.findInst(mux) for mux in group_muxes]:
    if plain(inst.getName()).startswith(("u_scan_delay.", "u_clk_mux")):
        root_area += box(inst.getBBox())
for port in ("clk", "scan_clk"):
    root_area += box(block.findBTerm(port).getBBox())
root_area = root_area.enlarged(int(1.0 / dbu), int(1.0 / dbu)) & die
inset = ("clock root", root_area, clock_classes(lambda inst, size: box(inst.getBBox()), PIN_SIZE / 4, "#ffffff"))
draw(f"{prefix}_clock.png", f"{source_name} clock network by shift group", die, macros,
     clock_classes(marker, PIN_SIZE), legend, inset)
