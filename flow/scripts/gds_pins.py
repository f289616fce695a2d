"""Pin shapes of a layout copied onto the drawn metal"""

import sys

import klayout.db as kdb


def main(source, target, pin_datatype, drawing_datatype):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()

    # copy every pin layer of the top cell
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        destination = layout.layer(info.layer, drawing_datatype)
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        top.shapes(destination).insert(shapes)
        copied += shapes.size()
        print(f"gds: {shapes.size()} pin shapes of layer {info.layer} copied to datatype {drawing_datatype}")

    if copied == 0:
        sys.exit(f"gds: {source} has no shapes on datatype {pin_datatype}")
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)
    print(f"gds: {target} written with {copied} pin shapes copied")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: gds_pins.py SOURCE.gds TARGET.gds PIN_DATATYPE DRAWING_DATATYPE")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
