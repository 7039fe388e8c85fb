#!/usr/bin/env python3
# ============================================================================
# spare_plan.py    Sites of the spare cell groups on the filled layout
# ============================================================================

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_reader

FILL = ("FILLER", "DECAP")
UNITS = 1000


def read_placement(path):
    """Rows, components and horizontal M2 tracks of a DEF, without its nets."""
    rows = []
    components = []
    tracks = []
    with open(path) as definition:
        in_components = False
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] == "TRACKS" and words[1] == "Y" and words[-2] == "M2":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks += [start + step * index for index in range(count)]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1] == "COMPONENTS":
                break
            elif in_components and words[0] == "-":
                status = next(word for word in words if word in ("PLACED", "FIXED", "COVER"))
                at = words.index(status)
                components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3])))
    return rows, components, numpy.array(sorted(tracks))


def m2_obstructions(paths, masters):
    """M2 rectangles under OBS of the named masters, in um."""
    found = {}
    for path in paths:
        master = None
        in_obs = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1] if words[1] in masters else None
                elif master and words[0] == "OBS":
                    in_obs = True
                elif master and in_obs and words[0] == "LAYER":
                    layer = words[1]
                elif master and in_obs and words[0] == "RECT" and layer == "M2":
                    found.setdefault(master, []).append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and in_obs and len(words) == 1:
                    in_obs = False
    return found


class Access:
    """Free M2 around the tracks that cross a pin, from the wires of the
    layout. A spare goes only where each of its signal pins has a point at
    which a via to M2 meets no other net's M2 within the spacing and leaves
    room to turn, so that the router can reach it without moving a wire."""

    STEP = 9
    SPACING = 18
    PAD = 14
    ROOM = 90
    # End-of-line keep-out of an M2 line end, beyond the spacing
    LINE_END = 36

    def __init__(self, layout, tracks, blockages):
        self.library = layout.library
        self.blockages = blockages
        self.tracks = tracks
        width = layout.die[2] // self.STEP + 1
        self.used = numpy.zeros((len(tracks), width), dtype=bool)
        shapes = []
        for net in list(layout.nets.values()) + list(layout.special.values()):
            shapes += [wire[1:] for wire in net.wires if wire[0] == "M2"]
            for name, x, y in net.vias:
                shapes += [(x + x1, y + y1, x + x2, y + y2)
                           for layer, x1, y1, x2, y2 in layout.via_shapes(name) if layer == "M2"]
        # A via pad on a track clears a shape by the spacing
        reach = self.SPACING + self.PAD // 2 + 2
        for box in shapes:
            x1, y1, x2, y2 = [int(value) for value in box]
            first = numpy.searchsorted(tracks, y1 - reach, side="right")
            last = numpy.searchsorted(tracks, y2 + reach, side="left")
            if first < last:
                self.used[first:last, max(x1 - self.SPACING, 0) // self.STEP:(x2 + self.SPACING) // self.STEP + 1] = True

    def pin_open(self, rects):
        for x1, y1, x2, y2 in rects:
            first = numpy.searchsorted(self.tracks, y1, side="left")
            last = numpy.searchsorted(self.tracks, y2, side="right")
            for track in range(first, last):
                for x in range(x1 + self.STEP, x2 - self.STEP + 1, self.STEP):
                    if not self.used[track, (x - self.ROOM) // self.STEP:(x + self.ROOM) // self.STEP + 1].any():
                        return True
        return False

    def fits(self, master_name, orient, x, y):
        master = self.library.masters[master_name]
        height = round(master.height * UNITS)

        # The cell's own M2, in pins and obstructions, clear of every wire
        own = [box for shapes in master.shapes.values() for layer, *box in shapes if layer == "M2"]
        for box in own + self.blockages.get(master_name, []):
            x1, y1, x2, y2 = [round(value * UNITS) for value in box]
            if orient in ("FS", "S"):
                y1, y2 = height - y2, height - y1
            first = numpy.searchsorted(self.tracks, y + y1 - self.PAD, side="left")
            last = numpy.searchsorted(self.tracks, y + y2 + self.PAD, side="right")
            left = (x + x1 - self.LINE_END) // self.STEP
            right = (x + x2 + self.LINE_END) // self.STEP + 1
            if self.used[first:last, left:right].any():
                return False

        for pin in self.library.signal_pins(master_name):
            rects = []
            for layer, *box in master.shapes.get(pin, []):
                if layer != "M1":
                    continue
                x1, y1, x2, y2 = [round(value * UNITS) for value in box]
                if orient in ("FS", "S"):
                    y1, y2 = height - y2, height - y1
                rects.append((x + x1, y + y1, x + x2, y + y2))
            if not self.pin_open(rects):
                return False
        return True


class Floor:
    """Free sites of the layout, from its fill, and its standard cells."""

    def __init__(self, library, rows, components, min_pins, access):
        self.access = access
        self.library = library
        self.site = rows[0][4]
        self.height = 270
        self.x0 = min(row[0] for row in rows)
        self.y0 = min(row[1] for row in rows)
        width = max(row[0] + row[3] * row[4] for row in rows) - self.x0
        height = max(row[1] for row in rows) + self.height - self.y0
        self.free = numpy.zeros((height // self.height, width // self.site), dtype=bool)
        self.shut = set()
        self.orient = {}
        for x, y, orient, count, step in rows:
            self.orient[(y - self.y0) // self.height] = orient

        centres = []
        padded = []
        self.macros = []
        for name, master_name, x, y in components:
            master = library.masters[master_name]
            size = (round(master.width * UNITS), round(master.height * UNITS))
            if master.kind.startswith("BLOCK"):
                self.macros.append((x, y, x + size[0], y + size[1]))
            elif master_name.startswith(FILL):
                row, column = self.index(x, y)
                self.free[row, column:column + size[0] // self.site] = True
            else:
                centres.append((x + size[0] / 2, y + size[1] / 2))
                if len(library.signal_pins(master_name)) >= min_pins:
                    padded.append((x, y, size[0]))
        self.centres = numpy.array(centres) / UNITS

        # The site on each side of a padded cell stays free of spares.
        for x, y, size in padded:
            row, column = self.index(x, y)
            self.free[row, max(column - 1, 0)] = False
            self.free[row, min(column + size // self.site, self.free.shape[1] - 1)] = False

    def index(self, x, y):
        return (y - self.y0) // self.height, (x - self.x0) // self.site

    def on_macro(self, x, y):
        return any(x1 <= x * UNITS <= x2 and y1 <= y * UNITS <= y2 for x1, y1, x2, y2 in self.macros)

    def bound(self, sites, points):
        """Distance from each point to the nearest run of free sites that fits
        a cell of this width, the least reach that a spare of it can give."""
        total = numpy.pad(self.free.astype(numpy.int32), ((0, 0), (1, 0))).cumsum(1)
        fits = (total[:, sites:] - total[:, :-sites]) == sites
        mask = numpy.zeros_like(self.free)
        mask[:, sites // 2:sites // 2 + fits.shape[1]] = fits
        distance = numpy.where(mask, 0.0, numpy.inf)
        step_x = self.site / UNITS
        step_y = self.height / UNITS
        for column in range(1, distance.shape[1]):
            distance[:, column] = numpy.minimum(distance[:, column], distance[:, column - 1] + step_x)
        for column in range(distance.shape[1] - 2, -1, -1):
            distance[:, column] = numpy.minimum(distance[:, column], distance[:, column + 1] + step_x)
        for row in range(1, distance.shape[0]):
            distance[row] = numpy.minimum(distance[row], distance[row - 1] + step_y)
        for row in range(distance.shape[0] - 2, -1, -1):
            distance[row] = numpy.minimum(distance[row], distance[row + 1] + step_y)
        rows = ((points[:, 1] * UNITS - self.y0) // self.height).astype(int)
        columns = ((points[:, 0] * UNITS - self.x0) // self.site).astype(int)
        return distance[rows, columns]

    def nearest_free(self, x, y):
        rows, columns = numpy.nonzero(self.free)
        distance = (numpy.abs(self.x0 / UNITS + (columns + 0.5) * self.site / UNITS - x)
                    + numpy.abs(self.y0 / UNITS + (rows + 0.5) * self.height / UNITS - y))
        best = distance.argmin()
        return self.x0 / UNITS + (columns[best] + 0.5) * self.site / UNITS, \
            self.y0 / UNITS + (rows[best] + 0.5) * self.height / UNITS

    def place(self, x, y, master):
        """Takes the run of free sites nearest to a point, centre to point,
        where the cell's pins can be reached."""
        sites = round(self.library.masters[master].width * UNITS) // self.site
        free = self.free
        row_count, column_count = self.free.shape
        row_at, column_at = self.index(round(x * UNITS), round(y * UNITS))
        window = 8
        while True:
            top = max(row_at - window // 5, 0)
            bottom = min(row_at + window // 5 + 1, row_count)
            left = max(column_at - window, 0)
            right = min(column_at + window + 1, column_count)
            part = free[top:bottom, left:right].astype(numpy.int32)
            total = numpy.pad(part, ((0, 0), (1, 0))).cumsum(1)
            fits = (total[:, sites:] - total[:, :-sites]) == sites
            whole = top == 0 and left == 0 and bottom == row_count and right == column_count
            if fits.any():
                rows, starts = numpy.nonzero(fits)
                centre_x = self.x0 + (left + starts + sites / 2) * self.site
                centre_y = self.y0 + (top + rows + 0.5) * self.height
                distance = numpy.abs(centre_x - x * UNITS) + numpy.abs(centre_y - y * UNITS)
                # A find near the window's edge may have a nearer one outside.
                reach = min(window * self.site, (window // 5) * self.height)
                for best in numpy.argsort(distance, kind="stable"):
                    if distance[best] > reach and not whole:
                        break
                    row = top + rows[best]
                    column = left + starts[best]
                    if (row, column, master) in self.shut:
                        continue
                    if not self.access.fits(master, self.orient[row], self.x0 + column * self.site,
                                            self.y0 + row * self.height):
                        self.shut.add((row, column, master))
                        continue
                    self.free[row, column:column + sites] = False
                    return row, column
            if whole:
                return None
            window *= 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", nargs="+", required=True, help="ROLE:MASTER:COUNT of a group")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True, help="reach that the groups aim at, in um")
    parser.add_argument("--slack", type=float, required=True,
                        help="um over the nearest fitting run that a cell out of reach may be left")
    parser.add_argument("--min-pins", type=int, required=True)
    parser.add_argument("--passes", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True, help="reach that every cell must have, in um")
    parser.add_argument("--candidates", type=int, default=6)
    parser.add_argument("--avoid", help="sites that a routing round found wanting: master, x and y in DEF units")
    parser.add_argument("--settle", type=float, required=True,
                        help="um around a cell given a group within which no cell gets another in a pass")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = layout_reader.Library()
    for path in args.lef:
        library.read(path)
    rows, components, tracks = read_placement(args.definition)
    layout = layout_reader.Layout(library)
    layout.read(args.definition)
    group_masters = {entry.split(":")[1] for entry in args.group}
    access = Access(layout, tracks, m2_obstructions(args.lef, group_masters))
    floor = Floor(library, rows, components, args.min_pins, access)
    if args.avoid and os.path.exists(args.avoid):
        with open(args.avoid) as avoid:
            for line in avoid:
                master, x, y = line.split()
                row, column = floor.index(int(x), int(y))
                # The whole neighbourhood, since the next site often meets
                # the same wire
                for near_row in range(row - 2, row + 3):
                    for near_column in range(column - 20, column + 21):
                        floor.shut.add((near_row, near_column, master))
    del layout
    centres = floor.centres

    cells = []
    for entry in args.group:
        role, master, count = entry.split(":")
        sites = round(library.masters[master].width * UNITS) // floor.site
        cells += [(role, copy, master, sites) for copy in range(int(count))]
    # Widest first, so that the flops take the long runs nearest the anchor
    cells.sort(key=lambda cell: -cell[3])
    masters = sorted({cell[2] for cell in cells})
    sites_of = {cell[2]: cell[3] for cell in cells}
    # Least reach of each type on the 2.0 fill, from the nearest run of free
    # sites that fits it
    least = {master: floor.bound(sites_of[master], centres) for master in masters}
    fill = floor.free.copy()

    # Grid anchors over the standard-cell area; one on a macro or its halo
    # moves to the nearest free site.
    x1, y1 = centres.min(axis=0)
    x2, y2 = centres.max(axis=0)
    columns = max(1, round((x2 - x1) / args.pitch))
    lines = max(1, round((y2 - y1) / args.pitch))
    grid = []
    moved = 0
    for line in range(lines):
        for column in range(columns):
            x = x1 + (column + 0.5) * (x2 - x1) / columns
            y = y1 + (line + 0.5) * (y2 - y1) / lines
            if floor.on_macro(x, y):
                x, y = floor.nearest_free(x, y)
                moved += 1
            grid.append((x, y))

    def place_group(x, y, kind, first=()):
        group = len(placed) // len(cells)
        order = [cell for cell in cells if cell[2] in first] + [cell for cell in cells if cell[2] not in first]
        for role, copy, master, sites in order:
            spot = floor.place(x, y, master)
            if spot is None:
                sys.exit(f"spare_plan: no free run of {sites} sites for group {group}")
            row, column = spot
            cell_x = floor.x0 + column * floor.site
            cell_y = floor.y0 + row * floor.height
            placed.append((group, kind, role, copy, master, cell_x, cell_y, floor.orient[row]))
            centre_x = (cell_x + sites * floor.site / 2) / UNITS
            centre_y = (cell_y + floor.height / 2) / UNITS
            nearest[master] = numpy.minimum(nearest[master],
                                            numpy.abs(centres[:, 0] - centre_x) + numpy.abs(centres[:, 1] - centre_y))

    # Each pass places the groups added for reach first, so that they take
    # the few free runs where placement is dense, and then the grid. A cell
    # beyond the reach, and beyond its aim where the 2.0 fill leaves no run
    # for a type within the reach, gets a group beside it, once a pass, and
    # the next pass starts again with those groups, until a pass adds none.
    added = []
    for attempt in range(args.passes):
        floor.free = fill.copy()
        nearest = {master: numpy.full(len(centres), numpy.inf) for master in masters}
        placed = []
        for x, y, needed in added:
            place_group(x, y, "reach", needed)
        for x, y in grid:
            place_group(x, y, "grid")
        settled = numpy.zeros(len(centres), dtype=bool)
        new = []
        while True:
            excess = numpy.zeros(len(centres))
            for master in masters:
                beyond = nearest[master] > args.reach
                if beyond.any():
                    aim = numpy.maximum(args.reach, least[master] + args.slack)
                    excess = numpy.maximum(excess, numpy.where(beyond, nearest[master] - aim, 0))
            excess[settled] = 0
            far = excess.argmax()
            if excess[far] <= 0:
                break
            # The types out of reach there take the nearest runs.
            needed = [master for master in masters
                      if nearest[master][far] > max(args.reach, least[master][far] + args.slack)]
            place_group(centres[far][0], centres[far][1], "reach", needed)
            new.append((centres[far][0], centres[far][1], needed))
            settled |= (numpy.abs(centres[:, 0] - centres[far][0])
                        + numpy.abs(centres[:, 1] - centres[far][1])) <= args.settle
        print(f"spare_plan: pass {attempt + 1}, {len(added)} groups for reach placed first, {len(new)} added")
        if not new:
            break
        added += new
    grid_groups = len(grid)

    # Last, where a cell that the 2.0 fill allows within the limit is beyond
    # it for a type, one of the nearest spares of that type moves to the free
    # run nearest the cell, if that leaves no cell farther from that type.
    def centres_of(master):
        entries = [index for index, entry in enumerate(placed) if entry[4] == master]
        points = numpy.array([((placed[index][5] + sites_of[master] * floor.site / 2) / UNITS,
                               (placed[index][6] + floor.height / 2) / UNITS) for index in entries])
        return entries, points

    def distances(points):
        distance = numpy.full(len(centres), numpy.inf)
        for x, y in points:
            distance = numpy.minimum(distance, numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y))
        return distance

    swaps = 0

    def swap(master, far, before):
        nonlocal swaps
        sites = sites_of[master]
        entries, points = centres_of(master)
        near_one = numpy.argmin(numpy.abs(points[:, 0] - centres[far][0]) + numpy.abs(points[:, 1] - centres[far][1]))
        for other in masters:
            if other == master or sites_of[other] < sites or other.startswith("SDF"):
                continue
            other_entries, other_points = centres_of(other)
            spread = numpy.abs(other_points[:, 0] - centres[far][0]) + numpy.abs(other_points[:, 1] - centres[far][1])
            other_before = distances(other_points).max()
            for candidate in numpy.argsort(spread, kind="stable")[:args.candidates]:
                if spread[candidate] > args.limit - 1:
                    break
                index = other_entries[candidate]
                group, kind, role, copy, _, x, y, orient = placed[index]
                row, column = floor.index(x, y)
                if not floor.access.fits(master, orient, x, y):
                    continue
                # The other spare takes the nearest free run to its old place.
                spot = floor.place(other_points[candidate][0], other_points[candidate][1], other)
                if spot is None:
                    continue
                new_row, new_column = spot
                trial = other_points.copy()
                trial[candidate] = ((floor.x0 + (new_column + sites_of[other] / 2) * floor.site) / UNITS,
                                    (floor.y0 + (new_row + 0.5) * floor.height) / UNITS)
                mine = points.copy()
                mine[near_one] = ((x + sites * floor.site / 2) / UNITS, (y + floor.height / 2) / UNITS)
                after = distances(mine)
                if (distances(trial).max() <= max(other_before, args.limit) and after[far] <= args.limit
                        and after[~(least[master] + args.slack > args.limit)].max() <= max(before, args.limit)):
                    own = entries[near_one]
                    own_row, own_column = floor.index(placed[own][5], placed[own][6])
                    floor.free[own_row, own_column:own_column + sites] = True
                    floor.free[row, column + sites:column + sites_of[other]] = True
                    placed[index] = (group, kind, role, copy, other, floor.x0 + new_column * floor.site,
                                     floor.y0 + new_row * floor.height, floor.orient[new_row])
                    og, ok, orole, ocopy = placed[own][:4]
                    placed[own] = (og, ok, orole, ocopy, master, x, y, orient)
                    swaps += 1
                    return True
                floor.free[new_row, new_column:new_column + sites_of[other]] = True
        return False

    moves = 0
    for master in masters:
        sites = sites_of[master]
        hopeless = least[master] + args.slack > args.limit
        while True:
            entries, points = centres_of(master)
            distance = distances(points)
            open_cells = (distance > args.limit) & ~hopeless
            if not open_cells.any():
                break
            far = numpy.flatnonzero(open_cells)[distance[open_cells].argmax()]
            before = distance[~hopeless].max()
            order = numpy.argsort(numpy.abs(points[:, 0] - centres[far][0]) + numpy.abs(points[:, 1] - centres[far][1]))
            for candidate in order[:args.candidates]:
                index = entries[candidate]
                group, kind, role, copy, _, old_x, old_y, orient = placed[index]
                old_row, old_column = floor.index(old_x, old_y)
                floor.free[old_row, old_column:old_column + sites] = True
                spot = floor.place(centres[far][0], centres[far][1], master)
                if spot is None:
                    floor.free[old_row, old_column:old_column + sites] = False
                    continue
                row, column = spot
                trial = points.copy()
                trial[candidate] = ((floor.x0 + (column + sites / 2) * floor.site) / UNITS,
                                    (floor.y0 + (row + 0.5) * floor.height) / UNITS)
                after = distances(trial)
                if after[far] <= args.limit and after[~hopeless].max() <= max(before, args.limit):
                    placed[index] = (group, kind, role, copy, master, floor.x0 + column * floor.site,
                                     floor.y0 + row * floor.height, floor.orient[row])
                    moves += 1
                    break
                floor.free[row, column:column + sites] = True
                floor.free[old_row, old_column:old_column + sites] = False
            else:
                # No free run serves: a spare of a wider type near the cell
                # gives up its run, if its own type keeps its reach from
                # the free run that it then takes.
                if not swap(master, far, before):
                    hopeless[far] = True
        nearest[master] = distances(centres_of(master)[1])
    print(f"spare_plan: {moves} spares moved and {swaps} swapped to bring cells within {args.limit:g} um")

    worst = numpy.max([nearest[master] for master in masters], axis=0)
    groups = len(placed) // len(cells)
    with open(args.out, "w") as out:
        for group, kind, role, copy, master, x, y, orient in placed:
            out.write(f"{group} {kind} {role} {copy} {master} {x} {y} {orient}\n")
    print(f"spare_plan: {groups} groups, {len(placed)} cells: {grid_groups} on a "
          f"{(x2 - x1) / columns:.1f} x {(y2 - y1) / lines:.1f} um grid ({moved} moved off macros), "
          f"{groups - grid_groups} added for reach")
    for master in masters:
        beyond = numpy.count_nonzero(nearest[master] > args.limit)
        print(f"spare_plan: {master:24s} farthest cell {nearest[master].max():5.1f} um, "
              f"{beyond} cells beyond {args.limit:g} um; on the 2.0 fill, at least {least[master].max():5.1f} um")


if __name__ == "__main__":
    main()
