#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : final DEF streamed with the kit's cell layouts
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

SETTINGS = ["layer_tech", "cell_gds", "gds_allow_empty", "design_top", "tech_lef",
            "platform_dir", "vt_flavours", "macro_masters"]


def read_settings(path):
    """Sources the flow's settings in tclsh and returns the named variables."""
    script = "source {%s}\n" % path
    for name in SETTINGS:
        script += "puts \"%s\\t[set %s]\"\n" % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def lef_files(settings):
    lef_dir = os.path.join(settings["platform_dir"], "lef")
    files = [settings["tech_lef"]]
    files += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)
              for flavour in settings["vt_flavours"].split()]
    files += [os.path.join(lef_dir, macro + ".lef") for macro in settings["macro_masters"].split()]
    return files


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF with the cells' GDS into one GDS")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    top_name = settings["design_top"]

    # The layer map is the platform's. Its LEF paths count from the DEF's
    # folder, so they are replaced by full ones, or the vias would be lost.
    technology = db.Technology()
    technology.load(settings["layer_tech"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files(settings)
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print("ERROR: the DEF has no cell %s" % top_name)
        return 1

    # Cells read from LEF hold only pins and obstructions; the GDS replaces them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in settings["cell_gds"].split():
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    allowed = re.compile(settings["gds_allow_empty"])
    faults = 0
    empty = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed.match(cell.name):
                empty.append(cell.name)
            else:
                print("ERROR: cell %s has no layout" % cell.name)
                faults += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print("ERROR: cell %s is placed nowhere" % cell.name)
            faults += 1
    if empty:
        print("Cells without layout, as allowed: %s" % ", ".join(sorted(empty)))
    if faults:
        return 1

    merged.write(args.out)
    instances = sum(1 for _ in merged_top.each_inst())
    print("Wrote %s: %d cells, %d instances in %s" % (args.out, merged.cells(), instances, top_name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
