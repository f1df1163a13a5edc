# Writes a GDS whose top cell uplink_dfe is 0.5 um taller than the die (224.478 x 187.920 um)
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("uplink_dfe")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.DBox(0, 0, 224.478, 188.420))
layout.write(sys.argv[1])
print("wrote", sys.argv[1])
