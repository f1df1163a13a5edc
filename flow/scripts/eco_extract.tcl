# Extraction of the routed database for the ECO stage, in an OpenROAD session of its own
#
# OpenRCX rewrites the wires of the database that it extracts into ordered paths and drops their
# patch rectangles on the way; saved, such a database streamed a GDS that lacked 14 of the
# database's M2 shapes (r09's first ECO). This session therefore only writes the SPEF, and the ECO
# session reads it beside an untouched copy of the database.
read_db $::env(RESULTS_DIR)/5_2_detail_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
