# ======================================================================
# merge_gds.py: GDS of a routed DEF with its cells merged
# ======================================================================

# Run by KLayout: klayout -zz -r scripts/merge_gds.py -rd def=FILE -rd out=FILE
#   -rd lyt=FILE -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" [-rd abstract=NAMES]
# Cells take their layout from the GDS files. A cell named in abstract,
# which has no GDS yet, stays an empty cell, and the run says so.

import os
import sys

import pya


def words(name):
    value = globals().get(name, "")
    return [word for word in value.split() if word]


def names_in_lef(paths):
    names = set()
    for path in paths:
        for line in open(path):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "MACRO":
                names.add(fields[1])
    return names


def names_in_gds(paths):
    names = set()
    for path in paths:
        layout = pya.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


def main():
    lef_files = [os.path.abspath(path) for path in words("lefs")]
    gds_files = [os.path.abspath(path) for path in words("gds")]
    technology = pya.Technology()
    technology.load(os.path.abspath(lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_layout_files = gds_files
    config.macro_resolution_mode = 0
    config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(os.path.abspath(globals()["def"]), options)

    # Every placed library cell must have a layout, or be a named stand-in
    allowed = set(words("abstract"))
    drawn = names_in_gds(gds_files)
    macros = names_in_lef(lef_files)
    missing = sorted(
        cell.name for cell in layout.each_cell()
        if cell.name in macros and cell.name not in drawn and cell.name not in allowed
    )
    # KLayout takes sys.exit for success, so a failure leaves by os._exit.
    if missing:
        sys.stderr.write("merge_gds.py: no layout for %d cells, such as %s\n" % (len(missing), " ".join(missing[:5])))
        sys.stderr.flush()
        os._exit(1)

    layout.write(os.path.abspath(out))
    for name in sorted(allowed):
        if layout.cell(name) is not None:
            print("merge_gds.py: %s has no layout yet and stays an empty cell" % name)
    print("merge_gds.py: wrote %s, top cell %s" % (out, layout.top_cell().name))


main()
