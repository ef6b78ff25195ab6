#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py : places the spare-cell islands of one level
# ----------------------------------------------------------------------------
"""Choose island places and lay out each island's cells on the rows.

Reads the facts that the spare stage writes from the globally placed
database (rows, fixed objects, ports, anchors, cell widths) and writes the
islands, each cell with its master, origin and orientation. All lengths in
the input are database units.
"""

import argparse
import json
import math


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Grid:
    """Buckets of boxes, for overlap queries."""

    def __init__(self, boxes, step):
        self.step = step
        self.cells = {}
        for box in boxes:
            self.add(box)

    def keys(self, box):
        for i in range(int(box[0] // self.step), int(box[2] // self.step) + 1):
            for j in range(int(box[1] // self.step), int(box[3] // self.step) + 1):
                yield i, j

    def add(self, box):
        for key in self.keys(box):
            self.cells.setdefault(key, []).append(box)

    def hit(self, box):
        for key in self.keys(box):
            for other in self.cells.get(key, ()):
                if overlaps(box, other):
                    return True
        return False


class Planner:
    def __init__(self, facts):
        self.facts = facts
        self.dbu = facts["dbu"]
        self.site = facts["site_width"]
        self.row_height = facts["row_height"]
        self.rows = sorted(facts["rows"], key=lambda row: (row[1], row[0]))
        self.blocked = Grid(facts["obstacles"], 10 * self.dbu)
        self.large = [box for box in facts["obstacles"]
                      if (box[2] - box[0]) * (box[3] - box[1]) > (10 * self.dbu) ** 2]
        self.radius = facts["radius_um"] * self.dbu
        self.margin = facts["plan_margin_um"] * self.dbu
        self.gap = facts["gap_sites"] * self.site
        self.halo = facts["halo_sites"] * self.site
        self.island_rows = facts["island_rows"]
        self.islands = []

    # ---- island layout -----------------------------------------------------
    def shape(self):
        """Cells in island rows, balanced by width; returns rows and width."""
        rows = [[] for _ in range(self.island_rows)]
        widths = [0] * self.island_rows
        for cell in sorted(self.facts["cells"], key=lambda cell: -cell["width"]):
            index = widths.index(min(widths))
            rows[index].append(cell)
            widths[index] += cell["width"] + self.gap
        return rows, max(widths) - self.gap

    def levels(self):
        """Row segments by their lower edge; a level may hold several."""
        if not hasattr(self, "_levels"):
            levels = {}
            for row in self.rows:
                levels.setdefault(row[1], []).append(row)
            self._levels = [levels[y] for y in sorted(levels)]
        return self._levels

    def stack(self, index):
        """Levels index .. index + n - 1 when they lie directly above each other."""
        levels = self.levels()[index:index + self.island_rows]
        if len(levels) < self.island_rows:
            return None
        for lower, upper in zip(levels, levels[1:]):
            if upper[0][1] != lower[0][3]:
                return None
        return levels

    @staticmethod
    def covering(level, left, right):
        for row in level:
            if row[0] <= left and right <= row[2]:
                return row
        return None

    def fit(self, target_x, target_y, reach):
        """The free island place nearest a target, within reach."""
        cell_rows, width = self.shape()
        best = None
        for index in range(len(self.levels())):
            levels = self.stack(index)
            if levels is None:
                continue
            y0 = levels[0][0][1]
            y1 = levels[-1][0][3]
            dy = abs((y0 + y1) / 2 - target_y)
            if dy > reach or (best is not None and dy > best[0]):
                continue
            origin = levels[0][0][0]
            x = target_x - width / 2
            x = origin + round((x - origin) / self.site) * self.site
            for step in range(0, int(reach // self.site) + 1):
                found = None
                for sign in (1, -1) if step else (1,):
                    x0 = x + sign * step * self.site
                    rows = [self.covering(level, x0 - self.halo, x0 + width + self.halo) for level in levels]
                    if any(row is None for row in rows):
                        continue
                    if self.blocked.hit([x0 - self.halo, y0, x0 + width + self.halo, y1]):
                        continue
                    found = (x0, rows)
                    break
                if found is not None:
                    cost = math.hypot(abs(found[0] + width / 2 - target_x), dy)
                    if best is None or cost < best[0]:
                        best = (cost, found[0], found[1])
                    break
                if best is not None and step * self.site > best[0]:
                    break
        if best is None:
            return None
        _, x0, rows = best
        cells = []
        for row, members in zip(rows, cell_rows):
            x = x0
            for cell in members:
                cells.append(dict(cell, x=x, y=row[1], orient=row[4]))
                x += cell["width"] + self.gap
        box = [x0, rows[0][1], x0 + width, rows[-1][3]]
        return box, cells

    def label(self, role, box):
        """Islands placed for the distance rule are named by their region."""
        if role not in ("band", self.facts["edge_role"]):
            return role
        x, y = self.centre(box)
        for name, region in self.facts["regions"]:
            if inside(region, x, y):
                return name
        return self.facts["edge_role"]

    def place(self, role, target_x, target_y):
        fitted = self.fit(target_x, target_y, 40 * self.dbu)
        if fitted is None:
            raise SystemExit(f"spares: no room for an island near ({target_x / self.dbu:.1f}, "
                             f"{target_y / self.dbu:.1f}) um")
        box, cells = fitted
        name = f"spare_{len(self.islands):02d}"
        self.blocked.add([box[0] - self.halo, box[1], box[2] + self.halo, box[3]])
        self.islands.append({"name": name, "role": self.label(role, box), "box": box, "cells": cells})
        return box

    # ---- coverage ----------------------------------------------------------
    def points(self):
        """Row samples outside macros and blocks, and the ports."""
        step = 2 * self.dbu
        points = []
        for index, level in enumerate(self.levels()):
            if index % 4:
                continue
            for row in level:
                points.extend(self.row_points(row, step))
        points.extend(tuple(port) for port in self.facts["ports"])
        return points

    def row_points(self, row, step):
        points = []
        y = (row[1] + row[3]) / 2
        x = row[0] + step / 2
        while x < row[2]:
            if not any(inside(box, x, y) for box in self.large):
                points.append((x, y))
            x += step
        return points

    def candidates(self, region):
        step = 4 * self.dbu
        found = []
        for index, level in enumerate(self.levels()):
            if index % 8:
                continue
            for row in level:
                y = row[3]
                x = row[0] + step / 2
                while x < row[2]:
                    if (region is None or inside(region, x, y)) and \
                            not any(inside(box, x, y) for box in self.large):
                        found.append((x, y))
                    x += step
        return found

    @staticmethod
    def centre(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def distance(self, point, box):
        dx = max(box[0] - point[0], 0, point[0] - box[2])
        dy = max(box[1] - point[1], 0, point[1] - box[3])
        return math.hypot(dx, dy)

    def uncovered(self, points):
        reach = self.radius - self.margin
        return [point for point in points
                if all(self.distance(point, island["box"]) > reach for island in self.islands)]

    def cover(self, points, region, role):
        """Greedy cover of points by islands whose places lie in region."""
        reach = self.radius - 2 * self.margin
        candidates = self.candidates(region)
        while True:
            left = self.uncovered(points)
            if region is not None:
                left = [point for point in left if inside(region, *point)] if role == "band" else left
            if not left:
                return
            bucket = {}
            size = reach
            for point in left:
                bucket.setdefault((int(point[0] // size), int(point[1] // size)), []).append(point)
            best = None
            for candidate in candidates:
                key = (int(candidate[0] // size), int(candidate[1] // size))
                count = 0
                for i in (-1, 0, 1):
                    for j in (-1, 0, 1):
                        for point in bucket.get((key[0] + i, key[1] + j), ()):
                            if math.hypot(point[0] - candidate[0], point[1] - candidate[1]) <= reach:
                                count += 1
                if count and (best is None or count > best[0]):
                    best = (count, candidate)
            if best is None:
                raise SystemExit(f"spares: {len(left)} points cannot be covered from the {role} "
                                 f"candidates, first at ({left[0][0] / self.dbu:.1f}, "
                                 f"{left[0][1] / self.dbu:.1f}) um")
            candidates.remove(best[1])
            self.place(role, *best[1])

    def spread(self, count, region, role):
        """More islands, each where the nearest island is farthest away."""
        candidates = self.candidates(region)
        while len(self.islands) < count:
            best = None
            for candidate in candidates:
                nearest = min(math.hypot(candidate[0] - self.centre(island["box"])[0],
                                         candidate[1] - self.centre(island["box"])[1])
                              for island in self.islands)
                if best is None or nearest > best[0]:
                    best = (nearest, candidate)
            self.place(role, *best[1])


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("facts")
    parser.add_argument("islands")
    parser.add_argument("plan", help="the same islands as a Tcl dict, for the stage")
    args = parser.parse_args()

    with open(args.facts) as handle:
        facts = json.load(handle)
    planner = Planner(facts)

    # Anchored islands
    for anchor in facts["anchors"]:
        planner.place(anchor["role"], anchor["x"], anchor["y"])

    # Distance rule, from the band first where the level has one
    points = planner.points()
    band = facts.get("band")
    if band:
        planner.cover(points, band, "band")
    planner.cover(points, None, facts["edge_role"])

    # The netlist's count. More islands go in the band, or in the middle half
    # of a strip's rows, away from the edge rows that hold the ports and
    # their buffers.
    count = facts["island_count"]
    if len(planner.islands) > count:
        raise SystemExit(f"spares: the distance rule needs {len(planner.islands)} islands, "
                         f"the netlist holds {count}")
    if band:
        planner.spread(count, band, "band")
    else:
        die = facts["die"]
        quarter = (die[3] - die[1]) / 4
        planner.spread(count, [die[0], die[1] + quarter, die[2], die[3] - quarter], facts["edge_role"])

    left = planner.uncovered(points)
    if left:
        raise SystemExit(f"spares: {len(left)} sample points farther than the radius from every island")

    dbu = planner.dbu
    flop_domains = facts["flop_domains"]
    islands = []
    for island in planner.islands:
        cells = []
        for cell in island["cells"]:
            entry = {"name": f"{island['name']}_{cell['name']}", "master": cell["master"],
                     "kind": cell["kind"], "type": cell["type"], "x": round(cell["x"] / dbu, 3), "y": round(cell["y"] / dbu, 3),
                     "orient": cell["orient"]}
            if cell["kind"] == "flop":
                entry["domain"] = flop_domains[island["name"]]
            cells.append(entry)
        box = [round(value / dbu, 3) for value in island["box"]]
        islands.append({"name": island["name"], "role": island["role"], "box": box,
                        "centre": [round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)],
                        "tie_hi": f"{island['name']}_tiehi", "tie_lo": f"{island['name']}_tielo",
                        "cells": cells})

    result = {"level": facts["level"], "radius_um": facts["radius_um"], "min_islands": facts["min_islands"],
              "share": facts["share"], "scan_enable_port": facts["scan_enable_port"],
              "islands": islands}
    with open(args.islands, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    def tcl(value):
        if isinstance(value, dict):
            return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return str(value) if " " not in str(value) else "{" + str(value) + "}"

    with open(args.plan, "w") as handle:
        handle.write(f"set spare_plan {tcl(result)}\n")
    print(f"spares: {len(islands)} islands of {len(facts['cells'])} cells placed")


if __name__ == "__main__":
    main()
