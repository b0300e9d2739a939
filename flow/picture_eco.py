"""Close-up of the cells that an ECO added or used: the final GDS around
them, with each such cell outlined on a marker layer."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

MARKER = (255, 0)


def new_cells(def_path, prefix, names=None):
    """Name -> (x, y) in DEF units of every placed cell whose name starts with
    the prefix, or that the list of names holds."""
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and (match.group(1) in names if names else match.group(1).startswith(prefix)):
                places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if names and set(names) - set(places):
        raise SystemExit(f"picture: not placed in {def_path}: {sorted(set(names) - set(places))}")
    return places


def main():
    parser = argparse.ArgumentParser(description="picture of the ECO's new cells")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--names", help="file of the cells to outline, one a line, in place of --prefix")
    parser.add_argument("--margin", type=float, default=12.0, help="um around the new cells")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = None
    if args.names:
        with open(args.names) as handle:
            names = {line.split()[0] for line in handle if line.strip()}
    places = new_cells(args.def_path, args.prefix, names)
    if not places:
        raise SystemExit(f"picture: no cell named {args.prefix}* in {args.def_path}")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    marker = layout.layer(*MARKER)

    # DEF units are nm; each new cell is outlined by its GDS cell's box
    frame = db.DBox()
    for name, (master, x, y) in sorted(places.items()):
        cell = layout.cell(master)
        size = cell.dbbox() if cell else db.DBox(0, 0, 2, 3.78)
        box = db.DBox(x / 1000.0, y / 1000.0, x / 1000.0 + size.width(), y / 1000.0 + size.height())
        top.shapes(marker).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                            db.DPoint(box.right, box.bottom), box.p1], 0.3))
        frame += box
    props = lay.LayerPropertiesNode()
    props.source = f"{MARKER[0]}/{MARKER[1]}@1"
    props.fill_color = 0xff2020
    props.frame_color = 0xff2020
    props.width = 3
    view.insert_layer(view.end_layers(), props)

    frame = frame.enlarged(args.margin, args.margin)
    view.max_hier()
    view.zoom_box(frame)
    height = int(args.width * frame.height() / frame.width())
    view.save_image(args.output, args.width, height)
    print(f"picture: {len(places)} new cells in {frame} um -> {args.output}")


if __name__ == "__main__":
    main()
