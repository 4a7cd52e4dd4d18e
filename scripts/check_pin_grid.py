import sys

import klayout.db as db

GRID_NM = 5
METAL1_PIN = (8, 2)
KIT_MACROS = "RM_IHPSG13_*"


def off_grid(box):
    return any(value % GRID_NM for value in (box.left, box.bottom, box.right, box.top))


def count(layout, top, layer, inside):
    shapes = layout.top_cell().begin_shapes_rec(layer)
    if inside:
        shapes.unselect_all_cells()
        shapes.select_cells(KIT_MACROS)
    else:
        shapes.unselect_cells(KIT_MACROS)
    total = 0
    bad = []
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        total += 1
        if off_grid(box):
            bad.append(box)
        shapes.next()
    return total, bad


def main():
    if len(sys.argv) != 2:
        print("usage: check_pin_grid.py LAYOUT.gds")
        return 1
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print(f"FAIL pin grid: {error}")
        return 1
    if abs(layout.dbu - 0.001) > 1e-9:
        print(f"FAIL pin grid: database unit {layout.dbu} um, 0.001 expected")
        return 1
    layer = layout.find_layer(*METAL1_PIN)
    if layer is None:
        print("FAIL pin grid: no Metal1 pin layer in the layout")
        return 1
    total, bad = count(layout, layout.top_cell(), layer, inside=False)
    macro_total, macro_bad = count(layout, layout.top_cell(), layer, inside=True)
    print(f"kit macros: {len(macro_bad)} of {macro_total} Metal1 pin shapes off the {GRID_NM} nm grid")
    if total == 0:
        print("FAIL pin grid: no Metal1 pin shape outside the kit's macros")
        return 1
    if bad:
        print(f"FAIL pin grid: {len(bad)} of {total} Metal1 pin shapes outside the kit's macros are off the grid, first {bad[0]}")
        print("0 passed, 1 failed")
        return 1
    print(f"PASS pin grid: all {total} Metal1 pin shapes outside the kit's macros are on the {GRID_NM} nm grid")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
