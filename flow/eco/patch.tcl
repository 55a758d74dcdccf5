source flow/platform.tcl
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# netlist names to database names
# the database keeps a bracket that belongs to a name, not a bus index, with
# a backslash
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# cones
set added {}
set changed {}
set cells {}
set boundary [dict create]
set handle [open $::env(CONES)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  set words [split $line " "]
  set kind [lindex $words 0]
  if {$kind eq "boundary"} {
    lassign $words kind net source name pin
    dict set boundary $net [list $source $name $pin]
    continue
  }
  set pins [dict create]
  foreach connection [lrange $words 3 end] {
    set split [string first = $connection]
    dict set pins [string range $connection 0 [expr {$split - 1}]] [string range $connection [expr {$split + 1}] end]
  }
  lappend [dict get {added added changed changed cell cells} $kind] [list [lindex $words 1] [lindex $words 2] $pins]
}
close $handle
puts "patch: [llength $added] registers added, [llength $changed] changed, [llength $cells] cells in their cones"

# nets of the base that the cones read
# every register, port or macro output on the cones' edge must be found in the
# base under the new netlist's name, or the patch stops
set nets [dict create]
dict for {net source} $boundary {
  lassign $source kind name pin
  switch $kind {
    register - macro {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "patch: the base has no $kind $name, which the cones read"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: $name in the base has no pin $pin"
      }
      set base_net [$iterm getNet]
      if {$base_net eq "NULL"} {
        set base_net [odb::dbNet_create $block eco_[string map {[ _ ] _ . _ $ _} $name]_$pin]
        $iterm connect $base_net
        puts "patch: $name/$pin had no net"
      }
      dict set nets $net $base_net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "patch: the base has no port $name"
      }
      # an input port's buffer drives its loads
      set port_net [$bterm getNet]
      set loads [$port_net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            set port_net [$iterm getNet]
          }
        }
      }
      dict set nets $net $port_net
    }
    new {}
    default {
      error "patch: cannot match $net, driven by $kind $name"
    }
  }
}

# new nets
set net_index 0
proc eco_net {net} {
  global nets block net_index
  if {![dict exists $nets $net]} {
    dict set nets $net [odb::dbNet_create $block eco_net_[incr net_index]]
  }
  return [dict get $nets $net]
}

proc connect_pins {inst pins skip} {
  dict for {pin net} $pins {
    if {$pin in $skip} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [eco_net $net]
  }
}

# new registers
# each takes the scan flop of its drive and threshold under its own name. the
# clock, scan input and scan enable are joined after placement
set created {}
foreach register $added {
  lassign $register name master pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "patch: new register $name is a $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  connect_pins $inst $pins {CLK}
  odb::dbStringProperty_create $inst eco_stage patch
  lappend created [$inst getName]
}

# cone cells
foreach cell $cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $name _]]
  connect_pins $inst $pins {}
  odb::dbStringProperty_create $inst eco_stage patch
  lappend created [$inst getName]
}

# changed registers take their new next state
set orphans {}
set touched {}
foreach register $changed {
  lassign $register name master pins
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "patch: the base has no register $name"
  }
  set iterm [$inst findITerm D]
  lappend orphans [[$iterm getNet] getName]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net [dict get $pins D]]
}

# dead logic
# cells of the base that now drive nothing go, back to the registers. flops,
# clock gates and macros stay whatever they drive
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
while {[llength $orphans] > 0} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [loads $net] > 0} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set live 1
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$live} continue
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    lappend orphans {*}$inputs
    lappend touched {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

file mkdir $build/reports
# nets that lost a pin keep wires to it, so the route stage routes them
# again with the new cells' nets
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

set report [open $build/reports/2_patch.txt w]
foreach name $created {
  set inst [$block findInst $name]
  puts $report "added $name [[$inst getMaster] getName]"
}
foreach register $changed {
  puts $report "changed [db_name [lindex $register 0]]"
}
foreach cell $removed {
  puts $report "removed [join $cell]"
}
close $report

# exceptions of the sign-off's frozen check, by name as the sign-off prints
# them: the new registers, which join the clock tree, and the removed cells.
# the check counts no other new cell and no filler as a change, and fails on
# an exception that matches none (run eco_signoff_a)
set frozen [open $build/reports/frozen.toml w]
puts $frozen "# written by flow/eco/patch.tcl (make eco-frozen copies it to signoff/)"
puts $frozen "\[frozen\]"
puts $frozen "except = \["
foreach register $added {
  puts $frozen "  \"[lindex $register 0]\","
}
foreach cell $removed {
  puts $frozen "  \"[string map {\\ {}} [lindex $cell 0]]\","
}
puts $frozen "\]"
close $frozen
puts "patch: [llength $created] cells added ([llength $added] registers), [llength $changed] registers\
  changed, [llength $removed] cells removed, $net_index nets added"
save_stage 2_patch
