# Writes a GDS whose top cell uplink_dfe is 0.5 um taller than the frozen die
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("uplink_dfe")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.DBox(0, 0, 225.774, 190.040))
layout.write(sys.argv[1])
print("wrote", sys.argv[1])
