import argparse
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a hardened block's abstract")
parser.add_argument("--gds", action="append", default=[], help="another layout, such as a hardened block's GDS")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The technology file names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere then
# loses its vias with only a warning. Every LEF is therefore given with its full path.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
config.lef_files += [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_layout_files += [os.path.abspath(path) for path in arguments.gds]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# every placed cell must have brought its layout
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)))

layout.write(arguments.gds_file)
print(f"wrote {arguments.gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} cell masters")
