import os
import re
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
build = os.environ.get("TOP_DIR", "build/top")
lane_lef = os.environ.get("LANE_LEF", os.path.join(build, "lane_views", "csu_lane.lef"))
lane_gds = os.environ.get("LANE_GDS", "build/lane/final.gds")
design = "csu_top"

# LEF paths are made absolute, since klayout takes relative ones from the DEF's folder
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")]
lefs.append(lane_lef)

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

# the router ends some wires with a stub shorter than the wire's half width and no extension, as in
# "( 70680 * ) ( 70677 * 0 )"; klayout joins such a stub to the segment before it ("Joining path ...
# short-edged"), which then loses that segment's own extension, and sign-off found those ends
# missing from run j's stream (3 on M2); the stub lies inside the extension, so it is left out
def drop_stubs(text):
    count = [0]
    def stub(match):
        if abs(int(match.group(1)) - int(match.group(3))) < 9:
            count[0] += 1
            return match.group(0)[:match.start(2) - match.start(0)]
        return match.group(0)
    text = re.sub(r"\( (\d+) \* \)(\s+)\( (\d+) \* 0 \)", stub, text)
    text = re.sub(r"\( \* (\d+) \)(\s+)\( \* (\d+) 0 \)", stub, text)
    return text, count[0]

with open(os.path.join(build, "final.def")) as handle:
    text, stubs = drop_stubs(handle.read())
stream_def = os.path.join(build, "final.stream.def")
with open(stream_def, "w") as handle:
    handle.write(text)
print("wire stubs inside an extension left out: %d" % stubs)

layout = pya.Layout()
layout.read(stream_def, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# the lane's stream holds its own copies of the kit cells and vias
# its shapes and instances go into the lane cell here, each instance onto the kit cell of the same
# name, while its vias are copied under new names, since the top's DEF may define others alike
allowed_empty = ("fakeram", "fakeregfile")
if os.path.exists(lane_gds):
    lane = pya.Layout()
    lane.read(lane_gds)
    if not lane.has_cell("csu_lane"):
        print("error: %s has no csu_lane cell" % lane_gds)
        sys.exit(1)
    source = lane.cell("csu_lane")
    target = layout.cell("csu_lane")
    for index in lane.layer_indexes():
        target.shapes(layout.layer(lane.get_info(index))).insert(source.shapes(index))
    mapping = {}
    for instance in source.each_inst():
        name = lane.cell(instance.cell_index).name
        if name not in mapping:
            if layout.has_cell(name) and not name.startswith("VIA"):
                mapping[name] = layout.cell(name).cell_index()
            else:
                copy = layout.create_cell("csu_lane_" + name)
                copy.copy_tree(lane.cell(instance.cell_index))
                mapping[name] = copy.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = mapping[name]
        target.insert(array)
    print("lane: %d instances of %d cells" % (source.child_instances(), len(mapping)))
else:
    print("note: %s does not exist, so the lanes stay empty" % lane_gds)
    allowed_empty += ("csu_lane",)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# the fake memories have no layout
empty = []
for cell in merged.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith(allowed_empty):
        empty.append(cell.name)
if empty:
    print("error: cells without layout: %s" % " ".join(sorted(empty)[:20]))
    sys.exit(1)

merged.write(os.path.join(build, "final.gds"))
print("wrote %s with %d cells" % (os.path.join(build, "final.gds"), merged.cells()))
