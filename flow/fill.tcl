source flow/platform.tcl
read_db $build/7_2_route.odb

place_fillers
save_stage 7_3_fill
