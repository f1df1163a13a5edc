# Routing congestion of a global-route database as a table of gcells (the GUI's routing heat map),
# for run record r18:
#   IMAGE_DB=<build>/flow/results/5_1_global_route.odb OUT=<file.csv> QT_QPA_PLATFORM=offscreen \
#       openroad -gui -no_init runs/r18/congestion.tcl
# runs/r18/congestion_map.py summarizes the table and draws it.
read_db $::env(IMAGE_DB)
gui::dump_heatmap Routing $::env(OUT)
exit
