#!/usr/bin/env python3
"""Fail when an M7 shape of the top's GDS or of its abstract blocks a reserved M7 track.

Every third track of the M7 grid (k = 0, 3, 6 ..., offset 0.016 um, pitch
0.064 um from the die's west edge) is kept for the SoC's buses, over the
whole height of the die. The M7 width and spacing come from the kit's
technology LEF.

GDS: a shape fails when it covers any part of a track's wire width; shapes
that only touch its edge pass.

LEF abstract: an M7 OBS or PIN rectangle fails when a min-width wire centred
on a track would overlap it or come closer than the spacing the kit asks
between the two (by the rectangle's width, or its DESIGNRULEWIDTH). With
--layout, every M7 shape of the block's GDS must also lie inside the
abstract's M7 rectangles, and its spacing around it inside theirs, so that a
wire kept clear of the abstract is clear of the block.
"""
import argparse
import os
import re
import sys

import klayout.db as db

M7_LAYER = 70
M7_NAME = "M7"
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
RESERVED_EVERY = 3
TECH_LEF = "lef/asap7_tech_1x_201209.lef"

# Integer grid of the check, the kit's GDS unit
GRID = 4000


def fail(message):
    sys.exit(f"check_m7_tracks: {message}")


def to_grid(value_um):
    value = round(value_um * GRID)
    if abs(value - value_um * GRID) > 1e-6:
        fail(f"{value_um} um is off the {1 / GRID} um grid")
    return value


def um(value):
    return f"{value / GRID:.3f}"


def strip_comments(text):
    return re.sub(r'("[^"]*")|#[^\n]*', lambda match: match.group(1) or "", text)


class Rules:
    """Width and spacings of M7 from the technology LEF, on the check's grid."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                text = strip_comments(handle.read())
        except OSError as error:
            fail(f"cannot read the technology LEF: {error}")
        match = re.search(rf"^\s*LAYER\s+{M7_NAME}\s*$(.*?)^\s*END\s+{M7_NAME}\s*$", text, re.M | re.S)
        if not match:
            fail(f"no layer {M7_NAME} in {path}")
        self.width = self.spacing = None
        # Rows of the spacing table as (width from, spacing at the longest parallel run)
        self.table = []
        for statement in re.sub(r'"[^"]*"', "", match.group(1)).split(";"):
            words = statement.split()
            if len(words) == 2 and words[0] == "WIDTH":
                self.width = to_grid(float(words[1]))
            elif len(words) == 2 and words[0] == "SPACING" and self.spacing is None:
                self.spacing = to_grid(float(words[1]))
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                runs = words.index("WIDTH") - 2
                rows = words[runs + 2:]
                if runs < 1 or len(rows) % (runs + 2):
                    fail(f"cannot read the {M7_NAME} spacing table in {path}")
                for start in range(0, len(rows), runs + 2):
                    row = rows[start:start + runs + 2]
                    self.table.append((to_grid(float(row[1])), to_grid(float(row[-1]))))
        if self.width is None or self.spacing is None:
            fail(f"no {M7_NAME} WIDTH or SPACING in {path}")
        self.path = path

    def spacing_to_wire(self, width):
        """Spacing between a min-width wire and a shape of this width."""
        return max([self.spacing] + [spacing for start, spacing in self.table if max(width, self.width) >= start])

    def describe(self):
        wide = [f", {um(spacing)} um from {um(start)} um wide" for start, spacing in self.table if spacing > self.spacing]
        return f"M7 rules: width {um(self.width)} um, spacing {um(self.spacing)} um{''.join(wide)} ({os.path.basename(self.path)})"


class Abstract:
    """Outline and M7 OBS and PIN rectangles of the one macro of an abstract LEF, on the check's grid."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                lines = strip_comments(handle.read()).splitlines()
        except OSError as error:
            fail(f"cannot read the abstract: {error}")
        self.name = None
        self.size = None
        self.rects = {"OBS": [], "PIN": []}
        pin = None
        section = None
        layer = None
        rule_width = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword == "MACRO":
                if self.name is not None:
                    fail(f"{where}: a second macro, {words[1]}")
                self.name = words[1]
            elif keyword == "SIZE" and section is None:
                if len(words) != 5 or words[2] != "BY":
                    fail(f"{where}: cannot read SIZE")
                self.size = (to_grid(float(words[1])), to_grid(float(words[3])))
            elif keyword == "ORIGIN" and section is None:
                if [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    fail(f"{where}: only ORIGIN 0 0 is checked")
            elif keyword == "PIN" and section is None:
                pin = words[1]
            elif keyword == "PORT" and pin is not None:
                section, layer = "PIN", None
            elif keyword == "OBS" and section is None:
                section, layer = "OBS", None
            elif keyword == "END" and section is not None:
                section = None
            elif keyword == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif section is None:
                continue
            elif keyword == "LAYER":
                layer, rule_width = words[1], None
                if layer == M7_NAME and len(words) == 5 and words[2] == "DESIGNRULEWIDTH" and words[4] == ";":
                    rule_width = to_grid(float(words[3]))
                elif layer == M7_NAME and words[2:] != [";"]:
                    fail(f"{where}: cannot check {line.strip()}")
            elif layer != M7_NAME and keyword != "VIA":
                continue
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or words[-1] != ";":
                    fail(f"{where}: cannot read {line.strip()}")
                x0, y0, x1, y1 = (to_grid(float(value)) for value in values)
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                self.rects[section].append((box, rule_width))
            else:
                fail(f"{where}: cannot check {line.strip()}")
        if self.name is None or self.size is None:
            fail(f"{path} holds no macro with a SIZE")


def reserved_centres(width, track_width):
    """Centres of the reserved tracks whose wire reaches the outline, from its west edge."""
    offset, step = to_grid(TRACK_OFFSET), to_grid(TRACK_PITCH) * RESERVED_EVERY
    return offset, step, (width + track_width // 2 - offset) // step + 1


def check_abstract(args, rules):
    abstract = Abstract(args.input)
    width, height = abstract.size
    offset, step, count = reserved_centres(width, rules.width)
    half = rules.width // 2

    # Rectangles too close to a reserved track
    close = []
    for section, rects in abstract.rects.items():
        for (x0, y0, x1, y1), rule_width in rects:
            spacing = rules.spacing_to_wire(rule_width if rule_width is not None else min(x1 - x0, y1 - y0))
            reach = half + spacing
            first = max(0, (x0 - reach - offset) // step + 1)
            last = min(count - 1, -((offset - x1 - reach) // step) - 1)
            if first <= last:
                close.append((section, (x0, y0, x1, y1), spacing, first, last))
    lines = [f"M7 rectangles: {len(abstract.rects['OBS'])} OBS, {len(abstract.rects['PIN'])} PIN in macro "
             f"{abstract.name}, {um(width)} x {um(height)} um",
             rules.describe(),
             f"reserved tracks: {count} from x = {um(offset)} um, every {um(step)} um",
             f"too close: {len(close)}"]
    for section, (x0, y0, x1, y1), spacing, first, last in close[:20]:
        lines.append(f"  {section} x {um(x0)}..{um(x1)} um, y {um(y0)}..{um(y1)} um, {um(spacing)} um spacing: "
                     f"tracks k = {first * RESERVED_EVERY} to {last * RESERVED_EVERY} ({last - first + 1})")
    failed = bool(close)

    # The block's own M7 under the abstract
    if args.layout:
        layout, metal, die, datatypes = read_m7(args.layout)
        scale = round(1 / (layout.dbu * GRID))
        if scale < 1 or abs(layout.dbu * GRID * scale - 1) > 1e-9:
            fail(f"the GDS unit {layout.dbu} um is not a fraction of {1 / GRID} um")
        if (die.width(), die.height()) != (width * scale, height * scale):
            fail(f"the GDS outline {die.width() * layout.dbu} x {die.height() * layout.dbu} um differs from the abstract's SIZE")
        metal.move(-die.left, -die.bottom)
        covered = db.Region()
        allowed = db.Region()
        for (x0, y0, x1, y1), rule_width in abstract.rects["OBS"] + abstract.rects["PIN"]:
            box = db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale)
            covered.insert(box)
            spacing = rules.spacing_to_wire(rule_width if rule_width is not None else min(x1 - x0, y1 - y0))
            allowed.insert(box.enlarged(spacing * scale, spacing * scale))
        covered.merge()
        allowed.merge()
        outside = metal - covered

        # Each shape's spacing around it, wide parts with the wide spacing
        needed = db.Region()
        for start, _ in [(0, None)] + rules.table:
            part = metal
            if start > rules.width:
                inset = (start * scale - 1) // 2
                part = metal.sized(-inset).sized(inset)
            needed += part.sized(rules.spacing_to_wire(start) * scale)
        uncovered = needed - allowed
        lines.append(f"M7 shapes of the layout: {metal.count()} merged polygons on {datatypes} datatypes, "
                     f"outside OBS and PIN: {outside.count()}, spacing not covered: {uncovered.count()}")
        for kind, region in (("outside", outside), ("spacing not covered", uncovered)):
            for polygon in list(region.each())[:10]:
                box = polygon.bbox()
                lines.append(f"  {kind} at x {um(box.left / scale)}..{um(box.right / scale)} um, "
                             f"y {um(box.bottom / scale)}..{um(box.top / scale)} um")
        failed = failed or not outside.is_empty() or not uncovered.is_empty()
    return lines, failed


def read_m7(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox()
    if die.empty():
        fail("the GDS has no shapes")

    # Every datatype of M7: drawing, pins, labels' shapes
    metal = db.Region()
    datatypes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == M7_LAYER:
            metal += db.Region(top.begin_shapes_rec(index))
            datatypes += 1
    metal.merge()
    return layout, metal, die, datatypes


def check_gds(args, rules):
    layout, metal, die, datatypes = read_m7(args.input)
    dbu = layout.dbu

    # Reserved track bodies, counted from the west edge of the die
    reserved = db.Region()
    half = rules.width / GRID / 2
    track = 0
    while True:
        centre = die.left * dbu + TRACK_OFFSET + track * TRACK_PITCH
        if centre - half > die.right * dbu:
            break
        reserved.insert(db.Box(round((centre - half) / dbu), die.bottom, round((centre + half) / dbu), die.top))
        track += RESERVED_EVERY

    overlaps = metal & reserved
    lines = [f"M7 shapes: {metal.count()} merged polygons on {datatypes} datatypes",
             f"reserved tracks: {reserved.count()} from x = {die.left * dbu + TRACK_OFFSET:.3f} um, every {RESERVED_EVERY * TRACK_PITCH:.3f} um",
             f"overlaps: {overlaps.count()}"]
    for polygon in list(overlaps.each())[:20]:
        box = polygon.bbox()
        lines.append(f"  overlap at x {box.left * dbu:.3f}..{box.right * dbu:.3f} um, y {box.bottom * dbu:.3f}..{box.top * dbu:.3f} um")
    return lines, not overlaps.is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--tech", help="technology LEF (default: the kit's under $PLATFORM_DIR)")
    parser.add_argument("--layout", help="GDS of the block, whose M7 the abstract must cover")
    parser.add_argument("input", help="the top's GDS or its abstract LEF")
    parser.add_argument("report", nargs="?")
    args = parser.parse_args()
    tech = args.tech
    if tech is None:
        if "PLATFORM_DIR" not in os.environ:
            fail("give --tech or set PLATFORM_DIR")
        tech = os.path.join(os.environ["PLATFORM_DIR"], TECH_LEF)
    try:
        rules = Rules(tech)
        if args.input.endswith(".lef"):
            lines, failed = check_abstract(args, rules)
        elif args.layout:
            fail("--layout goes with an abstract")
        else:
            lines, failed = check_gds(args, rules)
    except ValueError as error:
        fail(f"cannot read a number: {error}")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"reserved M7 tracks {verdict}")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
