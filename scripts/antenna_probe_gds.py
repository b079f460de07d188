"""Writes two small layouts for the fault test of the strict antenna check (make strict-antennas-fault).

Each holds one NMOS gate of 0.5 um2 whose poly is contacted to a Metal1 pad, joined by Via1 to a
Metal2 plate of 150 um2: a cumulative Metal2 ratio of about 300, against the limit of 200.
In good.gds a contacted diffusion beside the gate joins its Metal1 pad, as an antenna diode does;
in bad.gds it does not. Layers are the kit's drawing layers (GDS layer/datatype), as the kit's
antenna deck reads them. Usage: antenna_probe_gds.py OUT_DIR
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0)}


def write(path, with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("probe")

    def box(name, x0, y0, x1, y1):
        layer = layout.layer(*LAYERS[name])
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    box("Activ", 0.0, 0.0, 2.0, 1.0)        # channel and its source and drain
    box("GatPoly", 0.75, -0.5, 1.25, 2.0)    # gate 0.5 x 1.0 um over Activ
    box("GatPoly", 0.5, 1.5, 1.5, 2.5)       # poly landing pad on field oxide
    box("Cont", 0.9, 1.9, 1.1, 2.1)
    box("Metal1", 0.6, 1.6, 4.4, 2.4)
    box("Via1", 0.9, 1.9, 1.1, 2.1)
    box("Metal2", 0.5, 1.5, 1.5, 151.5)      # 150 um2 of Metal2
    if with_diode:
        box("Activ", 3.0, 1.0, 4.0, 3.0)     # 2 um2 of n diffusion, contacted to the pad
        box("Cont", 3.4, 1.9, 3.6, 2.1)
    layout.write(path)


if __name__ == "__main__":
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bad.gds"), False)
    write(os.path.join(out, "good.gds"), True)
