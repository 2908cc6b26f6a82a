#!/usr/bin/env python3
"""Fail when any M7 shape of a GDS overlaps a reserved M7 track.

Every third track of the M7 grid (k = 0, 3, 6 ..., offset 0.016 um, pitch
0.064 um from the die's west edge) is kept for the SoC's buses, over the
whole height of the die. A shape overlaps a track when it covers any part of
the track's 0.032 um wire width; shapes that only touch its edge pass.

usage: check_m7_tracks.py TOP.gds [REPORT]
"""
import sys

import klayout.db as db

M7_LAYER = 70
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
TRACK_WIDTH = 0.032
RESERVED_EVERY = 3


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    if die.empty():
        sys.exit("check_m7_tracks: the GDS has no shapes")

    # Every datatype of M7: drawing, pins, labels' shapes
    metal = db.Region()
    datatypes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == M7_LAYER:
            metal += db.Region(top.begin_shapes_rec(index))
            datatypes += 1
    metal.merge()

    # Reserved track bodies, counted from the west edge of the die
    reserved = db.Region()
    half = TRACK_WIDTH / 2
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
    verdict = "PASS" if overlaps.is_empty() else "FAIL"
    lines.append(f"reserved M7 tracks {verdict}")
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
