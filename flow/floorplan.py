# ============================================================================
# floorplan.py  Outline, bands, macros, pins and taps
# ============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

DESIGN         = os.environ["DESIGN"]
UTILIZATION    = float(os.environ["CORE_UTILIZATION"]) / 100
ASPECT_RATIO   = float(os.environ["ASPECT_RATIO"])

SITE_NAME      = "asap7sc7p5t"
TAP_CELL       = "TAPCELL_ASAP7_75t_R"
TAP_DISTANCE   = 25.0

# Row pieces between two macro halos that are narrower than this hold no
# supply strap crossing and are dropped
ROW_MIN_WIDTH  = 5.4

# Core inset from the die, a whole number of sites and rows
CORE_MARGIN_X  = 2.16
CORE_MARGIN_Y  = 2.16

# Macro keep-out, cut out of the rows, and room at the die edges for the
# port registers and the edge pins
MACRO_HALO     = 2.16
EDGE_GAP       = 10.8

# Edge pins keep at least three tracks between centres on each layer, which
# leaves room for a wire on each side of a pin's access
PIN_TRACKS     = 3

# South, middle and north band heights, in proportion. A one-lane placement
# in bands of 80, 105 and 85 put 6,176, 8,534 and 4,659 um2 of cells and
# macros into them (57%, 61% and 40% used), so the bands are set to equal use.
BAND_SHARES    = (86, 119, 65)

# Macros sit on a grid common to the sites (0.054 um), the rows (0.27 um)
# and the M4 tracks (0.048 um), so that their M4 pins lie on track
MACRO_GRID_X   = 0.432
MACRO_GRID_Y   = 2.16

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

tech = Tech()
for lef in os.environ["LEFS"].split():
    tech.readLef(lef)
for lib in os.environ["LIBS"].split():
    tech.readLiberty(lib)

design = Design(tech)
design.readVerilog(os.environ["NETLIST"])
design.link(DESIGN)

# ABC sizes its buffers for a guessed load. Placement repairs the nets from
# their real lengths, and global placement ran many times faster without them.
design.evalTclString("remove_buffers")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu ** 2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

site = design.getFloorplan().findSite(SITE_NAME)
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

core_area = (cell_area + macro_area) / UTILIZATION
core_width = snap(math.sqrt(core_area / ASPECT_RATIO), MACRO_GRID_X)
core_height = snap(core_width * ASPECT_RATIO, MACRO_GRID_Y)

die_width = core_width + 2 * CORE_MARGIN_X
die_height = core_height + 2 * CORE_MARGIN_Y

print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
      f"core {core_width:.3f} x {core_height:.3f} um at {100 * UTILIZATION:.0f}%")

design.getFloorplan().initFloorplan(
    odb.Rect(0, 0, to_dbu(die_width), to_dbu(die_height)),
    odb.Rect(to_dbu(CORE_MARGIN_X), to_dbu(CORE_MARGIN_Y),
             to_dbu(CORE_MARGIN_X + core_width), to_dbu(CORE_MARGIN_Y + core_height)),
    site)

design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

macro_256 = tech.getDB().findMaster("fakeram7_64x256")
macro_width = macro_256.getWidth() / dbu
macro_height = macro_256.getHeight() / dbu

# The middle band must hold two data macros above each other with their halos
middle_minimum = 2 * macro_height + 4 * MACRO_HALO
south_height = snap(core_height * BAND_SHARES[0] / sum(BAND_SHARES), MACRO_GRID_Y)
middle_height = max(snap(core_height * BAND_SHARES[1] / sum(BAND_SHARES), MACRO_GRID_Y),
                    math.ceil(middle_minimum / MACRO_GRID_Y) * MACRO_GRID_Y)
north_height = core_height - south_height - middle_height
if north_height < 0.2 * core_height:
    sys.exit(f"floorplan: north band of {north_height:.1f} um is too small for the hash lanes")

south_top = CORE_MARGIN_Y + south_height
middle_top = south_top + middle_height
print(f"floorplan: bands south {south_height:.2f}, middle {middle_height:.2f}, "
      f"north {north_height:.2f} um")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def find_macro(name):
    """The one macro under the wrapper instance of this name, at any depth."""
    pattern = re.compile(rf"(^|[./]){name}[./]")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and pattern.search(inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one macro under {name}, found {len(found)}")
    return found[0]


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(snap(x, MACRO_GRID_X)), to_dbu(snap(y, MACRO_GRID_Y)))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName():<32} {orient:<3} at "
          f"({box.xMin() / dbu:8.3f}, {box.yMin() / dbu:8.3f})")


# Macro pins lie on the west edge in R0. MY turns them to the east.
west_column = CORE_MARGIN_X + EDGE_GAP
east_column = CORE_MARGIN_X + core_width - EDGE_GAP - macro_width
channel_centre = CORE_MARGIN_X + core_width / 2

# South band: line macros under the middle band, pins facing the channel
line_y = south_top - MACRO_HALO - macro_height
place_macro(find_macro("u_line_low"), west_column, line_y, "MY")
place_macro(find_macro("u_line_high"), east_column, line_y, "R0")

# Middle band: way 0 west and way 1 east, low halves below the high halves
data_gap = 2 * MACRO_HALO
stack_bottom = south_top + (middle_height - 2 * macro_height - data_gap) / 2
stack_upper = stack_bottom + macro_height + data_gap
place_macro(find_macro("u_data_low0"), west_column, stack_bottom, "MY")
place_macro(find_macro("u_data_high0"), west_column, stack_upper, "MY")
place_macro(find_macro("u_data_low1"), east_column, stack_bottom, "R0")
place_macro(find_macro("u_data_high1"), east_column, stack_upper, "R0")

# Tags back to back in the channel centre, each facing the column of its way
tag = tech.getDB().findMaster("fakeram7_64x28")
tag_width = tag.getWidth() / dbu
tag_height = tag.getHeight() / dbu
tag_y = south_top + (middle_height - tag_height) / 2
place_macro(find_macro("u_tag0"), channel_centre - MACRO_HALO - tag_width, tag_y, "R0")
place_macro(find_macro("u_tag1"), channel_centre + MACRO_HALO, tag_y, "MY")

for inst in block.getInsts():
    if inst.getMaster().isBlock() and not inst.getPlacementStatus() == "FIRM":
        sys.exit(f"floorplan: macro {inst.getName()} has no place in the plan")

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

design.evalTclString(
    f"tapcell -distance {TAP_DISTANCE} -tapcell_master {TAP_CELL} -endcap_master {TAP_CELL} "
    f"-halo_width_x {MACRO_HALO} -halo_width_y {MACRO_HALO} -row_min_width {ROW_MIN_WIDTH}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

ports = sorted(bterm.getName() for bterm in block.getBTerms())


def select(pattern):
    return [name for name in ports if re.match(pattern, name)]


def bus_order(name):
    index = re.findall(r"\[(\d+)\]$", name)
    return (re.sub(r"\[\d+\]$", "", name), int(index[0]) if index else 0)


def constrain(names, edge, low, high):
    if not names:
        sys.exit(f"floorplan: no port for the {edge} edge between {low} and {high} um")
    design.evalTclString(f"set_io_pin_constraint -region {edge}:{low:.3f}-{high:.3f} "
                         f"-pin_names {{{' '.join(names)}}}")
    interfaces.append((edge, names, low, high))


def track_step(layer_name, vertical):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))
    return (grid.getGridPatternY(0) if vertical else grid.getGridPatternX(0))[2]


def edge_span(count, layer_names, vertical):
    """Edge length that holds this many pins at PIN_TRACKS tracks on each layer."""
    pins_per_um = sum(dbu / (PIN_TRACKS * track_step(name, vertical)) for name in layer_names)
    return count / pins_per_um


def spread_along_edge(edge, names, low, high):
    """Places the pins of one interface in bus order over its whole region.
    Each layer that the pin placer gave the interface takes a share of the
    pins in proportion to its track density, at an even pitch of its own."""
    vertical = edge in ("left", "right")
    shapes = {}
    for name in names:
        box = block.findBTerm(name).getBPins()[0].getBoxes()[0]
        layer = box.getTechLayer()
        width = (box.yMax() - box.yMin()) if vertical else (box.xMax() - box.xMin())
        depth = (box.xMax() - box.xMin()) if vertical else (box.yMax() - box.yMin())
        shapes.setdefault(layer.getName(), (layer, width, depth))
    layer_names = sorted(shapes)

    # Bus order, dealt to the layers by their share
    density = {name: 1.0 / track_step(name, vertical) for name in layer_names}
    total = sum(density.values())
    dealt = {name: [] for name in layer_names}
    for index, name in enumerate(sorted(names, key=bus_order)):
        layer_name = max(layer_names,
                         key=lambda candidate: (index + 1) * density[candidate] / total
                         - len(dealt[candidate]))
        dealt[layer_name].append(name)

    die = block.getDieArea()
    for layer_name, pins in dealt.items():
        layer, width, depth = shapes[layer_name]
        grid = block.findTrackGrid(layer)
        origin, count, step = grid.getGridPatternY(0) if vertical else grid.getGridPatternX(0)
        pitch = (high - low) / len(pins)
        tracks = []
        for index, name in enumerate(pins):
            target = to_dbu(low + (index + 0.5) * pitch)
            track = origin + step * min(count - 1, max(0, round((target - origin) / step)))
            tracks.append(track)

            pin = block.findBTerm(name).getBPins()[0]
            odb.dbBox_destroy(pin.getBoxes()[0])
            if edge == "left":
                odb.dbBox_create(pin, layer, 0, track - width // 2, depth, track + width // 2)
            elif edge == "right":
                odb.dbBox_create(pin, layer, die.xMax() - depth, track - width // 2,
                                 die.xMax(), track + width // 2)
            elif edge == "bottom":
                odb.dbBox_create(pin, layer, track - width // 2, 0, track + width // 2, depth)
            else:
                odb.dbBox_create(pin, layer, track - width // 2, die.yMax() - depth,
                                 track + width // 2, die.yMax())

        # Pins of one layer keep PIN_TRACKS tracks between centres
        closest = min((b - a for a, b in zip(tracks, tracks[1:])), default=PIN_TRACKS * step)
        if closest < PIN_TRACKS * step:
            sys.exit(f"floorplan: {edge} pins on {layer_name} only {closest / dbu:.3f} um apart")
        print(f"floorplan: {len(pins):>5} pins on the {edge:<6} edge over {low:7.2f} to {high:7.2f} um "
              f"on {layer_name}, every {closest / step:.0f} tracks or more")


interfaces = []

# Clocks enter at the middle of the south edge, under the trunks to the centre
for offset, clock in ((-1.0, "clk"), (1.0, "axi_clk")):
    design.evalTclString(
        f"place_pin -pin_name {clock} -layer M5 -location {{{die_width / 2 + offset:.3f} 0}} "
        f"-pin_size {{0.024 0.4}} -force_to_die_boundary")

constrain(select(r"^drain_"), "left", CORE_MARGIN_Y, south_top)
constrain(select(r"^line_"), "right", CORE_MARGIN_Y, south_top)
# The node port takes the east edge of the north band, and as much of the
# middle band's top as its pins need at three tracks. Its wires there pass
# over the way-1 column on M5 and M7.
node_ports = select(r"^node_")
node_low = min(middle_top, die_height - CORE_MARGIN_Y - 1.02 * edge_span(len(node_ports), ["M4", "M6"], True))
constrain(node_ports, "right", node_low, die_height - CORE_MARGIN_Y)
constrain(select(r"^ks_"), "top", CORE_MARGIN_X, die_width - CORE_MARGIN_X)
constrain(select(r"^(s_axi_|irq)"), "bottom", die_width / 2 + 4, die_width - CORE_MARGIN_X)
constrain(select(r"^(rst_n|axi_rst_n|scan_)"), "bottom", CORE_MARGIN_X, die_width / 2 - 4)

design.evalTclString("place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 "
                     "-min_distance_in_tracks -corner_avoidance 2")

# The pin placer packs each interface at every second track next to its
# cells, and at the node and drain ports that left most of the detailed
# routing markers at the edge. Each interface is spread over its whole region
# instead, in bus order.
for edge, names, low, high in interfaces:
    spread_along_edge(edge, names, low, high)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if not any(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED")
                       for pin in bterm.getBPins())]
if unplaced:
    sys.exit(f"floorplan: {len(unplaced)} ports left without a pin, such as {unplaced[:3]}")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M8 and M9 carry only the supply grid
lowest, highest = os.environ["SIGNAL_LAYERS"].split("-")
block.setMinRoutingLayer(tech.getDB().getTech().findLayer(lowest).getRoutingLevel())
block.setMaxRoutingLayer(tech.getDB().getTech().findLayer(highest).getRoutingLevel())
design.evalTclString(f"set_routing_layers -signal {lowest}-{highest}")

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

design.writeDb(os.environ["RESULT"])
