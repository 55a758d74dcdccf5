source flow/platform.tcl
read_db $build/7_2_route.odb

# filler cells
# fillers of every threshold, so that each gap takes its neighbours' implant.
# no decap cells, since static drop does not gain from them
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 7_3_fill
