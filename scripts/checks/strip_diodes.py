# ----------------------------------------------------------------------------
# strip_diodes.py  Copy of a GDS without its antenna diode cells
# ----------------------------------------------------------------------------
"""Bad input of the strict antenna check: the layout with every antenna
diode instance removed from its top cell. Run with $PYTHON_EXE, which has
the klayout module: strip_diodes.py IN.gds OUT.gds"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: strip_diodes.py IN.gds OUT.gds")
        return 2
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    diodes = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_antenna")]
    if not diodes:
        print(f"STRIP ERROR no antenna diodes in {top.name}")
        return 1
    for inst in diodes:
        inst.delete()
    layout.write(sys.argv[2])
    print(f"STRIP {len(diodes)} antenna diodes removed from {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
