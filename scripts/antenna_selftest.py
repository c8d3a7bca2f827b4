# Test layouts for the stricter antenna check

import os

import pya

out_dir = os.environ["SELFTEST_DIR"]
cell_gds = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "gds", "sg13g2_stdcell.gds")
metal1 = (8, 0)


# Build one test layout
# An inverter's input (0.24 um2 of gate) is drawn out on a Metal1 wire of
# 300 x 0.33 um, a ratio of about 410 against the limit of 200. The
# protected layout adds a diode whose pin the same wire crosses.
def build(name, with_diode):
    layout = pya.Layout()
    layout.read(cell_gds)
    top = layout.create_cell("antenna_test")
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    top.insert(pya.CellInstArray(inverter, pya.Trans(0, 0)))
    if with_diode:
        diode = layout.cell("sg13g2_antennanp").cell_index()
        top.insert(pya.CellInstArray(diode, pya.Trans(round(-11.44 / layout.dbu), 0)))
    wire = pya.DBox(-300.0, 1.52, 0.625, 1.85)
    top.shapes(layout.layer(*metal1)).insert(wire.to_itype(layout.dbu))

    # Write the test cell and the cells it uses
    options = pya.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    path = os.path.join(out_dir, name + ".gds")
    layout.write(path, options)
    print("antenna_selftest: wrote %s" % path)


os.makedirs(out_dir, exist_ok=True)
build("unprotected", False)
build("protected", True)
