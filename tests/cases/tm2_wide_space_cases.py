# Planted cases for the wide TopMetal2 space check, written as GDS by
#   klayout -b -r tests/cases/tm2_wide_space_cases.py -rd output=DIR
# cases.gds holds six gaps that break the rule and five pairs that keep it,
# side by side in cell "cases"; no_topmetal2.gds holds a cell with Metal1
# only, on which the check must stop.
import os
import pya

output = globals().get("output") or os.environ.get("output")
if not output:
    raise RuntimeError("tm2_wide_space_cases: give -rd output=DIR")
os.makedirs(output, exist_ok=True)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cases")
topmetal2 = layout.layer(134, 0)


def box(x0, y0, x1, y1):
    top.shapes(topmetal2).insert(pya.DBox(x0, y0, x1, y1))


# breaking the rule (space below 5.0 um, a line wider than 5.0 um, run over 50 um)
box(0, 0, 100, 15); box(0, 18, 100, 33)              # two 15 um lines 3 um apart over 100 um
box(200, 0, 260, 15); box(200, 18, 260, 33)          # the same over 60 um
box(800, 0, 900, 15); box(800, 18, 900, 22)          # a 15 um line beside a 4 um one
box(1200, 0, 1300, 15); box(1200, 19.99, 1300, 34.99)  # 4.99 um apart
slot = pya.Region(pya.Box(1400000, 0, 1533000, 33000)) - pya.Region(pya.Box(1400000, 15000, 1500000, 18000))
top.shapes(topmetal2).insert(slot)                   # a 3 um slot between two 15 um arms of one polygon
box(2000, 0, 2100, 5.01); box(2000, 8.01, 2100, 10.01)  # a 5.01 um line beside a 2 um one

# keeping it
box(400, 0, 440, 15); box(400, 18, 440, 33)          # run of 40 um
box(600, 0, 700, 4); box(600, 7, 700, 11)            # neither line wider than 5 um
box(1000, 0, 1100, 15); box(1000, 20, 1100, 35)      # 5.0 um apart
box(1600, 0, 1630, 30); box(1630, 5, 1730, 7); box(1630, 10, 1730, 12)  # narrow arms of a wide block
box(1800, 0, 1900, 5); box(1800, 8, 1900, 13)        # lines of exactly 5.0 um

layout.write(os.path.join(output, "cases.gds"))

bare = pya.Layout()
bare.dbu = 0.001
cell = bare.create_cell("cases")
cell.shapes(bare.layer(8, 0)).insert(pya.DBox(0, 0, 100, 15))
bare.write(os.path.join(output, "no_topmetal2.gds"))
print("tm2_wide_space_cases: wrote cases.gds and no_topmetal2.gds in " + output)
