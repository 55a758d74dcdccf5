source flow/platform.tcl
set static_ports {}
source $::env(CTS_SETTINGS)

load_stage 5_2_place.odb
free_static_ports

# the platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 at 19 ohm/um
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock gates
# synthesis maps the gates to the smallest RVT cell, and each drives a whole
# subtree, so they take the tree's threshold and drive before it is built
set gate_master [[ord::get_db] findMaster $tree_clock_gate]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# clock tree
# timing is not repaired inside the tree builder, because the port delays
# count from the mean clock arrival, which is known only once the tree exists
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$tree_args
adopt_buffers
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
free_static_ports
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_args
repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_args
adopt_buffers
finish_clock_tree
