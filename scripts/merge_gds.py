"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import pathlib
import sys

import klayout.db as db

VARIANTS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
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
    ]
    # cells come in as empty placeholders, filled from the kit's GDS below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # cell layouts
    for variant in VARIANTS:
        layout.read(str(platform / "gds" / f"asap7sc7p5t_28_{variant}_220121a.gds"))

    used = [layout.cell(index) for index in top.called_cells()]
    missing = sorted(cell.name for cell in used if cell.is_ghost_cell())
    if missing:
        print(f"merge_gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(str(args.out), save)
    print(f"wrote {args.out}: {len(used)} cells under {top.name}, dbu {layout.dbu} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
