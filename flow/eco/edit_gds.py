#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edit_gds.py  GDS copy with a few shapes of its top cell edited
# ----------------------------------------------------------------------------
"""Bad and synthetic inputs of the ECO's fill and mask comparison: a copy of
a GDS with shapes of its top cell added, moved or removed. Run with
$PYTHON_EXE, which has the klayout module:
edit_gds.py IN.gds OUT.gds TOP EDIT..., each EDIT one of
add:LAYER/DATATYPE:X0:Y0:X1:Y1, move:LAYER/DATATYPE:X:Y:DX:DY,
remove:LAYER/DATATYPE:X:Y and text:LAYER/DATATYPE:X:Y:STRING, in um. A move or a removal takes the one shape
of the top cell whose box holds the point."""

import sys

import klayout.db as db


def shape_at(layout, cell, index, x, y, edit):
    point = db.DPoint(x, y).to_itype(layout.dbu)
    found = [shape for shape in cell.shapes(index).each_touching(db.Box(point, point))
             if not shape.is_text() and shape.bbox().contains(point)]
    if len(found) != 1:
        raise ValueError(f"{edit}: {len(found)} shapes of the top cell hold ({x}, {y})")
    return found[0]


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    source, target, top_name = sys.argv[1:4]

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        print(f"EDIT ERROR {source} has no cell {top_name}")
        return 1

    try:
        for edit in sys.argv[4:]:
            kind, layer, *values = edit.split(":")
            number, datatype = (int(value) for value in layer.split("/"))
            string = values.pop() if kind == "text" and values else None
            values = [float(value) for value in values]
            index = layout.layer(number, datatype)
            if kind == "text" and len(values) == 2:
                top.shapes(index).insert(db.DText(string, db.DTrans(db.DVector(*values))))
                message = f"added the text '{string}' at {db.DPoint(*values)}"
            elif kind == "add" and len(values) == 4:
                top.shapes(index).insert(db.DBox(*values))
                message = f"added {db.DBox(*values)}"
            elif kind == "move" and len(values) == 4:
                shape = shape_at(layout, top, index, values[0], values[1], edit)
                box = shape.dbbox()
                shape.transform(db.DTrans(db.DVector(values[2], values[3])))
                message = f"moved the shape of {box} by ({values[2]}, {values[3]})"
            elif kind == "remove" and len(values) == 2:
                shape = shape_at(layout, top, index, values[0], values[1], edit)
                box = shape.dbbox()
                top.shapes(index).erase(shape)
                message = f"removed the shape of {box}"
            else:
                raise ValueError(f"{edit}: not an edit")
            print(f"EDIT {number}/{datatype} {message} um")
    except ValueError as error:
        print(f"EDIT ERROR {error}")
        return 1

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"EDIT {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
