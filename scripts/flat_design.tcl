set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string toupper $::env(CORNER)]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/chest_top"}]
set tile_out [expr {[info exists ::env(TILE_OUT)] ? $::env(TILE_OUT) : "build/signoff/chest_tile"}]
suppress_msg 1212

set lines {}
set failures 0

proc verdict {passed text} {
  global lines failures
  lappend lines "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

proc input {file} {
  if {![file readable $file]} {
    stop "missing input $file"
  }
  return $file
}

# leaf pins and top ports that a driver's net reaches, across the hierarchy
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# kit libraries
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [input $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
  }
  read_liberty [input $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [input $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# the SRAM models exist at the typical corner only, and the constraints derate
# them by 10% at every corner
read_liberty [input $platform/lib/NLDM/fakeram_256x64.lib]
read_liberty [input $platform/lib/NLDM/fakeregfile_128x64.lib]

# netlists
# the tile's netlist follows the top's, so that each copy links to the
# tile's own cells. where TILE_VIEW names the tile's Liberty view, that view
# stands in for the tile's netlist and parasitics instead
set tile_view [expr {[info exists ::env(TILE_VIEW)] ? $::env(TILE_VIEW) : ""}]
read_verilog [input $top_out/layout/final.v]
if {$tile_view eq ""} {
  read_verilog [input $tile_out/layout/final.v]
} else {
  read_liberty [input $tile_view]
}
link_design chest_top

set tiles [get_cells -filter "ref_name == chest_tile" *]
if {[llength $tiles] == 0} {
  stop "no instance of chest_tile in the top's netlist"
}
set tile_names {}
foreach tile $tiles {
  set name [get_full_name $tile]
  if {$tile_view eq "" && ![get_property $tile is_hierarchical]} {
    stop "$name is linked as a leaf cell, not to the tile's netlist"
  }
  if {$tile_view ne "" && [get_property $tile is_hierarchical]} {
    stop "$name is linked to a netlist, not to the tile's view"
  }
  lappend tile_names $name
}
puts "tiles [llength $tile_names]: [join $tile_names]"

# parasitics
read_spef [input $top_out/parasitics/$corner.spef]
if {$tile_view eq ""} {
  foreach name $tile_names {
    read_spef -path $name [input $tile_out/parasitics/$corner.spef]
  }
}

# annotation
# every driver and load must be annotated. what is left out is counted by the
# level of its pin, so that a copy whose SPEF did not annotate fails by name.
# the report lists unannotated drivers, then partially annotated drivers with
# their unannotated loads indented below them. a driver that reaches no load
# has nothing to annotate
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing [dict create top {}]
foreach name $tile_names {
  dict set missing $name {}
}
set counted 0
set partial ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    incr counted
    continue
  }
  regexp {^( *)(\S*)} $line -> indent name
  if {$name eq ""} continue
  if {$partial eq ""} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [load_count $pin] == 0} continue
  } elseif {[string length $indent] < 2} {
    continue
  }
  set level top
  foreach tile $tile_names {
    if {[string match $tile/* $name]} {
      set level $tile
    }
  }
  dict lappend missing $level $name
}
if {$counted != 2} {
  stop "report_parasitic_annotation printed no driver counts"
}
dict for {level names} $missing {
  if {[llength $names] > 0} {
    verdict 0 "parasitics of $level: [llength $names] pins unannotated, such as [join [lrange $names 0 3] {, }]"
  }
}
if {$failures == 0} {
  if {$tile_view eq ""} {
    verdict 1 "parasitics on every loaded pin, top and [llength $tile_names] tiles"
  } else {
    verdict 1 "parasitics on every loaded pin of the top, [llength $tile_names] tiles as views"
  }
}
