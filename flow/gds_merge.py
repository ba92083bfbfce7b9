# -----------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts into one GDS
# -----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db


def lefdef_layer_map(tech_file):
    """Layer map of the kit's technology file, from its LEF/DEF section."""
    text = open(tech_file).read()
    section = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if section is None:
        sys.exit(f"no LEF/DEF layer map in {tech_file}")
    return db.LayerMap.from_string(section.group(1).replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))


def main():
    def_file, out_file, tech_file = sys.argv[1:4]
    lefs = os.environ["GDS_LEFS"].split()
    cell_gds = os.environ["GDS_CELLS"].split()
    black_boxes = set(os.environ["GDS_BLACK_BOXES"].split())

    # Routed DEF over the LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.layer_map = lefdef_layer_map(tech_file)
    config.create_other_layers = False
    config.dbu = 0.00025
    config.produce_cell_outlines = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_net_names = True
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell layouts take the place of the LEF views. Both memory types stay
    # black boxes, with outline and pins only.
    used = {layout.cell(index).name for index in top.called_cells()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for gds in cell_gds:
        library = db.Layout()
        library.read(gds)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(gds, merge)

    # Vias of the DEF come with their own geometry.
    missing = sorted(name for name in used
                     if name not in drawn and name not in black_boxes and not name.startswith("VIA_"))
    if missing:
        sys.exit(f"cells without a layout: {' '.join(missing[:20])} ({len(missing)} in all)")
    boxes = sorted(name for name in used if name in black_boxes)

    # Library cells that the design does not use would stand as extra top cells.
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.delete_cell_rec(cell.cell_index())

    layout.write(out_file)
    print(f"{out_file}: top {top.name}, {len(used)} cell types, black boxes {' '.join(boxes)}")


if __name__ == "__main__":
    main()
