import argparse
import sys

import klayout.db as db


def layers_below(layout, limit):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < limit:
            found.add((info.layer, info.datatype))
    return found


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


def main():
    parser = argparse.ArgumentParser(description="compare the layers below V1 of two GDS files")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--below", type=int, default=20, help="GDS layers from this number up may change (M2 is 20, V1 21)")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            print("FAIL %s has %d top cells" % (path, len(tops)))
            return 1
        layouts.append((layout, tops[0]))

    wanted = layers_below(layouts[0][0], args.below) | layers_below(layouts[1][0], args.below)
    if not wanted:
        print("FAIL no layer below %d in either file" % args.below)
        return 1

    # PER LAYER
    failed = 0
    print("%-10s %12s %12s %10s" % ("layer", "start um2", "final um2", "xor um2"))
    for layer, datatype in sorted(wanted):
        start = region(*layouts[0], layer, datatype)
        final = region(*layouts[1], layer, datatype)
        difference = start ^ final
        scale = layouts[0][0].dbu ** 2
        print("%-10s %12.3f %12.3f %10.6f" % ("%d/%d" % (layer, datatype), start.area() * scale,
                                              final.area() * scale, difference.area() * scale))
        if not difference.is_empty():
            failed += 1
            for polygon in list(difference.each())[:5]:
                box = polygon.bbox()
                print("  differs at %.3f %.3f" % (box.center().x * layouts[0][0].dbu,
                                                  box.center().y * layouts[0][0].dbu))
    if failed:
        print("FAIL %d of %d layers below GDS layer %d differ" % (failed, len(wanted), args.below))
        return 1
    print("PASS %d layers below GDS layer %d are equal" % (len(wanted), args.below))
    return 0


if __name__ == "__main__":
    sys.exit(main())
