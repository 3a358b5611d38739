#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_bad_gds.py: inverter gates on long met3 wires, with and without diodes
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

CELL_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
INVERTER = "sky130_fd_sc_hd__inv_1"
DIODE = "sky130_fd_sc_hd__diode_2"
TOP = "antenna_bad"
METAL_ONLY = "antenna_metal_only"

LAYERS = {
    "diff": (65, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
}
STACK = [("mcon", 0.17), ("met1", 0.32), ("via", 0.15), ("met2", 0.37),
         ("via2", 0.2), ("met3", 0.5), ("via3", 0.2), ("met4", 0.5)]

# Centre of the inverter's A pin, a point inside the diode's DIODE pin, the
# diode's place (abutted right of the inverter) and the met3 wire width, in um.
PIN_A = (0.445, 1.19)
PIN_DIODE = (0.46, 2.0)
DIODE_X = 1.38
WIRE_WIDTH = 0.4

# The inverter's gates are 0.15 x 1.0 and 0.15 x 0.65 um, 0.2475 um2; a met3
# wire of length L has 0.8 x 2 x (L + 0.4) um2 of side area, and one
# diode_2 brings 0.63 x 0.69 = 0.4347 um2 of diffusion (limit 2773.88). The
# sliver of case f, 0.1 x 0.175 um, is too small for the kit's rules and is
# there to land on the PWL's ramp, at 0.0175 um2 and a limit of 1504.5.
# name: wire length (um), where the diffusion joins (the diode on met1 or
# met4, the sliver on met2) or None, verdict, met3 ratio and limit printed
# when it fails
SLIVER = (3.0, 5.0, 0.1, 0.175)
CASES = {
    "antenna_a_no_diode": (149.6, None, "FAIL", 969.70, 400.00),
    "antenna_b_diode_on_met4": (149.6, "met4", "FAIL", 969.70, 400.00),
    "antenna_c_diode_on_met1": (149.6, "met1", "PASS", None, None),
    "antenna_d_diode_long_pass": (414.6, "met1", "PASS", None, None),
    "antenna_e_diode_long_fail": (439.6, "met1", "FAIL", 2844.44, 2773.88),
    "antenna_f_sliver_on_met2": (309.6, "sliver", "FAIL", 2004.04, 1504.50),
}


def box(cell, layer, x, y, size):
    cell.shapes(layer).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def stack(cell, layers, x, y, top):
    """Cuts and pads from li1 up to the layer named top, centred on (x, y)."""
    for name, size in STACK:
        box(cell, layers[name], x, y, size)
        if name == top:
            return


def build(layout, layers, inverter, diode, name, wire_length, join):
    cell = layout.create_cell(name)
    cell.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
    ax, ay = PIN_A

    stack(cell, layers, ax, ay, "via2")
    left = ax - 0.25
    cell.shapes(layers["met3"]).insert(
        db.DBox(left, ay - WIRE_WIDTH / 2, left + wire_length, ay + WIRE_WIDTH / 2))

    if join is None:
        return cell

    if join == "sliver":
        x, y, width, height = SLIVER
        sx, sy = x + width / 2, y + height / 2
        cell.shapes(layers["diff"]).insert(db.DBox(x, y, x + width, y + height))
        box(cell, layers["licon"], sx, sy, 0.17)
        box(cell, layers["li1"], sx, sy, 0.17)
        stack(cell, layers, sx, sy, "met2")
        cell.shapes(layers["met2"]).insert(db.DBox(ax - 0.07, ay - 0.07, sx + 0.07, ay + 0.07))
        cell.shapes(layers["met2"]).insert(db.DBox(sx - 0.07, ay - 0.07, sx + 0.07, sy))
        return cell

    cell.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(db.DVector(DIODE_X, 0))))
    dx, dy = DIODE_X + PIN_DIODE[0], PIN_DIODE[1]

    if join == "met1":
        stack(cell, layers, dx, dy, "met1")
        cell.shapes(layers["met1"]).insert(db.DBox(ax - 0.16, ay - 0.15, dx + 0.16, ay + 0.15))
        cell.shapes(layers["met1"]).insert(db.DBox(dx - 0.16, ay - 0.15, dx + 0.16, dy))
        return cell

    # Diode island from li1 to met4, joined to the wire by a met4 strap and
    # one via3 on the wire: the net reaches the diode only on met4.
    stack(cell, layers, dx, dy, "met4")
    box(cell, layers["via3"], dx, ay, 0.2)
    cell.shapes(layers["met4"]).insert(db.DBox(dx - 0.15, ay - 0.25, dx + 0.15, dy + 0.25))
    return cell


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_bad_gds.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    library = db.Layout()
    library.read(CELL_GDS)

    layout = db.Layout()
    layout.dbu = library.dbu
    layers = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    cells = {}
    for master in (INVERTER, DIODE):
        cells[master] = layout.create_cell(master)
        cells[master].copy_tree(library.cell(master))

    top = layout.create_cell(TOP)
    for row, (name, (length, join, *_)) in enumerate(CASES.items()):
        case = build(layout, layers, cells[INVERTER], cells[DIODE], name, length, join)
        top.insert(db.DCellInstArray(case.cell_index(), db.DTrans(db.DVector(0, 10.0 * row))))

    # A wire with no transistor under it, which the check must refuse
    metal_only = layout.create_cell(METAL_ONLY)
    metal_only.shapes(layers["met3"]).insert(db.DBox(0, 0, 100, WIRE_WIDTH))

    path = os.path.join(folder, TOP + ".gds")
    layout.write(path)
    print(f"antenna_bad_gds: {path}, cells {TOP} {' '.join(CASES)} {METAL_ONLY}")


if __name__ == "__main__":
    main()
