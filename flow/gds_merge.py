import re
import sys

import pya

# KLayout passes in_def, platform and out_gds with -rd.
lef_dir = f"{platform}/lef"
gds_dir = f"{platform}/gds"

# READER SETTINGS
# The technology file gives the layer map. Its LEF path is relative, so every LEF is named here
# with its full path, or the vias of the DEF would be lost.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"] + \
    [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"{lef_dir}/{macro}.lef" for macro in ("fakeram7_256x256", "fakeram7_256x32", "fakeram7_128x64")]

# Each cell keeps its own layout from the kit's GDS and stays an instance. The SRAMs have no
# layout, so they stay empty cells.
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = [f"{gds_dir}/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# CHECKS
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
missing = [name for name in empty if not re.match(r"fakeram7_", name)]
# klayout ends with status 0 on sys.exit with a message, so the message is printed first.
if missing:
    print(f"gds: cells without a layout: {' '.join(missing)}", flush=True)
    sys.exit(1)
print(f"gds: top {top.name}, {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells")
print(f"gds: without a layout, as black boxes: {' '.join(empty)}")

layout.write(out_gds)
print(f"gds: wrote {out_gds}")
