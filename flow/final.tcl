source flow/platform.tcl
set ::clock_tree_built 1
load_stage 8_eco.odb
set_propagated_clock [all_clocks]

# hand-off files
# the database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_sdc -no_timestamp $build/final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
exec python3 flow/spef_date.py $build/final.spef
