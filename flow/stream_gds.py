# Stream the final DEF to GDS
# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd lefs="LEF..." -rd gds_in="GDS..."
#   -rd tech=LYT -rd top=NAME -rd allow_empty=REGEX -rd out=GDS

import os
import re
import sys

import pya


def main():
    out_dir = os.path.dirname(os.path.abspath(out))
    def_dir = os.path.dirname(os.path.realpath(def_file))

    # Point the technology at this design's LEF
    # KLayout resolves the .lyt's LEF paths from the DEF's folder, and a LEF it
    # can't find costs the vias with only a warning.
    with open(tech) as source:
        text = source.read()
    relative = [os.path.relpath(os.path.realpath(lef), def_dir) for lef in lefs.split()]
    text = re.sub(r"<lef-files>.*?</lef-files>",
                  "".join("<lef-files>%s</lef-files>" % lef for lef in relative), text, count=1)
    run_tech = os.path.join(out_dir, "stream.lyt")
    with open(run_tech, "w") as target:
        target.write(text)
    for lef in relative:
        if not os.path.exists(os.path.join(def_dir, lef)):
            print("stream: missing LEF %s" % lef)
            return 1

    technology = pya.Technology()
    technology.load(run_tech)
    options = technology.load_layout_options

    # Read the DEF and drop the LEF abstracts of the cells
    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # Merge the cell layouts
    for gds in gds_in.split():
        print("stream: reading %s" % gds)
        layout.read(gds)

    # Copy the top cell and everything below it
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    empty_ok = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if empty_ok and empty_ok.match(cell.name):
                print("stream: %s has no layout and stays a black box" % cell.name)
            else:
                print("stream: ERROR %s has no layout" % cell.name)
                errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print("stream: ERROR orphan cell %s" % cell.name)
            errors += 1
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    print("stream: %d cells, %d via cells" % (result.cells(), vias))
    if vias == 0:
        print("stream: ERROR no via cells, the LEF was not read")
        errors += 1
    if errors:
        return 1

    # Write without dates, so that two builds give the same file
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(out, save)
    print("stream: wrote %s" % out)
    return 0


sys.exit(main())
