source flow/platform.tcl
read_db $build/7_3_fill.odb

# parasitics of the routed wires
# extraction drops the router's patches from the database in memory, so this
# stage writes the SPEF only and saves no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_3_fill.spef
exec python3 flow/spef_date.py $build/7_3_fill.spef
