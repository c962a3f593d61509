# Writes a layout that must fail the stricter antenna deck: one inverter whose input takes a long Metal2 wire and
# no diode. Run as: klayout -b -r scripts/antenna_case.py -rd cells=KIT.gds -rd out=CASE.gds
import pya

cell_gds = globals().get("cells")
out_gds = globals().get("out")
if not cell_gds or not out_gds:
    raise SystemExit("antenna_case: give -rd cells=KIT.gds -rd out=CASE.gds")

kit = pya.Layout()
kit.read(cell_gds)
inverter = kit.cell("sg13g2_inv_1")
if inverter is None:
    raise SystemExit("antenna_case: sg13g2_inv_1 is not in " + cell_gds)

layout = pya.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_case")
copy = layout.create_cell("sg13g2_inv_1")
copy.copy_tree(inverter)
top.insert(pya.CellInstArray(copy.cell_index(), pya.Trans()))

# input pin A of the inverter's abstract, a via on it and 400 um of Metal2
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(metal1).insert(pya.DBox(0.31, 1.52, 0.625, 1.85))
top.shapes(via1).insert(pya.DBox(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(pya.DBox(0.32, 1.535, 400.62, 1.835))

layout.write(out_gds)
print("antenna_case: wrote " + out_gds)
