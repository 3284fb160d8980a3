#!/usr/bin/env python3
# Density fill of the lmem_tile GDS, Activ and GatPoly through TopMetal2

import argparse
import json
import math
import os
import re
import sys
import time

import klayout.db as db

# GDS layer numbers and datatypes of SG13G2
ACTIV, GATPOLY, CONT, NSD, METAL1, METAL2, PSD, TRANS, SALBLOCK = 1, 5, 6, 7, 8, 10, 14, 26, 28
METAL3, NWELL, NBULAY, THICKGATEOX, PWELL, METAL4, METAL5 = 30, 31, 32, 44, 46, 50, 67
TOPMETAL1, TOPMETAL2, NOMETFILLER, PRBOUNDARY = 126, 134, 160, 189
DRAWING, BOUNDARY, BLOCK, FILLER, NOFILL, SLIT = 0, 4, 21, 22, 23, 24
FRONT_END = (ACTIV, GATPOLY, CONT, NSD, PSD, TRANS, SALBLOCK, NWELL, NBULAY, THICKGATEOX, PWELL)
METALS = (("Metal1", METAL1), ("Metal2", METAL2), ("Metal3", METAL3), ("Metal4", METAL4),
          ("Metal5", METAL5), ("TopMetal1", TOPMETAL1), ("TopMetal2", TOPMETAL2))

# An instance larger than this is a macro, which keeps its own density on
# the layers it draws; standard cells and via cells are far smaller.
MACRO_AREA = 1000.0

# Values of the SG13G2 layout rules (rev. 0.4) where the kit's rule file
# still holds an older value or another rule under the same name: the minimum
# width of metal fill and the end cap of GatPoly fill over Activ fill
LAYOUT_RULES = {"MFil_a1": 1.0, "GFil_j": 0.18}

# Fill calls for each tile size, each on what the last one left
REFILLS = 2

# Fill density between these bounds, as a fraction of the free area
DENSITY_FLOOR = 0.15
DENSITY_CEILING = 0.60

# The long nets run on Metal3 to Metal5. Fill there stops 3 points above the
# layer's minimum density, not half-way to its maximum, to keep its coupling
# off those nets: half-way, grounded fill cost run 13c-eco4 0.133 ns of setup
# (runs/fill_timing.rst).
TIMING_DENSITY_MARGIN = 0.03

# Timing-aware fill: fill keeps this distance, in um, from the wires of the
# setup-critical nets (flow/fill_nets.tcl) on their own layer, and this one on
# the layers directly above and below. Both are taken from the extraction
# (runs/fill_timing.rst, timing-aware fill): at 3 and 2 um, grounded fill adds
# to those nets a tenth of the capacitance that it adds at the fill's minimum
# clearance.
KEEP_FREE_SAME = 3.0
KEEP_FREE_ADJACENT = 2.0
KEEP_FREE_DENSITY_MARGIN = 0.01

# The chip's TopMetal2 straps
BAND_PITCH = 100.0
BAND_WIDTH = 12.0
KEEPOUT = 150.0

RULE_FILES = ("libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
              "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")


def load_rules():
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    rules = {}
    for name in RULE_FILES:
        with open(os.path.join(pdk, name)) as handle:
            rules.update(json.load(handle)["drc_rules"])
    rules.update(LAYOUT_RULES)
    return rules


def die_from_def(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                return tuple(float(value) / units for value in match.groups())
    raise ValueError(f"no UNITS and rectangular DIEAREA in {path}")


def die_box(layout, top, die=None, def_path=None):
    """Die as (x0, y0, x1, y1) in um: given, from the DEF, or the top cell's own outline."""
    if die:
        values = tuple(float(value) for value in die.split(","))
        if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
            raise ValueError(f"die {die} is not x0,y0,x1,y1")
        return values
    if def_path:
        return die_from_def(def_path)
    index = layout.find_layer(PRBOUNDARY, BOUNDARY)
    if index is not None and not top.shapes(index).is_empty():
        box = db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
        return (box.left, box.bottom, box.right, box.top)
    raise ValueError("no die outline (189/4) in the top cell; give --die or --def")


def keepout_box(die, size=KEEPOUT):
    x0, y0, x1, y1 = die
    return (x1 - size, y1 - size, x1, y1)


def reserved_bands(die, pitch=BAND_PITCH, width=BAND_WIDTH, origin=None):
    """TopMetal2 bands of the chip grid as (y0, y1) in um.

    One band lies along the south and one along the north edge, over the feed
    pins. The others are on a regular pitch, by default symmetric about the
    middle of the die so that the mirrored row of tiles has the same bands.
    """
    x0, y0, x1, y1 = die
    if origin is None:
        origin = (y0 + y1) / 2 + pitch / 2
    bands = [(y0, y0 + width), (y1 - width, y1)]
    step = math.ceil((y0 - width / 2 - origin) / pitch)
    while origin + step * pitch - width / 2 < y1:
        centre = origin + step * pitch
        bands.append((round(centre - width / 2, 3), round(centre + width / 2, 3)))
        step += 1
    return sorted(bands)


def front_end_cells(layout, top):
    """Cells placed in the top cell that draw front-end layers; fill leaves them alone."""
    layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).layer in FRONT_END and layout.get_info(index).datatype != FILLER]
    return [layout.cell(index) for index in top.each_child_cell()
            if any(not layout.cell(index).bbox_per_layer(layer).empty() for layer in layers)]


def find_macros(layout, top):
    """Front-end cells too large for standard cells, with the GDS layers they draw."""
    macros = []
    for cell in front_end_cells(layout, top):
        if cell.dbbox().area() >= MACRO_AREA:
            layers = {layout.get_info(index).layer for index in layout.layer_indexes()
                      if not cell.bbox_per_layer(index).empty()}
            macros.append((cell, layers))
    return macros


class Tile:
    """One fill shape or a fixed group of them, on datatype 22."""

    def __init__(self, layout, name, shapes, area_layer, outline_layer):
        self.cell = layout.create_cell(name)
        self.box = db.Box()
        self.area = 0.0
        for layer, (x0, y0, x1, y1) in shapes:
            box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
            self.cell.shapes(layout.layer(layer, FILLER)).insert(box)
            self.box += box
            if layer == area_layer:
                self.area += box.area() * layout.dbu ** 2
        self.cell.shapes(outline_layer).insert(self.box)
        self.width = self.box.width() * layout.dbu
        self.height = self.box.height() * layout.dbu

    def gap(self, density, minimum):
        """Space between tiles that gives this density of the area layer."""
        pitch_area = self.area / density
        total = self.width + self.height
        root = total * total - 4 * (self.width * self.height - pitch_area)
        gap = (math.sqrt(root) - total) / 2 if root > 0 else 0.0
        return math.ceil(max(gap, minimum) / 0.01 - 1e-6) * 0.01

    def max_density(self, minimum):
        return self.area / ((self.width + minimum) * (self.height + minimum))


class Filler:
    def __init__(self, layout, top, die, keepout, bands, rules):
        self.layout = layout
        self.top = top
        self.dbu = layout.dbu
        self.die = db.DBox(*die).to_itype(self.dbu)
        self.die_area = self.die.area() * self.dbu ** 2
        self.keepout = db.DBox(*keepout).to_itype(self.dbu)
        self.bands = [db.DBox(die[0] - 1000, y0, die[2] + 1000, y1).to_itype(self.dbu) for y0, y1 in bands]
        self.rules = rules
        if layout.has_cell(f"{top.name}_FILL"):
            raise ValueError(f"{top.name} holds a cell {top.name}_FILL already, so it has been filled")
        self.container = layout.create_cell(f"{top.name}_FILL")
        top.insert(db.CellInstArray(self.container.cell_index(), db.Trans()))
        self.outline_layer = layout.layer()
        self.tiles = []
        self.find_cells()

    def um(self, value):
        return int(round(value / self.dbu))

    def indexes(self, layer, datatypes=None, exclude=()):
        return [index for index in self.layout.layer_indexes()
                if self.layout.get_info(index).layer == layer
                and (datatypes is None or self.layout.get_info(index).datatype in datatypes)
                and self.layout.get_info(index).datatype not in exclude]

    def region(self, layer, datatypes=None, exclude=(), within=None):
        """Flat shapes of a layer outside the macros, whose outlines stand in
        for them, optionally only those that touch a region."""
        indexes = self.indexes(layer, datatypes, exclude)
        if not indexes:
            return db.Region()
        if within is None:
            shapes = db.RecursiveShapeIterator(self.layout, self.top, indexes)
        else:
            shapes = db.RecursiveShapeIterator(self.layout, self.top, indexes, within, True)
        shapes.unselect_cells([self.container.cell_index()] + [cell.cell_index() for cell, layers in self.macros])
        return db.Region(shapes)

    def density_area(self, layer):
        """Area of a layer in the die as the density deck counts it: drawing
        and fill less slits, with each macro counted once per instance."""
        shapes = self.region(layer, (DRAWING, FILLER)) - self.region(layer, (SLIT,))
        area = (shapes & db.Region(self.die) - self.macro_region(layer)).area()
        for cell, layers in self.macros:
            if layer in layers:
                shapes = db.Region(db.RecursiveShapeIterator(self.layout, cell, self.indexes(layer, (DRAWING, FILLER))))
                shapes -= db.Region(db.RecursiveShapeIterator(self.layout, cell, self.indexes(layer, (SLIT,))))
                area += shapes.area() * self.macro_boxes[cell.cell_index()].count()
        return area * self.dbu ** 2

    def find_cells(self):
        """Outlines of the cells with front-end layers, and the macros."""
        cells = front_end_cells(self.layout, self.top)
        self.front_end_cells = len(cells)
        for cell in cells:
            cell.shapes(self.outline_layer).insert(cell.bbox())
        self.cell_outlines = db.Region(self.top.begin_shapes_rec(self.outline_layer)).merged()
        self.macros = find_macros(self.layout, self.top)
        self.macro_boxes = {cell.cell_index(): db.Region() for cell, layers in self.macros}
        for instance in self.top.each_inst():
            if instance.cell_index in self.macro_boxes:
                self.macro_boxes[instance.cell_index].insert(instance.bbox())
        for cell, layers in self.macros:
            names = [name for name, number in METALS if number in layers]
            print(f"macro {cell.name}: fill kept off {', '.join(['Activ', 'GatPoly'] + names)}")

    def window_density(self, layer, size, step):
        """Lowest density of a layer, drawing and fill less slits, macros
        included, in the square windows of the local density rules: windows
        of SIZE stepped by STEP from the die's lower left, and from its upper
        right, so that the windows along the top and right edges are counted."""
        def flat(datatypes):
            indexes = self.indexes(layer, datatypes)
            if not indexes:
                return db.Region()
            return db.Region(db.RecursiveShapeIterator(self.layout, self.top, indexes))

        shapes = flat((DRAWING, FILLER)) - flat((SLIT,))
        shapes = shapes.merged() & db.Region(self.die)
        x0, y0, x1, y1 = (value * self.dbu for value in (self.die.left, self.die.bottom, self.die.right, self.die.top))
        lowest = 1.0
        for ox in (x0, x1 - step * math.ceil((x1 - x0) / step)):
            for oy in (y0, y1 - step * math.ceil((y1 - y0) / step)):
                areas = {}

                class Receiver(db.TileOutputReceiver):
                    def put(self, ix, iy, tile, obj, dbu, clip):
                        areas[(ix, iy)] = obj

                tiler = db.TilingProcessor()
                tiler.input("shapes", shapes)
                tiler.dbu = self.dbu
                tiler.tile_size(step, step)
                tiler.tile_origin(ox, oy)
                tiler.tiles(math.ceil((x1 - ox) / step), math.ceil((y1 - oy) / step))
                tiler.threads = 4
                tiler.output("areas", Receiver())
                tiler.queue("_output(areas, (shapes & _tile).area)")
                tiler.execute("density windows")
                span = round(size / step)
                for ix, iy in areas:
                    wx, wy = ox + ix * step, oy + iy * step
                    if wx < x0 - 1e-3 or wy < y0 - 1e-3 or wx + size > x1 + 1e-3 or wy + size > y1 + 1e-3:
                        continue
                    area = sum(areas.get((ix + i, iy + j), 0) for i in range(span) for j in range(span))
                    lowest = min(lowest, area * self.dbu ** 2 / (size * size))
        return lowest

    def between_cells(self, clearance):
        """The die outside the cell outlines, grown by a clearance: only shapes
        there can stop a tile that stays out of the cells."""
        return (db.Region(self.die) - self.cell_outlines).sized(self.um(clearance + 0.01))

    def macro_region(self, layer):
        region = db.Region()
        for cell, layers in self.macros:
            if layer in layers:
                region += self.macro_boxes[cell.cell_index()]
        return region

    @staticmethod
    def roomy(region, width, height):
        """Free polygons large enough to hold a tile of this size, and the others."""
        wide = region.with_bbox_width(width, None, False)
        narrow = region.with_bbox_width(width, None, True) + wide.with_bbox_height(height, None, True)
        return wide.with_bbox_height(height, None, False), narrow

    def blocked(self, obstacles, margin):
        """Union of the obstacles, each grown by its clearance less the margin
        that every tile keeps around itself. An edge obstacle blocks a band on
        both sides of its edges, at least 1 nm wide so that no tile straddles
        an edge."""
        blocked = db.Region()
        for region, clearance, edge in obstacles:
            if region.is_empty():
                continue
            grow = max(self.um(clearance) - margin, 0)
            if edge:
                merged = region.merged()
                grow = max(grow, 1)
                blocked += merged.sized(grow) - merged.sized(-grow)
            else:
                blocked += region.sized(grow) if grow else region
        return blocked.merged()

    def fill(self, name, area_layer, tiles, obstacles, edge_clearance, spacing, target, maximum):
        start = time.time()
        existing_area = self.density_area(area_layer)

        # Each tile is placed with a margin of half the fill spacing, inside
        # which no other tile may come. Tiles of one pass that land in
        # different parts of a free polygon are then still far enough apart.
        margin = self.um(spacing / 2)
        inset = max(self.um(edge_clearance) - margin, 0)
        free = db.Region(self.die.enlarged(-inset, -inset)) - self.blocked(obstacles, margin)
        free = self.roomy(free, min(tile.box.width() for tile in tiles) + 2 * margin,
                          min(tile.box.height() for tile in tiles) + 2 * margin)[0]
        cell = self.layout.create_cell(f"{self.top.name}_FILL_{name}")
        self.container.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        fill_layer = self.layout.layer(area_layer, FILLER)
        self.tiles += [tile.cell for tile in tiles]

        def run(density):
            cell.clear_insts()
            available = free.dup()
            largest_gap = 0.0
            gaps = []
            for tile in tiles:
                gap = tile.gap(density, spacing)
                largest_gap = max(largest_gap, gap)
                gaps.append(gap)
                step = db.Vector(self.um(tile.width + gap), self.um(tile.height + gap))

                # The parts left over keep the largest gap so far from every
                # tile, so that a smaller tile never sits between larger ones
                keep = self.um(largest_gap) - 2 * margin
                footprint = tile.box.enlarged(margin, margin)
                for attempt in range(REFILLS):
                    roomy, narrow = self.roomy(available, footprint.width(), footprint.height())
                    cell.fill_region(roomy, tile.cell.cell_index(), footprint, db.Vector(step.x, 0),
                                     db.Vector(0, step.y), None, narrow, db.Vector(keep, keep), narrow, db.Box())
                    available = narrow
            area = db.Region(cell.begin_shapes_rec(fill_layer)).area() * self.dbu ** 2
            return area, gaps

        # Fill as densely as allowed, then thin the pattern out to the target.
        # The pattern keeps a floor density for uniformity, unless that would
        # take the layer within 3% of its maximum density.
        wanted = target * self.die_area - existing_area
        room = (maximum - 0.03) * self.die_area - existing_area
        if room <= 0:
            print(f"{name:10s} existing {100 * existing_area / self.die_area:5.1f}%, too close to the maximum for fill")
            return cell, existing_area / self.die_area
        density = min(DENSITY_CEILING, tiles[0].max_density(spacing))
        area, gaps = run(density)
        for _ in range(2):
            if area <= wanted and area <= room:
                break
            thinner = max(density * min(max(wanted, 0.0), room) / area,
                          min(DENSITY_FLOOR, density * room / area))
            if thinner >= density:
                break
            density = thinner
            area, gaps = run(density)

        # Tiles are aligned to each free polygon, whose corners lie on the 5 nm
        # grid. A tile off that grid is dropped rather than moved, because a
        # move could take it inside its clearance.
        grid = self.um(0.005)
        off_grid = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            vectors = [array.trans.disp] + ([array.a, array.b] if array.is_regular_array() else [])
            if any(vector.x % grid or vector.y % grid for vector in vectors):
                off_grid.append(instance)
        for instance in off_grid:
            instance.delete()
        if off_grid:
            area = db.Region(cell.begin_shapes_rec(fill_layer)).area() * self.dbu ** 2
            print(f"{name}: dropped {len(off_grid)} tiles or arrays off the 5 nm grid")
        count = db.Region(cell.begin_shapes_rec(fill_layer)).count()
        existing, added = existing_area / self.die_area, area / self.die_area
        print(f"{name:10s} existing {100 * existing:5.1f}%  fill {100 * added:5.1f}%"
              f"  total {100 * (existing + added):5.1f}%  target {100 * target:4.1f}%  pattern {100 * density:4.1f}%"
              f"  gaps {'/'.join(f'{gap:.2f}' for gap in gaps)} um  tiles {count}  {time.time() - start:.0f} s")
        sys.stdout.flush()
        return cell, existing + added

    def finish(self):
        self.layout.delete_layer(self.outline_layer)
        for index in sorted({cell.cell_index() for cell in self.tiles}):
            if self.layout.cell(index).parent_cells() == 0:
                self.layout.delete_cell(index)


def front_end_fill(filler, rules):
    """Activ squares, each crossed by a GatPoly bar whose ends overhang it.

    The bar's overhang meets the end cap of GFil.j, and the LVS deck drops a
    filler gate that carries no contact, so the pair is no device.
    """
    activ = rules["AFil_size_x"]
    bar_length = rules["GFil_a"]
    bar_width = rules["GFil_size_y"]
    overhang = (bar_length - activ) / 2
    assert overhang >= rules["GFil_j"] and bar_width >= rules["GFil_b"]
    small = 2 * rules["AFil_a1"]
    tiles = [
        Tile(filler.layout, f"{filler.top.name}_FILL_ACTIV_GATPOLY",
             [(ACTIV, (overhang, 0, overhang + activ, activ)),
              (GATPOLY, (0, (activ - bar_width) / 2, bar_length, (activ + bar_width) / 2))],
             ACTIV, filler.outline_layer),
        Tile(filler.layout, f"{filler.top.name}_FILL_ACTIV", [(ACTIV, (0, 0, small, small))],
             ACTIV, filler.outline_layer),
    ]

    # A GatPoly bar needs more room than its Activ square, so the larger
    # clearance of the two holds for the whole tile
    clearance = max(rules["AFil_c"], rules["GFil_d"])
    well = max(rules["AFil_d"], rules["GFil_e"])
    trans = max(rules["AFil_e"], rules["GFil_f"])

    near = filler.between_cells(max(clearance, well, trans, rules["AFil_i"]))
    obstacles = [
        (filler.cell_outlines, 0.0, False),
        (filler.macro_region(ACTIV), clearance, False),
        (filler.region(ACTIV, exclude=(NOFILL,), within=near), clearance, False),
        (filler.region(GATPOLY, exclude=(NOFILL,), within=near), clearance, False),
        (filler.region(CONT, within=near), clearance, False),
        (filler.region(PSD, within=near), clearance, False),
        (filler.region(NSD, (BLOCK,), within=near), clearance, False),
        (filler.region(SALBLOCK, within=near), clearance, False),
        (filler.region(TRANS, within=near), trans, False),
        (filler.region(ACTIV, (NOFILL,)) + filler.region(GATPOLY, (NOFILL,)), 0.0, False),
        (filler.region(NWELL, within=near) + filler.region(NBULAY, within=near), well, True),
        (filler.region(PWELL, (BLOCK,), within=near), rules["AFil_i"], True),
        (db.Region(filler.keepout), clearance, False),
    ]
    spacing = max(rules["AFil_b"], rules["GFil_c"])
    target = (rules["AFil_g"] + rules["AFil_g1"]) / 2
    filler.fill("Activ", ACTIV, tiles, obstacles, clearance, spacing, target, rules["AFil_g1"])


def read_kept_nets(paths, dbu):
    """Wire shapes of the nets that fill keeps its distance from, per GDS layer,
    from the files of flow/fill_nets.tcl, and the names of those nets."""
    numbers = dict(METALS)
    shapes = {}
    nets = set()
    for path in paths:
        units = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "units" and len(words) == 2:
                    units = float(words[1])
                elif words[0] == "net" and len(words) == 3:
                    nets.add(words[1])
                elif words[0] in numbers and len(words) == 6 and units:
                    x0, y0, x1, y1 = (int(round(float(value) / units / dbu)) for value in words[1:5])
                    shapes.setdefault(numbers[words[0]], db.Region()).insert(db.Box(x0, y0, x1, y1))
                else:
                    raise ValueError(f"{path}:{number}: not a line of flow/fill_nets.tcl: {line.strip()}")
    return {layer: region.merged() for layer, region in shapes.items()}, nets


def kept_obstacles(kept, layer, same, adjacent):
    """Obstacles that keep fill on a layer off the kept nets' wires on it and on
    the metal layers directly above and below."""
    order = [number for name, number in METALS]
    index = order.index(layer)
    obstacles = []
    if layer in kept:
        obstacles.append((kept[layer], same, False))
    for neighbour in order[max(index - 1, 0):index] + order[index + 1:index + 2]:
        if neighbour in kept:
            obstacles.append((kept[neighbour], adjacent, False))
    return obstacles


def metal_fill(filler, rules, name, layer, kept=None, same=KEEP_FREE_SAME, adjacent=KEEP_FREE_ADJACENT):
    if layer in (TOPMETAL1, TOPMETAL2):
        prefix = "TM1" if layer == TOPMETAL1 else "TM2"
        large, small = rules[f"{prefix}Fil_a1"], rules[f"{prefix}Fil_a"]
        sizes = [(large, large), (small, large), (small, small)]
        spacing, clearance, trans = (rules[f"{prefix}Fil_b"], rules[f"{prefix}Fil_c"], rules[f"{prefix}Fil_d"])
        minimum, maximum = rules[f"{prefix}_c"], rules[f"{prefix}_d"]
    else:
        prefix = "M1" if layer == METAL1 else "Mn"
        large, small = rules["MFil_a2"], rules["MFil_a1"]
        sizes = [(large, large), (2 * small, large), (small, large), (small, small)]
        spacing, clearance, trans = rules["MFil_b"], rules["MFil_c"], rules["MFil_d"]
        minimum, maximum = rules[f"{prefix}_j"], rules[f"{prefix}_k"]
    # Metal1 to Metal5 have a minimum density in every window as well (MFil.h)
    window_minimum = None if layer in (TOPMETAL1, TOPMETAL2) else rules["MFil_h"]

    # Bars run along the layer's routing direction, between its wires
    horizontal = layer in (METAL1, METAL3, METAL5, TOPMETAL2)
    tiles = []
    for across, along in sizes:
        width, height = (along, across) if horizontal else (across, along)
        tiles.append(Tile(filler.layout, f"{filler.top.name}_FILL_{name.upper()}_{width:g}x{height:g}",
                          [(layer, (0, 0, width, height))], layer, filler.outline_layer))

    # Metal1 inside the rows belongs to the cells, and the slivers between its
    # shapes would take long to fill for little density, so Metal1 fill stays
    # out of the cells as Activ fill does
    target = (minimum + maximum) / 2
    if layer in (METAL3, METAL4, METAL5):
        target = minimum + TIMING_DENSITY_MARGIN

    near = None
    obstacles = []
    if layer == METAL1:
        near = filler.between_cells(max(clearance, spacing, trans))
        obstacles.append((filler.cell_outlines, clearance, False))
    obstacles += [
        (filler.region(layer, exclude=(FILLER, NOFILL), within=near), clearance, False),
        (filler.region(layer, (FILLER,), within=near), max(clearance, spacing), False),
        (filler.region(layer, (NOFILL,)) + filler.region(NOMETFILLER), 0.0, False),
        (filler.region(TRANS, within=near), trans, False),
        (filler.macro_region(layer), clearance, False),
    ]
    if layer == TOPMETAL2:
        obstacles.append((db.Region(filler.bands), clearance, False))
    else:
        obstacles.append((db.Region(filler.keepout), clearance, False))

    # Fill kept off the critical nets must leave the layer above its minimum
    # global density, and above its minimum in every window, by
    # KEEP_FREE_DENSITY_MARGIN. Where it would not, the layer is filled again
    # with both distances halved, and then without them.
    for scale in (1.0, 0.5, 0.0) if kept else (0.0,):
        extra = []
        if scale > 0:
            extra = kept_obstacles(kept, layer, same * scale, adjacent * scale)
            free = db.Region()
            for region, distance, edge in extra:
                free += region.sized(filler.um(distance))
            free = free.merged() & db.Region(filler.die)
            print(f"{name}: fill kept {same * scale:g} um off the critical nets' wires on it and"
                  f" {adjacent * scale:g} um off those above and below, {free.area() * filler.dbu ** 2 / 1e6:.4f} mm2"
                  f" ({100 * free.area() * filler.dbu ** 2 / filler.die_area:.2f}% of the die)")
        cell, density = filler.fill(name, layer, tiles, obstacles + extra, clearance, spacing, target, maximum)
        if scale == 0:
            break
        window = 1.0
        if window_minimum is not None:
            window = filler.window_density(layer, rules["MFil_h_w"], rules["MFil_h_w"] / 2)
            print(f"{name}: lowest {rules['MFil_h_w']:g} um window {100 * window:.1f}%")
        if density >= minimum + KEEP_FREE_DENSITY_MARGIN and (
                window_minimum is None or window >= window_minimum + KEEP_FREE_DENSITY_MARGIN):
            break
        print(f"{name}: within {100 * KEEP_FREE_DENSITY_MARGIN:g} points of the minimum global density"
              f" {100 * minimum:g}% or window density {100 * (window_minimum or 0):g}%,"
              f" filled again with the distances halved")
        filler.layout.delete_cell(cell.cell_index())
    if density < minimum:
        raise ValueError(f"{name} ends at {100 * density:.1f}%, below its minimum density of {100 * minimum:g}%")


def main():
    parser = argparse.ArgumentParser(description="Density fill of a block GDS in SG13G2")
    parser.add_argument("--input", required=True, help="GDS from the flow")
    parser.add_argument("--output", required=True, help="filled GDS")
    parser.add_argument("--def", dest="def_path", help="DEF whose DIEAREA is the die")
    parser.add_argument("--die", help="die as x0,y0,x1,y1 in um")
    parser.add_argument("--keepout", type=float, default=KEEPOUT, help="side of the north-east keep-out in um")
    parser.add_argument("--band-origin", type=float, help="centre of one TopMetal2 band in um")
    parser.add_argument("--layers", default="Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2",
                        help="layers to fill; Activ brings its GatPoly bars")
    parser.add_argument("--keep-free", action="append", default=[],
                        help="nets and wires that metal fill keeps its distance from (flow/fill_nets.tcl)")
    parser.add_argument("--keep-free-same", type=float, default=KEEP_FREE_SAME,
                        help="distance in um from those wires on their own layer")
    parser.add_argument("--keep-free-adjacent", type=float, default=KEEP_FREE_ADJACENT,
                        help="distance in um from those wires on the layers above and below")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{args.input} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    die = die_box(layout, top, args.die, args.def_path)
    keepout = keepout_box(die, args.keepout)
    bands = reserved_bands(die, origin=args.band_origin)
    rules = load_rules()
    print(f"read {args.input} in {time.time() - start:.0f} s, top cell {top.name}")
    print("die {:.3f} {:.3f} {:.3f} {:.3f} um, keep-out {:.3f} {:.3f} {:.3f} {:.3f} um".format(*die, *keepout))
    print("TopMetal2 bands, y in um: " + ", ".join(f"{y0:.2f}-{y1:.2f}" for y0, y1 in bands))

    filler = Filler(layout, top, die, keepout, bands, rules)
    print(f"{filler.front_end_cells} cells with front-end layers keep Activ and GatPoly fill out of their outlines")
    layers = args.layers.split(",")
    unknown = set(layers) - {"Activ"} - {name for name, number in METALS}
    if unknown:
        raise ValueError(f"no fill for {', '.join(sorted(unknown))}")
    kept = {}
    if args.keep_free:
        kept, nets = read_kept_nets(args.keep_free, layout.dbu)
        if not nets or not kept:
            raise ValueError(f"no nets or no wires in {', '.join(args.keep_free)}")
        print(f"{len(nets)} critical nets, wires on " + ", ".join(
            f"{name} {kept[number].area() * layout.dbu ** 2:.0f} um2" for name, number in METALS if number in kept))
    if "Activ" in layers:
        front_end_fill(filler, rules)
    for name, number in METALS:
        if name in layers:
            metal_fill(filler, rules, name, number, kept, args.keep_free_same, args.keep_free_adjacent)
    filler.finish()

    layout.write(args.output)
    print(f"wrote {args.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError, ValueError) as error:
        raise SystemExit(f"fill: {error}")
