#!/usr/bin/env python3
# ======================================================================
# check_identity.py: rebuilt base against release hash list
# ======================================================================

import argparse
import hashlib
import os
import re
import resource
import sys
import time

# Files of each level, relative to the build folder. The tile list follows
# TILE_VIEW_FILES and HANDOFF_TILE, and the pin order written again from
# the netlist is hashed only where the build holds it.
TILE_VIEWS = ["bpf_tile/views/bpf_tile_%s.%s" % (corner, kind) for corner in ("ss", "tt", "ff") for kind in ("lib", "spef")]
LEVELS = {
    "bpf_tile": [
        "bpf_tile/6_final.def",
        "bpf_tile/6_final.v",
        "bpf_tile/6_final.spef",
        "bpf_tile/scan_chains.txt",
        "bpf_tile/pins/bpf_tile.pins",
        "bpf_tile/views/bpf_tile.lef",
        "bpf_tile/views/bpf_tile.v",
        "bpf_tile/views/bpf_tile.sdc",
        "bpf_tile/views/bpf_tile.pins",
        *TILE_VIEWS,
        "bpf_tile/6_final.gds",
    ],
    "bpf_array": [
        "bpf_array/6_final.def",
        "bpf_array/6_final.v",
        "bpf_array/6_final.spef",
        "bpf_array/scan_chains.txt",
        "bpf_array/6_final.gds",
    ],
}
OPTIONAL = {"bpf_tile/pins/bpf_tile.pins"}

ENTRY = re.compile(r"^(text|layout|cell)\s+([0-9a-f]{64})\s+(\S+)(?:\s+(\S+))?$")
SECTION = re.compile(r"^\[(\S+)\]$")


class ListError(Exception):
    pass


# ----------------------------------------------------------------------
# Text files
# ----------------------------------------------------------------------

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------
# Layout digest
# ----------------------------------------------------------------------

def shape_text(shape):
    # Boxes may be stored short or long and polygons simple or not, so the
    # digest reads each shape through its geometric kind.
    if shape.is_box():
        text = "box %s" % shape.box
    elif shape.is_path():
        text = "path %s" % shape.path
    elif shape.is_polygon():
        text = "polygon %s" % shape.polygon
    elif shape.is_text():
        text = "text %s size %d" % (shape.text, shape.text.size)
    else:
        text = "other %s" % shape
    if shape.has_prop_id():
        text += " props %s" % sorted(shape.properties().items())
    return text


def instance_text(layout, instance):
    transform = instance.cplx_trans if instance.is_complex() else instance.trans
    text = "%s %s" % (layout.cell(instance.cell_index).name, transform)
    if instance.is_regular_array():
        text += " array %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    if instance.has_prop_id():
        text += " props %s" % sorted(instance.properties().items())
    return text


def layout_digests(path):
    """Own digest of every cell, and the digest of each top cell's hierarchy."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())

    own = {}
    whole = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        digest = hashlib.sha256()
        digest.update(("dbu %.9g\n" % layout.dbu).encode())
        for layer, datatype, index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines = sorted(shape_text(shape) for shape in shapes.each())
            digest.update(("layer %d/%d %d\n" % (layer, datatype, len(lines))).encode())
            digest.update("\n".join(lines).encode())
        lines = sorted(instance_text(layout, instance) for instance in cell.each_inst())
        digest.update(("instances %d\n" % len(lines)).encode())
        digest.update("\n".join(lines).encode())
        own[cell.name] = digest.hexdigest()

        # Children come first in bottom-up order
        digest = hashlib.sha256(own[cell.name].encode())
        for child in sorted(layout.cell(index).name for index in cell.each_child_cell()):
            digest.update(("\n%s %s" % (child, whole[child])).encode())
        whole[cell.name] = digest.hexdigest()

    tops = {cell.name: whole[cell.name] for cell in layout.top_cells()}
    return tops, own


# ----------------------------------------------------------------------
# Hash list
# ----------------------------------------------------------------------

def level_entries(build, level):
    entries = []
    for relative in LEVELS[level]:
        path = os.path.join(build, relative)
        if not os.path.isfile(path):
            if relative in OPTIONAL:
                continue
            sys.exit("check_identity: %s is missing" % path)
        if relative.endswith(".gds"):
            tops, cells = layout_digests(path)
            entries += [("layout", digest, relative, name) for name, digest in sorted(tops.items())]
            entries += [("cell", digest, relative, name) for name, digest in sorted(cells.items())]
        else:
            entries.append(("text", file_hash(path), relative, None))
    return entries


def format_entry(entry):
    kind, digest, relative, name = entry
    return "%-6s %s  %s%s" % (kind, digest, relative, "  " + name if name else "")


def read_list(path):
    sections = {}
    header = []
    level = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if line.startswith("#"):
            if level is None:
                header.append(line.lstrip("# ").rstrip())
            continue
        section = SECTION.match(line)
        if section:
            level = section[1]
            if level not in LEVELS:
                raise ListError("line %d: unknown level %s" % (number, level))
            if level in sections:
                raise ListError("line %d: level %s given twice" % (number, level))
            sections[level] = {}
            continue
        entry = ENTRY.match(line)
        if level is None or not entry:
            raise ListError("line %d: not understood: %s" % (number, line[:80]))
        kind, digest, relative, name = entry.groups()
        if not relative.startswith(level + "/") or ".." in relative.split("/"):
            raise ListError("line %d: %s is outside level %s" % (number, relative, level))
        if (kind == "text") != (name is None):
            raise ListError("line %d: %s entry with%s a cell name" % (number, kind, "" if name else "out"))
        key = (kind, relative, name)
        if key in sections[level]:
            raise ListError("line %d: %s given twice" % (number, " ".join(filter(None, key))))
        sections[level][key] = digest
    return header, sections


def check_sections(sections, levels):
    for level in levels:
        entries = sections.get(level)
        if entries is None:
            raise ListError("no section [%s]" % level)
        if not entries:
            raise ListError("section [%s] is empty" % level)
        listed = {relative for _, relative, _ in entries}
        unlisted = [relative for relative in LEVELS[level] if relative not in listed and relative not in OPTIONAL]
        if unlisted:
            raise ListError("section [%s] lacks %s" % (level, ", ".join(unlisted)))
        for relative in listed:
            kinds = {kind for kind, path, _ in entries if path == relative}
            if relative.endswith(".gds") and "layout" not in kinds:
                raise ListError("section [%s] has no layout digest of %s" % (level, relative))


# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

def write(args):
    lines = [
        "# " + "=" * 70,
        "# %s: base hashes, written by scripts/check_identity.py write" % os.path.basename(args.list),
        "# " + "=" * 70,
        "# Run %s, build folder %s" % (args.run, args.build),
        "# Text files by the sha256 of their bytes, each GDS by its layout digest",
        "# (layout: a top cell over its hierarchy, cell: one cell's own shapes",
        "# and instances).",
    ]
    for level in LEVELS:
        lines += ["", "[%s]" % level]
        lines += [format_entry(entry) for entry in level_entries(args.build, level)]
    with open(args.list, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("check_identity: wrote %s from %s" % (args.list, args.build))
    return 0


def check(args):
    try:
        header, sections = read_list(args.list)
        levels = args.level or list(LEVELS)
        check_sections(sections, levels)
    except (ListError, OSError) as error:
        print("check_identity: %s: %s" % (args.list, error))
        return 2
    print("check_identity: %s against %s" % (args.build, args.list))
    for line in header:
        if line.startswith("Run "):
            print("check_identity: reference %s" % line[4:])

    failures = 0
    for level in levels:
        expected = sections[level]
        for relative in sorted({path for _, path, _ in expected}, key=LEVELS[level].index):
            path = os.path.join(args.build, relative)
            if not os.path.isfile(path):
                print("missing  %s" % relative)
                failures += 1
                continue
            if relative.endswith(".gds"):
                tops, cells = layout_digests(path)
                found = {("layout", relative, name): digest for name, digest in tops.items()}
                found.update({("cell", relative, name): digest for name, digest in cells.items()})
            else:
                found = {("text", relative, None): file_hash(path)}
            wanted = {key: digest for key, digest in expected.items() if key[1] == relative}
            differing = sorted(key for key in set(found) | set(wanted) if found.get(key) != wanted.get(key))
            if not differing:
                print("match    %s" % relative)
                continue
            failures += 1
            print("differs  %s" % relative)
            for key in [key for key in differing if key[2]][:12]:
                state = "not listed" if key not in wanted else "not found" if key not in found else "differs"
                print("         %-6s %s %s" % (key[0], key[2], state))
            if len(differing) > 12:
                print("         and %d more" % (len(differing) - 12))

    total = sum(len({path for _, path, _ in sections[level]}) for level in levels)
    if failures:
        print("check_identity: FAIL, %d of %d files differ or are missing (%s)" % (failures, total, " ".join(levels)))
        return 1
    print("check_identity: PASS, %d files match (%s)" % (total, " ".join(levels)))
    return 0


def xor(args):
    import klayout.db as db

    start = time.time()
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit("check_identity: %s has %d top cells" % (path, len(layout.top_cells())))
        layouts.append(layout)
    first, second = layouts
    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit("check_identity: database units differ, %g and %g" % (first.dbu, second.dbu))
    print("check_identity: xor %s (%s) against %s (%s), read in %.1f s"
          % (args.first, first.top_cell().name, args.second, second.top_cell().name, time.time() - start))

    store = db.DeepShapeStore()
    store.threads = args.threads
    empty = db.Layout()
    empty.dbu = first.dbu
    empty_top = empty.create_cell("EMPTY")

    def region(layout, info):
        index = layout.find_layer(info)
        if index is None:
            return db.Region(empty_top.begin_shapes_rec(empty.layer(info)), store)
        return db.Region(layout.top_cell().begin_shapes_rec(index), store)

    def texts(layout, info):
        index = layout.find_layer(info)
        if index is None:
            return set()
        return {(text.string, text.x, text.y) for text in db.Texts(layout.top_cell().begin_shapes_rec(index)).each()}

    infos = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)

    differing = 0
    for key in sorted(infos):
        step = time.time()
        difference = region(first, infos[key]) ^ region(second, infos[key])
        polygons = difference.count()
        labels = len(texts(first, infos[key]) ^ texts(second, infos[key]))
        differing += polygons + labels
        print("layer %3d/%-3d  polygons %8d  texts %6d  %6.1f s"
              % (key[0], key[1], polygons, labels, time.time() - step))

    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print("check_identity: %s, %d layers, %d differences, %.1f s, peak %.0f MB"
          % ("FAIL" if differing else "PASS", len(infos), differing, time.time() - start, memory))
    return 1 if differing else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a build with the hash list of a release.")
    modes = parser.add_subparsers(dest="mode", required=True)

    mode = modes.add_parser("write", help="write the hash list of a build")
    mode.add_argument("build")
    mode.add_argument("--run", required=True, help="name of the run that made the build")
    mode.add_argument("--list", default="signoff/release_1_0.sha256")

    mode = modes.add_parser("check", help="compare a build with the hash list")
    mode.add_argument("build")
    mode.add_argument("--list", default="signoff/release_1_0.sha256")
    mode.add_argument("--level", action="append", choices=list(LEVELS))

    mode = modes.add_parser("xor", help="layout XOR of two GDS files")
    mode.add_argument("first")
    mode.add_argument("second")
    mode.add_argument("--threads", type=int, default=1)

    args = parser.parse_args()
    return {"write": write, "check": check, "xor": xor}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
