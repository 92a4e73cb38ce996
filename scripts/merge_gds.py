"""Stream a routed DEF to GDS with the kit's cell layouts and those of its macros."""

import argparse
import fnmatch
import pathlib
import sys

import klayout.db as db

VARIANTS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="LEF of a macro, after the kit's")
    parser.add_argument("--gds", action="append", default=[], type=pathlib.Path,
                        help="layout of a macro, such as a hardened block")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="macros that have no layout and stay empty cells")
    args = parser.parse_args()
    platform = args.platform.resolve()

    # reader settings of the kit
    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF files are given here with whole paths.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + [
        str(platform / "lef" / f"asap7sc7p5t_28_{variant}_1x_220121a.lef") for variant in VARIANTS
    ] + [str(lef.resolve()) for lef in args.lef]
    # only the LEF files named here, not others lying beside the DEF
    lefdef.read_lef_with_def = False
    # cells come in as empty placeholders, filled from the layouts below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # cell layouts
    for variant in VARIANTS:
        layout.read(str(platform / "gds" / f"asap7sc7p5t_28_{variant}_220121a.gds"))

    # macro layouts
    # A block's own copies of the kit's cells and vias may differ from the
    # top's under the same name, so they are renamed rather than merged; only
    # the block's own empty placeholder is filled.
    for gds in args.gds:
        macro_options = db.LoadLayoutOptions()
        macro_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
        before = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
        layout.read(str(gds), macro_options)
        filled = sorted(name for name in before
                        if layout.cell(name) is not None and not layout.cell(name).is_ghost_cell())
        print(f"read {gds}: filled {' '.join(filled) or 'nothing'}")

    used = [layout.cell(index) for index in top.called_cells()]
    missing = sorted(cell.name for cell in used if cell.is_ghost_cell())
    empty = [name for name in missing if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow_empty)]
    missing = [name for name in missing if name not in empty]
    if missing:
        print(f"merge_gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}", file=sys.stderr)
        return 1
    if empty:
        print(f"empty cells, allowed: {' '.join(empty)}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(str(args.out), save)
    print(f"wrote {args.out}: {len(used)} cells under {top.name}, dbu {layout.dbu} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
