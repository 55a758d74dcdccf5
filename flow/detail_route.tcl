source flow/platform.tcl
source $::env(ROUTE_SETTINGS)
read_db $build/7_1_grt.odb

route_detail
