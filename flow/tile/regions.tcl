# cells by module
# synthesis keeps the units as modules and lists their instance paths, so
# each instance's cells are found by the path in front of their names
set module_of [dict create]
set handle [open $build/1_synth.modules]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    dict set module_of {*}$line
  }
}
close $handle

# flops are counted at the size of the scan flops that replace them
proc placed_area {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set path [lindex [split $name "/"] 0]
  if {![dict exists $module_of $path] || $path eq $name} continue
  dict lappend members $path $inst
  if {![dict exists $areas $path]} {
    dict set areas $path 0.0
  }
  dict set areas $path [expr {[dict get $areas $path] + [placed_area [$inst getMaster]]}]
}

proc paths_of {module} {
  global module_of
  return [lsort -dictionary [dict keys [dict filter $module_of value $module]]]
}

proc area_of {module} {
  global areas
  set total 0.0
  foreach path [paths_of $module] {
    set total [expr {$total + [dict get $areas $path]}]
  }
  return $total
}

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set site 0.054
set row 0.27

proc region {name type boxes paths} {
  global block dbu members core_x core_y site row regions_report
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set box_area 0.0
  set corners {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$core_x + round(($x0 - $core_x) / $site) * $site}]
    set x1 [expr {$core_x + round(($x1 - $core_x) / $site) * $site}]
    set y0 [expr {$core_y + round(($y0 - $core_y) / $row) * $row}]
    set y1 [expr {$core_y + round(($y1 - $core_y) / $row) * $row}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
    lappend corners [format "%7.2f %7.2f %7.2f %7.2f" $x0 $y0 $x1 $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach path $paths {
    foreach inst [dict get $members $path] {
      $group addInst $inst
      set area [expr {$area + [placed_area [$inst getMaster]]}]
    }
  }
  puts $regions_report [format "%-10s %-9s %s  cells %7.1f um2  density %.2f" \
    $name $type [join $corners ", "] $area [expr {$area / $box_area}]]
}

# unit areas
set despread [area_of chest_despread]
set window [area_of chest_tap_window]
set xbar [area_of chest_xbar]
set lanes [paths_of chest_mac_lane]
set lane [expr {[area_of chest_mac_lane] / [llength $lanes]}]
set pack [area_of chest_est_pack]

set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

# arrangement
# a band along the north edge holds the port registers next to their pins
# below it, west to east: the despread behind the sample and reference pins
# with the window under it, the crossbar, then the estimate packing behind
# the est pins with the lane fences under it. channels between the regions
# take the clock and repair buffers, which join no group. the crossbar's
# column, being wire-bound, is filled to three quarters of the others' density
set band 2.70
set channel 1.62
set xbar_relief 0.75
set height [expr {$core_height - $band}]
set count [llength $lanes]

proc arrange {density} {
  global despread window xbar lane pack height channel xbar_relief count layout
  set west [expr {($despread + $window) / $density / ($height - $channel)}]
  set middle [expr {$xbar / ($density * $xbar_relief) / $height}]
  set pack_height 0.0
  for {set round 0} {$round < 10} {incr round} {
    set lane_height [expr {$height - $pack_height - $channel}]
    set lane_width [expr {$lane / $density / $lane_height}]
    set east [expr {$count * $lane_width + ($count - 1) * $channel}]
    set pack_height [expr {$pack / $density / $east}]
  }
  set layout [dict create west $west middle $middle east $east \
    lane_width $lane_width lane_height $lane_height pack_height $pack_height]
  return [expr {$west + $middle + $east + 2 * $channel}]
}

# the region density is the one at which the arrangement fills the core's
# width exactly
set low 0.3
set high 0.95
for {set step 0} {$step < 40} {incr step} {
  set density [expr {($low + $high) / 2}]
  if {[arrange $density] > $core_width} {
    set low $density
  } else {
    set high $density
  }
}
set density $high
arrange $density
if {$density > 0.72} {
  error "the regions need [format %.2f $density] density, above the 0.72 that repair can work in"
}
dict with layout {}

set regions_report [open $build/reports/2_regions.txt w]
puts $regions_report [format "core %.2f %.2f %.2f %.2f, region density %.3f" \
  $core_x $core_y $core_right $core_top $density]

set top [expr {$core_top - $band}]
set x0 $core_x
set x1 [expr {$x0 + $west + $channel + $middle}]

# the despread sits behind its pins over the west part's full width. the
# window and the crossbar share one region below it, so that each 8:1 select
# sits beside the eight tap bits it takes: with the crossbar in a column of
# its own, all 1,536 tap nets crossed the window's short east edge and
# overflowed it
set below [expr {$window + $xbar / $xbar_relief}]
set despread_height [expr {($height - $channel) * $despread / ($despread + $below)}]
region despread INCLUSIVE [list [list $x0 [expr {$top - $despread_height}] $x1 $top]] \
  [paths_of chest_despread]
region window INCLUSIVE [list [list $x0 $core_y $x1 [expr {$top - $despread_height - $channel}]]] \
  [concat [paths_of chest_tap_window] [paths_of chest_xbar]]

set x0 [expr {$x1 + $channel}]
region est_pack INCLUSIVE [list [list $x0 [expr {$top - $pack_height}] $core_right $top]] \
  [paths_of chest_est_pack]
set index 0
foreach path $lanes {
  set lane_x [expr {$x0 + $index * ($lane_width + $channel)}]
  region lane$index EXCLUSIVE [list [list $lane_x $core_y [expr {$lane_x + $lane_width}] \
    [expr {$core_y + $lane_height}]]] [list $path]
  incr index
}
close $regions_report
puts [exec cat $build/reports/2_regions.txt]
