# ============================================================================
# write_footprint.tcl   abstract LEF and DEF of one database, for a
#                       footprint comparison with scripts/compare_footprint.py
# ============================================================================
# FOOTPRINT_ODB  database to read, e.g. a release's floorplan-stage result
#                (2_floorplan.odb), which holds the outline, the pins, the
#                macro places and the supply grid
# FOOTPRINT_DIR  folder for tieq.lef and tieq.def
# The abstract is written as scripts/write_views.tcl writes the views' one.

set out_dir $::env(FOOTPRINT_DIR)
file mkdir $out_dir
read_db $::env(FOOTPRINT_ODB)
write_abstract_lef -bloat_occupied_layers $out_dir/tieq.lef
write_def $out_dir/tieq.def
