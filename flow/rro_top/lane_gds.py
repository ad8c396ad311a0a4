import sys

import klayout.db as db

# The router names its via cells by layer and size alone, so the lane's and
# the top's GDS can hold different cells of one name, and the merge would
# draw the lane with the top's. The lane's own via cells take its name first
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = "rro_lane_" + cell.name
        renamed += 1

layout.write(target)
print(f"lane gds: {renamed} via cells renamed in {target}")
