#!/usr/bin/env python3
# ==========================================================================
# gds.py : stream the routed tile to GDS with KLayout
# ==========================================================================

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as kdb

flow_home = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(flow_home, "util"))
import def2stream  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="file with one LEF path a line")
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

work_dir = os.path.dirname(os.path.abspath(args.def_file))
klayout_dir = os.path.join(args.platform, "KLayout")

# --------------------------------------------------------------------------
# Run-time technology
# --------------------------------------------------------------------------

# KLayout looks up the .lyt's LEF paths from the DEF's folder. A path that
# does not resolve loses every via of the DEF with only a warning, so the
# paths are written out in full.
with open(args.lefs) as lef_list:
    lefs = [os.path.abspath(line.strip()) for line in lef_list if line.strip()]
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"gds.py: missing LEF {lef}")

templates = sorted(glob.glob(os.path.join(klayout_dir, "*.lyt")))
if len(templates) != 1:
    sys.exit(f"gds.py: expected one .lyt in {klayout_dir}, found {len(templates)}")
with open(templates[0]) as template:
    technology = template.read()
technology = re.sub(r"\s*<lef-files>.*?</lef-files>", "", technology)
lef_entries = "".join(f"   <lef-files>{lef}</lef-files>\n" for lef in lefs)
technology, replaced = re.subn(r"( *)</lefdef>", lambda match: lef_entries + match.group(0), technology, count=1)
if replaced != 1:
    sys.exit(f"gds.py: no <lefdef> section in {templates[0]}")

tech_file = os.path.join(work_dir, f"{args.design}.lyt")
with open(tech_file, "w") as runtime:
    runtime.write(technology)

# The ASAP7 platform ships no .map file. Its .lyt carries the layer map.
maps = sorted(glob.glob(os.path.join(klayout_dir, "*.map")))
layer_map = maps[0] if maps else ""

# --------------------------------------------------------------------------
# Cell layouts and macros
# --------------------------------------------------------------------------

cell_gds = sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds")))
if not cell_gds:
    sys.exit(f"gds.py: no GDS in {args.platform}/gds")

block_masters = []
for lef in lefs:
    master = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                block_masters.append(master)
            elif master and words[:2] == ["END", master]:
                master = None

# Macros without a layout are left as empty cells, which the decks read as
# black boxes. Every other empty cell stops the stream.
allow_empty = "^(" + "|".join(re.escape(name) for name in block_masters) + ")$" if block_masters else ""

# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------

print(f"gds.py: technology {tech_file}")
print(f"gds.py: layer map {layer_map or 'from the technology file'}")
errors = def2stream.merge_gds(
    pya_mod=kdb,
    tech_file=tech_file,
    layer_map=layer_map,
    in_def=args.def_file,
    design_name=args.design,
    in_files=" ".join(cell_gds),
    seal_file="",
    out_file=args.out,
    allow_empty=allow_empty,
)
if errors:
    if os.path.exists(args.out):
        os.remove(args.out)
    sys.exit(f"gds.py: FAIL, {errors} errors while streaming")

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

failures = []

layout = kdb.Layout()
layout.read(args.out)
top_names = [cell.name for cell in layout.top_cells()]
if top_names != [args.design]:
    failures.append(f"top cells are {top_names}, not [{args.design}]")

# Instances by master and the vias that the wiring uses, from the DEF. A
# via name follows a point and is not one of the words of a wiring statement.
wiring_words = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "+", ";", "("}

def_counts = collections.Counter()
def_total = None
used_vias = set()
section = None
with open(args.def_file) as def_source:
    for line in def_source:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and words[-1] == ";":
            section = words[0]
            if section == "COMPONENTS":
                def_total = int(words[1])
            continue
        if words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            def_counts[words[2]] += 1
        elif section in ("NETS", "SPECIALNETS"):
            for name in re.findall(r"\)\s+([^\s()]+)", line):
                if name not in wiring_words and not name.isdigit():
                    used_vias.add(name)
if def_total is None or sum(def_counts.values()) != def_total:
    failures.append(f"COMPONENTS of the DEF: {def_total} declared, {sum(def_counts.values())} read")

# Vias are cells of their own in the GDS, so only masters are compared
gds_counts = collections.Counter()
top = layout.cell(args.design)
if top is not None:
    for instance in top.each_inst():
        if instance.cell.name in def_counts:
            gds_counts[instance.cell.name] += instance.size()
for master in sorted(set(def_counts) | set(gds_counts)):
    if def_counts[master] != gds_counts[master]:
        failures.append(f"{master}: {def_counts[master]} in the DEF, {gds_counts[master]} in the GDS")

for name in block_masters:
    if layout.has_cell(name) and layout.cell(name).is_empty():
        print(f"gds.py: macro {name} has no layout and stays a black box")
for name in gds_counts:
    if layout.cell(name).is_empty() and name not in block_masters:
        failures.append(f"cell {name} is empty")

# A technology LEF that the reader did not find loses its vias with only a
# warning, so every via of the wiring must have come through.
if not used_vias:
    failures.append("the DEF's wiring uses no via")
for name in sorted(used_vias):
    cell = layout.cell(f"VIA_{name}") if layout.has_cell(f"VIA_{name}") else None
    if cell is None or cell.is_empty():
        failures.append(f"via {name} of the DEF is missing from the GDS")

print(f"gds.py: {sum(gds_counts.values())} instances of {len(gds_counts)} masters, "
      f"{def_total} components in the DEF, {len(used_vias)} kinds of via")
if failures:
    for failure in failures:
        print(f"gds.py: {failure}")
    os.remove(args.out)
    sys.exit(f"gds.py: FAIL, {len(failures)} checks")
print(f"gds.py: top cell {args.design}, instance counts equal the DEF's, every via streamed")
