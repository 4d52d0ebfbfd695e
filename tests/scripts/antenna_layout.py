# A one-cell layout for the tests of scripts/antenna_gds.sh, run by
#   klayout -b -r tests/scripts/antenna_layout.py -rd out=FILE.gds -rd plate=WIDTH
# An sg13g2_inv_1 whose input pin A has a Metal1 strip 20 um long and then a
# Metal1 plate WIDTH um wide and 40 um tall. A plate of 10 um gives a
# Metal1 area about 1,700 times the inverter's gate area (0.2418 um2), far
# over the rule's 200; a plate of 0.01 um keeps it near 30.
import os
import pya

library = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
layout = pya.Layout()
layout.read(library)
top = layout.create_cell("antenna_test")
inverter = layout.cell("sg13g2_inv_1")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))
metal1 = layout.layer(8, 0)


def dbu(microns):
    return int(round(microns / layout.dbu))


plate = float(plate)  # noqa: F821 (given by -rd)
top.shapes(metal1).insert(pya.Box(dbu(-20), dbu(1.52), dbu(0.625), dbu(1.85)))
top.shapes(metal1).insert(pya.Box(dbu(-20 - plate), dbu(-20), dbu(-20), dbu(20)))
layout.write(out)  # noqa: F821 (given by -rd)
