# GDS of a routed DEF, with the kit's cell layouts merged in: klayout -zz -r flow/gds_merge.py -rd ...
import os
import re
import sys

import pya

platform = platform_dir  # noqa: F821 (every free name here is given with -rd)
kit_lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
kit_lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
kit_lefs += [os.path.join(platform, "lef", "fakeram_256x64.lef")]
block_lefs = extra_lefs.split()  # noqa: F821
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# Layer map and reader settings from the kit's technology, LEF files by absolute path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = kit_lefs + block_lefs
options.lefdef_config.macro_resolution_mode = 1
# Only the LEF files named here: the reader would also take every LEF beside the DEF, such as the
# planted cases of the M7 check or an earlier abstract.
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# Cell placeholders from the LEF are emptied and filled from the GDS files. A partition's GDS is
# read first and brings the kit's cells along, so those are emptied again before the kit's own
# files fill them, or their shapes would be drawn twice.
def macro_names(lefs):
    names = set()
    for lef in lefs:
        with open(lef) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


kit_macros = macro_names(kit_lefs)
macros = kit_macros | macro_names(block_lefs)


def empty(names):
    for cell in layout.each_cell():
        if cell.name in names:
            cell.clear()


empty(macros)
for gds in extra_gds.split():  # noqa: F821
    layout.read(gds)
empty(kit_macros)
for gds in gds_files:
    layout.read(gds)

# The banks have no layout in the kit and stay empty, like any other cell left without one.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
missing = sorted({cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in macros})
unexpected = [name for name in missing if not re.match(allow_empty, name)]  # noqa: F821
print(f"gds merge: {result.cells()} cells, empty: {', '.join(missing) or 'none'}")
if unexpected:
    print(f"gds merge: cells without a layout: {', '.join(unexpected)}")
    sys.exit(1)
result.write(output)  # noqa: F821
print(f"gds merge: wrote {output}")  # noqa: F821
