#!/usr/bin/env python3
# ======================================================================
# gds_block.py
# The block's own GDS for the hand-off, and a checksum of the merged one
# ======================================================================
"""gds_block.py MERGED.gds BLOCK.gds CHECKSUM.txt

Reads the merged GDS of the routed block and writes BLOCK.gds with the
kit's standard cells left as empty cells of their own names: the block's
wiring, vias, pins and placements stay, and the top fills the cells from
its own copy of the kit when it streams out, as the flow's merge does.
The kit's cell layouts are thus not copied into the hand-off. Both files
are written without time stamps, so that a rebuild of the same layout
gives the same bytes; CHECKSUM.txt gets the MD5 of each, the merged one
as rewritten without time stamps.
"""

import hashlib
import re
import sys

import klayout.db as db

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)
    with open(path, "rb") as stream:
        return hashlib.md5(stream.read()).hexdigest()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_block.py MERGED.gds BLOCK.gds CHECKSUM.txt")
    merged, block, checksum = sys.argv[1:]
    layout = db.Layout()
    layout.read(merged)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit("FAIL gds: %d top cells in %s" % (len(tops), merged))
    merged_md5 = write(layout, block)
    emptied = 0
    for cell in layout.each_cell():
        if KIT_CELL.search(cell.name):
            cell.clear()
            emptied += 1
    if emptied == 0:
        sys.exit("FAIL gds: no kit cell found in %s" % merged)
    block_md5 = write(layout, block)
    with open(checksum, "w") as out:
        out.write("%s  merged GDS of %s, kit cells included, written without time stamps\n" % (merged_md5, tops[0]))
        out.write("%s  %s, %d kit cells left empty\n" % (block_md5, block.split("/")[-1], emptied))
    print("PASS gds: top %s, %d kit cells left empty, block GDS md5 %s, merged md5 %s"
          % (tops[0], emptied, block_md5, merged_md5))


if __name__ == "__main__":
    main()
