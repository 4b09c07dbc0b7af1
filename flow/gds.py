# GDS of the chip: cells, macros, pads, seal ring and fill

import os
import re
import sys
import time
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit_scripts = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/scripts"
views = ["sg13g2_stdcell", "sg13g2_io", "bondpad_70x70",
         "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
lef_files = [f"{platform}/lef/sg13g2_tech.lef"] + [f"{platform}/lef/{view}.lef" for view in views]
gds_files = [f"{platform}/gds/{view}.gds" for view in views]
started = time.time()
errors = 0


def say(message):
    print(f"GDS: {message} ({time.time() - started:.0f} s)", flush=True)


# Read the routed DEF with the cells' LEF views, with absolute LEF paths
tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
merged = pya.Layout()
merged.read(def_path, options)
top_name = merged.top_cell().name
say(f"read {def_path}, top cell {top_name}")

# Replace each cell's abstract with its layout, keeping the vias
for cell in merged.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    merged.read(path)
say(f"read {len(gds_files)} cell libraries")

# Keep only the design's own tree
layout = pya.Layout()
layout.dbu = merged.dbu
top = layout.create_cell(top_name)
top.copy_tree(merged.cell(top_name))
merged = None
# The kit's SRAM layouts leave their bit-cell frames empty on purpose
allowed_empty = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
for cell in layout.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"GDS: error, cell {cell.name} has no layout")
        errors += 1
say(f"{layout.cells()} cells in the tree")

# Draw the seal ring with the kit's script, over the whole die
die_match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", open(def_path).read(20000000))
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read(2000)).group(1))
die_width = (int(die_match.group(3)) - int(die_match.group(1))) / units
die_height = (int(die_match.group(4)) - int(die_match.group(2))) / units
seal_path = f"{work}/sealring.gds"
os.makedirs(work, exist_ok=True)
kit_script = f"{kit_scripts}/sealring.py"
exec(compile(open(kit_script).read(), kit_script, "exec"),
     {"__name__": "sealring", "width": die_width, "height": die_height, "output": seal_path})
seal = pya.Layout()
seal.read(seal_path)
seal_top = seal.top_cell()
seal_cell = layout.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))
say(f"seal ring of {die_width:.2f} x {die_height:.2f} um")

# Fill each layer outside a keep-out on a fixed grid. A fill cell's
# footprint is its shape grown by half the spacing between fill shapes, and
# the keep-out around other shapes makes up the rest of their spacing.
dbu = layout.dbu
threads = 8
tile_um = 250.0


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def fill_cell(name, layers):
    cell = layout.create_cell(name)
    for (layer, datatype), shape in layers:
        cell.shapes(layout.layer(layer, datatype)).insert(shape)
    return cell


# Lay fill cells tile by tile as the tiles' free area comes in, one tile at a time
class FillReceiver(pya.TileOutputReceiver):
    def __init__(self, cell, footprint, repeat):
        self.cell = cell
        self.footprint = footprint
        self.repeat = repeat
        self.count = 0
        self.moved = 0
        self.scratch_layout = pya.Layout()
        self.scratch_layout.dbu = layout.dbu
        self.scratch_fill = self.scratch_layout.create_cell("FILL")
        self.scratch = self.scratch_layout.create_cell("TILE")

    # Fill a cell of a scratch layout, then copy its placements to the top
    # cell on the manufacturing grid
    def put(self, ix, iy, tile, region, dbu, clip):
        scratch = self.scratch
        footprint = self.footprint
        if self.repeat:
            scratch.fill_region_multi(region, self.scratch_fill.cell_index(), footprint,
                                      pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                                      pya.Vector(0, 0), None, pya.Box())
        else:
            scratch.fill_region(region, self.scratch_fill.cell_index(), footprint, None)
        for instance in scratch.each_inst():
            array = instance.cell_inst
            array.cell_index = self.cell.cell_index()
            shift = array.trans.disp
            snapped = pya.Vector(grid * round(shift.x / grid), grid * round(shift.y / grid))
            if snapped != shift:
                array.trans = pya.Trans(snapped)
                self.moved += 1
            top.insert(array)
            self.count += 1
        scratch.clear_insts()


# Fill only inside the seal ring, clear of it by a margin
seal_margin = 60.0
inner = pya.Region(box(seal_margin, seal_margin, die_width - seal_margin, die_height - seal_margin))

# Keep active and poly fill off every cell, macro and pad, since no device
# layer may lie over a cell. Routing vias are cells of the DEF, not outlines.
outlines = pya.Region()
for instance in top.each_inst():
    if re.match(r"sg13g2_|RM_IHPSG13_|bondpad_", layout.cell(instance.cell_index).name):
        outlines.insert(instance.bbox())
outlines.merge()
front_end = inner - outlines.sized(round(2.0 / dbu))
cell = fill_cell("FILL_ACTIV_POLY", [((1, 22), box(0.8, 0.55, 4.2, 3.95)), ((5, 22), box(0.5, 5.05, 4.5, 6.05))])
before = top.child_instances()
top.fill_region(front_end, cell.cell_index(), box(0, 0, 5.0, 6.6), pya.Point(0, 0))
say(f"active and poly: {top.child_instances() - before} fill cells in {front_end.area() * dbu * dbu / 1e6:.3f} mm2 of free area")

# Fill the metals wherever they leave room, 1.0 um from other metal on
# Metal1 to Metal5 and 4.9 um on the top metals, with rectangles 0.6 um apart
# on Metal2 to Metal5, the fill space the kit recommends.
#
# The core's routes leave narrow gaps that this first pass cannot use, and
# 800 um windows there fell to 13 to 21 % on Metal2 to Metal5 against the
# 25 % minimum (run 11). Strips 1.0 um wide along the preferred direction,
# then 1.0 um squares, go into those gaps 0.42 um from metal and 0.43 um
# apart. Each of these passes repeats with a new pattern origin until nothing
# more fits, so that gaps on the track grid are filled wherever they fall.
# Every fill shape is 1.0 um or more on each side and 0.42 um or more from
# other fill, the minimum width and space of the kit's fill rules, so no
# narrower fill is drawn even where it would raise the density. On the trial
# layout the lowest window is then 29.8 % on Metal2 and 32.1 % on Metal3.
passes = [("Metal1", 8, 2.0, 5.0, 1.2, 1.0, False), ("Metal2", 10, 5.0, 2.0, 0.6, 1.0, False),
          ("Metal3", 30, 2.0, 5.0, 0.6, 1.0, False), ("Metal4", 50, 5.0, 2.0, 0.6, 1.0, False),
          ("Metal5", 67, 2.0, 5.0, 0.6, 1.0, False), ("TopMetal1", 126, 10.0, 5.0, 3.0, 4.9, False),
          ("TopMetal2", 134, 5.0, 10.0, 3.0, 4.9, False),
          ("Metal2", 10, 1.0, 3.0, 0.43, 0.42, True), ("Metal3", 30, 3.0, 1.0, 0.43, 0.42, True),
          ("Metal4", 50, 1.0, 3.0, 0.43, 0.42, True), ("Metal5", 67, 3.0, 1.0, 0.43, 0.42, True),
          ("Metal2", 10, 1.0, 1.0, 0.43, 0.42, True), ("Metal3", 30, 1.0, 1.0, 0.43, 0.42, True),
          ("Metal4", 50, 1.0, 1.0, 0.43, 0.42, True), ("Metal5", 67, 1.0, 1.0, 0.43, 0.42, True)]
# Fill aligned to each free polygon lands off the 5 nm grid. Every placement
# is snapped to it after its pass, so the keep-out holds 3 nm more, which
# covers the largest shift, and the repeated passes space their shapes 10 nm
# above the rule for the same reason.
grid = round(0.005 / dbu)
snap_margin = 3
for name, layer, width, height, spacing, clearance, repeat in passes:
    half = spacing / 2
    cell = fill_cell(f"FILL_{name.upper()}_{width:g}X{height:g}", [((layer, 22), box(half, half, half + width, half + height))])
    receiver = FillReceiver(cell, box(0, 0, width + spacing, height + spacing), repeat)
    keep_out = round((clearance - half) / dbu) + 1 + snap_margin
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.tile_border(clearance, clearance)
    processor.dbu = dbu
    blocked = []
    for datatype in (0, 2, 22, 23):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"m{datatype}", layout, top.cell_index(), index)
            blocked.append(f"m{datatype}")
    index = layout.find_layer(160, 0)
    processor.input("nofill", layout, top.cell_index(), index if index is not None else layout.layer(160, 0))
    processor.var("inner", inner)
    processor.var("keep_out", keep_out)
    processor.output("free", receiver)
    processor.queue(f"_output(free, (_tile & inner) - ({' + '.join(blocked)} + nofill).sized(keep_out))")
    processor.execute(f"fill {name}")
    say(f"{name}, {width:g} x {height:g} um: {receiver.count} fill cells or arrays, {receiver.moved} snapped to the grid")

layout.write(out)
say(f"wrote {out} with {errors} errors")
sys.exit(1 if errors else 0)
