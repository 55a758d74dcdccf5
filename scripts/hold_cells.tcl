# the flow repairs with the static ports free, so that shift paths count too
set static_ports {scan_en 0 test_mode 0}
source flow/platform.tcl
set pattern {^hold[0-9]+$}
set part $::env(PART)
set table $::env(TABLE)

proc um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_hold {inst} {
  return [regexp $::pattern [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# classes
# a chain of hold cells is named by the pins that it feeds. a port class
# also counts chains that start at an input port's buffer
proc load_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fake* $master]} {
    return [expr {[regexp {^w(d|data)_in} $pin] ? "sram_write_data" : "sram_control"}]
  }
  if {$master eq "chest_tile"} {
    return tile_pins
  }
  if {[regexp {^SDF} $master] && $pin eq "SI"} {
    return scan_si
  }
  if {[regexp {^u_fifo[0-9]+[./]g_entry} [string map {\\ ""} [$inst getName]]]} {
    return fifo_entries
  }
  return other
}

proc from_port {net} {
  for {set step 0} {$step < 20} {incr step} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

if {$part eq "cells"} {
  # cells of the clock tree stage, told apart from global route's by name
  set cts_names [dict create]
  if {[info exists ::env(CTS_DB)]} {
    set cts_db [odb::dbDatabase_create]
    odb::read_db $cts_db $::env(CTS_DB)
    foreach inst [[[$cts_db getChip] getBlock] getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        dict set cts_names [$inst getName] 1
      }
    }
    odb::dbDatabase_destroy $cts_db
  }

  read_db $::env(DB)
  set block [ord::get_db_block]
  set cells 0
  set others 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[is_hold $inst]} {
      incr cells
    } else {
      incr others
    }
  }

  # each chain from its head, the hold cell whose driver is no hold cell
  set handle [open $table w]
  puts $handle "head\tclass\tcells\tarea_um2\tcts_cells\tmasters\tendpoints"
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set input [[$inst findITerm A] getNet]
    set driver [driver_of $input]
    if {$driver ne "" && [is_hold $driver]} continue
    # loads are followed through the chain's members and through other
    # buffers (port buffers among them) to the pins that they reach
    set members {}
    set loads {}
    set queue [list [list $inst 1]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry member own
      if {$own} {
        lappend members $member
      }
      set net [[$member findITerm Y] getNet]
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load] || [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend queue [list $load [expr {$own && [is_hold $load]}]]
        } else {
          lappend loads [list [load_class $iterm] [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set classes [lsort -unique [lmap load $loads {lindex $load 0}]]
    set class other
    foreach candidate {scan_si sram_write_data sram_control tile_pins fifo_entries port} {
      if {$candidate in $classes} {
        set class $candidate
        break
      }
    }
    if {$class eq "other" && [from_port $input]} {
      set class port
    }
    if {$class eq "port"} {
      set class ports
    }
    set area 0.0
    set masters [dict create]
    set cts 0
    foreach member $members {
      set area [expr {$area + [um2 [$member getMaster]]}]
      dict incr masters [[$member getMaster] getName]
      if {[dict exists $cts_names [$member getName]]} {
        incr cts
      }
    }
    set endpoints [lmap load $loads {lindex $load 1}]
    puts $handle [join [list [$inst getName] $class [llength $members] [format %.4f $area] $cts \
      [join [lmap {name count} $masters {string cat $name:$count}] ,] [join $endpoints ,]] "\t"]
  }
  close $handle
  puts "hold cells $cells of $others other cells"
  exit
}

# hold need of each class on the database before repair, one corner loaded.
# every endpoint that a chain feeds is timed there, and its worst path split
# into the capture clock's lead over the launch clock, the check and the data
# delay that meets them
if {$part eq "need"} {
  package require json
  set ::clock_tree_built 1
  load_stage $::env(BEFORE_DB)
  set_propagated_clock [all_clocks]
  free_static_ports
  estimate_parasitics -placement
  set handle [open $table]
  gets $handle
  set out [open $::env(NEED) w]
  puts $out "class\tendpoint\tslack\tlaunch_latency\tcapture_latency\tcheck\tuncertainty\tcrpr\tdata"
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] head class count area cts masters endpoints
    foreach endpoint [split $endpoints ,] {
      if {[llength [get_ports -quiet $endpoint]]} {
        set object [get_ports $endpoint]
      } else {
        set object [get_pins -quiet $endpoint]
      }
      if {![llength $object]} {
        puts $out "$class\t$endpoint\tnot_found\t-\t-\t-\t-\t-\t-"
        continue
      }
      # a logic input has no check of its own and is timed through to the
      # endpoints beyond it
      set checks {}
      foreach side {-to -through} {
        report_checks -path_delay min $side $object -group_path_count 1 -format json > $::env(NEED).json
        set json [open $::env(NEED).json]
        set text [read $json]
        close $json
        # warnings of the timer may come ahead of the report
        set text [string range $text [string first "\{" $text] end]
        set checks [dict get [json::json2dict $text] checks]
        if {[llength $checks]} break
      }
      if {![llength $checks]} {
        puts $out "$class\t$endpoint\tno_check\t-\t-\t-\t-\t-\t-"
        continue
      }
      set check [lindex $checks 0]

      # the launch is the clock's arrival at a register's clock pin, or a
      # port's arrival, whose input delay counts from its reference pin
      if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
        set launch [dict get [lindex [dict get $check source_clock_path] end] arrival]
      } else {
        set first [lindex [dict get $check source_path] 0]
        if {[dict get $first pin] ne [dict get $check startpoint]} {
          error "$endpoint: the path starts at [dict get $first pin], not at [dict get $check startpoint]"
        }
        set launch [dict get $first arrival]
      }
      # the timer reports the reconvergence credit as a negative term of the
      # required time
      set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
      set required [dict get $check required_time]
      set margin [dict get $check margin]
      set crpr [dict get $check crpr]
      set values [list [dict get $check slack] $launch $capture $margin [expr {$required - $capture - $margin - $crpr}] \
        $crpr [expr {[dict get $check data_arrival_time] - $launch}]]
      puts $out [join [concat [list $class $endpoint] [lmap value $values {format %.1f [expr {$value * 1e12}]}]] "\t"]
    }
  }
  close $handle
  close $out
  file delete $::env(NEED).json
  exit
}

error "PART must be cells or need, not '$part'"
