set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
file mkdir $build/reports

proc kit_libs {corner} {
  global platform
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    lappend files {*}$::env(MACRO_LIBS_$corner)
  }
  return $files
}

proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
}

# corners
# CORNERS names the kit's corners to load (SS, FF, TT). with one corner the
# libraries are read plainly; with several each gets its own corner
proc read_kit_libs {} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
  if {[llength $corners] == 1} {
    foreach lib [kit_libs $corners] {
      read_liberty $lib
    }
  } else {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach lib [kit_libs $corner] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  }
}

# cells barred from optimization
# the platform bars the fractional drives to ease congestion. DFFHQx4 has no
# scan twin, and latches, negative-edge and asynchronous flops are not used
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
}

proc set_kit_layers {} {
  global platform
  source $platform/setRC.tcl
  set top $::env(MAX_LAYER)
  set_routing_layers -signal M2-$top -clock M4-$top
  set_global_routing_layer_adjustment M2-$top 0.25
}

proc load_stage {odb} {
  global build
  read_db $build/$odb
  read_kit_libs
  read_sdc $::env(SDC)
  set_kit_dont_use
  set_kit_layers
}

# static ports are left free while placing and repairing, so that their nets
# are buffered and the shift paths repaired too. the mode's case analysis
# returns for the reports
proc free_static_ports {} {
  global static_ports
  foreach {port value} $static_ports {
    unset_case_analysis [get_ports $port]
  }
}

proc hold_static_ports {} {
  global static_ports
  foreach {port value} $static_ports {
    set_case_analysis $value [get_ports $port]
  }
}

# buffers that placement, the tree and repair insert join no group, so the
# legalizer would push those inside a region out to the channels, up to 27 um
# from their nets. each one that sits inside a region joins that region's
# group before legalization
proc adopt_buffers {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $box $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry box group
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopted $adopted cells into the groups of their regions"
}

# the worst input slew on a net's loads
proc worst_load_slew {net} {
  set slew 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  return $slew
}

# the end of both levels' clock tree stages, after timing repair. buffers
# from the tree and repair get their supply pins here
proc finish_clock_tree {} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
  hold_static_ports
  report_stage 6_cts 10
  global_connect
  save_stage 6_cts
}

# detailed route of both levels, on the signal layers up to the level's top
proc route_detail {} {
  global build droute_iterations
  set_routing_layers -signal M2-$::env(MAX_LAYER)
  detailed_route -output_drc $build/reports/7_2_route_drc.rpt \
    -droute_end_iter $droute_iterations -verbose 1
  save_stage 7_2_route
}

# filler cells
# fillers of every threshold, so that each gap takes its neighbours' implant.
# no decap cells, since static drop does not gain from them
proc place_fillers {} {
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# short reports
proc report_stage {name {paths 0}} {
  global build
  set file $build/reports/$name.txt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  set vts [dict create L 0 R 0 SL 0]
  set flops [dict create scan 0 plain 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vts $vt
    }
    if {[regexp {^SDF} [$master getName]]} {
      dict incr flops scan
    } elseif {[regexp {^DFF} [$master getName]]} {
      dict incr flops plain
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set handle [open $file w]
  puts $handle [format "instances     %d" $count]
  puts $handle [format "cell area     %.1f um2" $area]
  puts $handle [format "core area     %.1f um2" $core_area]
  puts $handle [format "utilization   %.3f" [expr {$area / $core_area}]]
  puts $handle [format "threshold     LVT %d  RVT %d  SLVT %d (%.1f%% SLVT)" [dict get $vts L] \
    [dict get $vts R] [dict get $vts SL] [expr {100.0 * [dict get $vts SL] / max(1, $count)}]]
  puts $handle [format "flops         scan %d  plain %d" [dict get $flops scan] [dict get $flops plain]]
  close $handle
  tee -file $file -append -quiet {report_worst_slack -max -digits 1}
  tee -file $file -append -quiet {report_tns -max -digits 1}
  tee -file $file -append -quiet {report_worst_slack -min -digits 1}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10}
  if {$paths > 0} {
    tee -file $file -append -quiet [list report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end]
    tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  }
  puts [exec cat $file]
}
