import fnmatch
import math
import re

import odb

from pins import place_pins
from settings import Level, union_area

level = Level("2_1_link.odb")
block = level.block
core_margin = level.number("core_margin")
halo = level.number("macro_halo")
row_height = level.number("row_height")
site_width = level.number("site_width")

# M4 pins of the SRAMs sit on the M4 track grid when a macro's y is a multiple of 0.048 um,
# and rows repeat every 0.27 um, so macros are placed on a 2.16 um grid in y.
macro_pitch_y = 2.16


def snap(value, pitch, origin=0.0):
    return origin + round((value - origin) / pitch) * pitch


def snap_down(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def snap_up(value, pitch, origin=0.0):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(level.dbu_of(x), level.dbu_of(y))
    inst.setPlacementStatus("FIRM")
    print(f"  {inst.getName():48s} {orient:3s} at ({x:8.3f}, {y:8.3f})")


def size(inst):
    master = inst.getMaster()
    return level.um(master.getWidth()), level.um(master.getHeight())


def first_index(name, pattern):
    match = re.search(pattern, name)
    if not match:
        raise SystemExit(f"no index matching {pattern} in {name}")
    return int(match.group(1))


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# MACRO PLANS
# Each plan takes a core box and returns the macros' places as (instance, x, y, orientation).
def plan_tile(x_min, y_min, x_max, y_max):
    # Four bank columns, each pin edge facing standard cells: a column at the west edge, a
    # channel, a column, the middle, and the east side mirrored. MY puts the pins on the east.
    average_pattern = level.value("average_bank_pattern")
    banks = sorted((m for m in macros if not fnmatch.fnmatch(m.getName(), average_pattern)),
                   key=lambda m: first_index(m.getName(), level.value("bank_index_regexp")))
    averages = [m for m in macros if fnmatch.fnmatch(m.getName(), average_pattern)]
    if len(averages) != 1 or len(banks) < 4:
        raise SystemExit(f"expected one average bank and density banks, found {len(averages)} and {len(banks)}")
    bank_width, bank_height = size(banks[0])
    pitch = bank_width + 2 * halo + level.number("bank_channel")
    columns = [(x_min, "MY"), (x_min + pitch, "MY"),
               (x_max - bank_width - pitch, "R0"), (x_max - bank_width, "R0")]
    per_column = math.ceil(len(banks) / len(columns))
    step = snap_up(bank_height + level.number("bank_gap"), macro_pitch_y)
    stack = (per_column - 1) * step + bank_height
    y_start = snap_down(y_min + (y_max - y_min - stack) / 2, macro_pitch_y, y_min)
    plan = []
    for index, bank in enumerate(banks):
        x, orient = columns[index // per_column]
        plan.append((bank, snap(x, site_width, x_min), y_start + (index % per_column) * step, orient))

    # average bank at the north end of the middle, pins west
    middle = (x_min + pitch + bank_width + x_max - bank_width - pitch) / 2
    plan.append((averages[0], snap(middle - bank_width / 2, site_width, x_min),
                 snap_down(y_max - bank_height, macro_pitch_y, y_min), "R0"))
    return plan


def plan_searcher(x_min, y_min, x_max, y_max):
    # A group at each edge holds two lanes, each lane a column of its two sets, pin edges
    # facing the middle. The outer column's pins face a channel and the middle takes the pins
    # of both inner columns, so the middle is twice as wide as a channel.
    set_regexp = level.value("bank_set_regexp")
    lane_regexp = level.value("bank_lane_regexp")
    lanes = sorted({first_index(m.getName(), lane_regexp) for m in macros})
    sets = sorted({first_index(m.getName(), set_regexp) for m in macros})
    bank_width, bank_height = size(macros[0])
    half = len(lanes) // 2
    channel = (x_max - x_min - len(lanes) * bank_width) / len(lanes)
    step = snap_up(bank_height + level.number("bank_gap"), macro_pitch_y)
    stack = (len(sets) - 1) * step + bank_height
    y_start = snap_down(y_min + (y_max - y_min - stack) / 2, macro_pitch_y, y_min)
    plan = []
    for bank in macros:
        lane = lanes.index(first_index(bank.getName(), lane_regexp))
        row = sets.index(first_index(bank.getName(), set_regexp))
        if lane < half:
            x, orient = x_min + lane * (bank_width + channel), "MY"
        else:
            x, orient = x_max - bank_width - (len(lanes) - 1 - lane) * (bank_width + channel), "R0"
        plan.append((bank, snap(x, site_width, x_min), y_start + row * step, orient))
    return plan


def plan_top(x_min, y_min, x_max, y_max):
    # tiles in one row over the south strip, the searcher above the middle two or over tile 3
    tile_y = snap(y_min + strip_height, macro_pitch_y, y_min)
    plan = []
    for index, tile in enumerate(tiles):
        x = x_min + west_margin + index * (tile_width + tile_channel)
        plan.append((tile, snap(x, block_pitch_x, x_min), tile_y, "R0"))
    if level.value("top_outline") == "compact":
        east = x_max - level.number("logic_column") - halo - searcher_width
        searcher_x = snap_down(east, block_pitch_x, x_min)
    else:
        middle = (plan[1][1] + tile_width + plan[2][1]) / 2
        searcher_x = snap(middle - searcher_width / 2, block_pitch_x, x_min)
    searcher_y = snap(tile_y + tile_height + trace_channel, macro_pitch_y, y_min)
    plan.append((searchers[0], searcher_x, searcher_y, "R0"))
    return plan


def keep_out(plan, box):
    # area of the core under macros and their halos
    shapes = []
    for inst, x, y, _ in plan:
        width, height = size(inst)
        shapes.append((max(x - halo, box[0]), max(y - halo, box[1]),
                       min(x + width + halo, box[2]), min(y + height + halo, box[3])))
    return union_area(shapes)


def fits(plan, box):
    return all(box[0] - 1e-6 <= x and box[1] - 1e-6 <= y and x + size(inst)[0] <= box[2] + 1e-6
               and y + size(inst)[1] <= box[3] + 1e-6 for inst, x, y, _ in plan)


# CELL AREA
scan_twin = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    match = scan_twin.match(master.getName())
    if match:
        master = level.db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    cell_area += level.um(master.getWidth()) * level.um(master.getHeight())
print(f"cells {cell_area:.1f} um2 with scan flops")

# CORE SIZE
# The top takes its outline from its blocks. A block's core is sized so that its cells, grown
# by the placement repair, fill the target share of the core less the macros and their halos.
if level.name == "top":
    tiles = sorted((m for m in macros if m.getMaster().getName() == "obw_tile"),
                   key=lambda m: first_index(m.getName(), r"(\d+)"))
    searchers = [m for m in macros if m.getMaster().getName() == "obw_searcher"]
    tile_width, tile_height = size(tiles[0])
    searcher_width, searcher_height = size(searchers[0])

    # The blocks' pins on upright layers must land on the top's tracks, so the blocks stand on a
    # whole number of sites and of those tracks.
    pitches = {level.dbu_of(site_width)}
    for master in {m.getMaster() for m in macros}:
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if mterm.getSigType() == "SIGNAL" and layer.getDirection() == "VERTICAL":
                        pitches.add(layer.getPitchX())
    block_pitch_x = level.um(math.lcm(*pitches))
    print(f"blocks on a pitch of {block_pitch_x:.3f} um")
    tile_channel = level.number("tile_channel")
    west_margin = level.number("west_margin")
    strip_height = level.number("strip_height")
    trace_channel = level.number("trace_channel")
    core_width = snap(west_margin + len(tiles) * tile_width + (len(tiles) - 1) * tile_channel
                      + level.number("east_margin"), site_width)
    core_height = snap(strip_height + tile_height + trace_channel + searcher_height
                       + level.number("north_margin"), macro_pitch_y)
    plan_macros = plan_top
else:
    plan_macros = plan_tile if level.name == "tile" else plan_searcher
    aspect = level.number("aspect_ratio")
    needed = cell_area * level.number("placement_growth") / level.number("utilization")
    macro_area = sum((size(m)[0] + 2 * halo) * (size(m)[1] + 2 * halo) for m in macros)
    height = math.sqrt((needed + macro_area) / aspect)
    best = None
    for _ in range(30):
        core_height = snap(height, row_height)
        core_width = snap(core_height * aspect, site_width)
        box = (core_margin, core_margin, core_margin + core_width, core_margin + core_height)
        plan = plan_macros(*box)
        if not fits(plan, box):
            height = core_height + row_height
            continue
        free = core_width * core_height - keep_out(plan, box)
        if best is None or abs(free - needed) < abs(best[2] - needed):
            best = (core_width, core_height, free)
        if abs(free - needed) < 0.01 * needed:
            break
        height = core_height * math.sqrt((core_width * core_height + needed - free) / (core_width * core_height))
    core_width, core_height, free = best
    print(f"free area {free:.1f} um2 for {needed:.1f} um2 of placed cells")
die_width = core_width + 2 * core_margin
die_height = core_height + 2 * core_margin
print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

# FLOORPLAN
die_area = f"0 0 {die_width} {die_height}"
core_area = f"{core_margin} {core_margin} {core_margin + core_width} {core_margin + core_height}"

# OUTLINE
# The searcher stands alone above the tile row, so the core steps down to the tile row west of
# the searcher's halo, and the die follows the core.
if level.name == "top":
    box = (core_margin, core_margin, core_margin + core_width, core_margin + core_height)
    searcher, searcher_x, searcher_y, _ = plan_top(*box)[-1]
    step_x = snap_down(searcher_x - halo, site_width, core_margin)
    step_y = snap_down(searcher_y, row_height, core_margin)
    core_corners = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (step_x, box[3]),
                    (step_x, step_y), (box[0], step_y)]
    die_corners = [(0, 0), (die_width, 0), (die_width, die_height), (step_x - core_margin, die_height),
                   (step_x - core_margin, step_y + core_margin), (0, step_y + core_margin)]
    die_area = " ".join(f"{x:.3f} {y:.3f}" for x, y in die_corners)
    core_area = " ".join(f"{x:.3f} {y:.3f}" for x, y in core_corners)
    print(f"die steps at ({step_x - core_margin:.3f}, {step_y + core_margin:.3f}) um")

level.tcl(f"initialize_floorplan -die_area {{{die_area}}} -core_area {{{core_area}}} -site {level.value('site')}")
level.tcl(f"source {level.value('platform')}/openRoad/make_tracks.tcl")

# The router and the grid follow the die's bounding box, so every routing layer of the top is
# blocked over the cut corner.
if level.name == "top":
    top_level = level.db.getTech().findLayer(level.value("max_routing_layer")).getRoutingLevel()
    for layer in level.db.getTech().getLayers():
        if 0 < layer.getRoutingLevel() <= top_level:
            odb.dbObstruction_create(block, layer, 0, level.dbu_of(step_y + core_margin),
                                     level.dbu_of(step_x - core_margin), level.dbu_of(die_height))

# MACROS
core = block.getCoreArea()
print("macros")
for inst, x, y, orient in plan_macros(level.um(core.xMin()), level.um(core.yMin()),
                                      level.um(core.xMax()), level.um(core.yMax())):
    place(inst, x, y, orient)

# PINS
place_pins(level)

level.write("2_2_floorplan.odb")
