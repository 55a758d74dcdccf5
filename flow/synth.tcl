yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $build/reports

proc slow_libs {vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  return $files
}

# slow corner libraries
# logic maps to LVT and RVT and flops to LVT. SLVT is left to repair, which
# keeps its share under the specification's limit
set map_libs [slow_libs {LVT RVT}]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}[slow_libs {LVT RVT SLVT}] {*}$macro_libs

# elaboration
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init

# a hardened block keeps only its ports in this netlist, so the parameters that
# the elaborator writes on its instances go, or the netlist reader stops on them
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    setparam -unset MAC_LANES -unset TASK_LANE_W -unset index t:$module
  }
}
hierarchy -check -top $design

# kept hierarchy
# units that the floorplan fences or places by module keep their own module,
# and everything else is flattened into its parent
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
set kept {}
foreach module $modules {
  set module [string trimleft [string trim $module] "\\"]
  foreach name $::env(SYNTH_KEEP) {
    if {$module eq $name || [string match "${name}\$*" $module]} {
      setattr -mod -set keep_hierarchy 1 $module
      lappend kept $module
    }
  }
}

# generic synthesis
# the kit's full- and half-adder cells make slow adders and multipliers, so
# adders go through a Kogge-Stone carry map, and the only mapping is the
# delay-driven abc run below
synth -top $design -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# register names
# each flop is named after the register bit that it holds, so equivalence
# and the scan script find it by name
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(SYNTH_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# checks and reports
tee -o $build/reports/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat [slow_libs {LVT RVT SLVT}] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_args -top $design

proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}

proc instances {module} {
  global design modules_now
  if {$module eq $design} {
    return 1
  }
  set total 0
  foreach parent $modules_now {
    set here [count "$parent/t:$module"]
    if {$here > 0} {
      set total [expr {$total + $here * [instances $parent]}]
    }
  }
  return $total
}

# cells by module
# the elaborator gives every instance its own module (chest_mac_lane$...), so
# rows are summed under the module's own name
set modules_now [list $design {*}$kept]
set rows [dict create]
set grand 0
foreach module $modules_now {
  set name [lindex [split $module "\$"] 0]
  set cells [expr {[count "$module/t:*_ASAP7_75t_*"] * [instances $module]}]
  dict incr rows $name.instances [instances $module]
  dict incr rows $name.cells $cells
  set grand [expr {$grand + $cells}]
}
set table [open $build/reports/synth_cells.txt w]
puts $table [format "%-20s %10s %10s" module instances cells]
foreach module [lsort -unique [lmap module $modules_now {lindex [split $module "\$"] 0}]] {
  puts $table [format "%-20s %10d %10d" $module [dict get $rows $module.instances] [dict get $rows $module.cells]]
}
puts $table [format "%-20s %10s %10d" total "" $grand]
close $table
puts [exec cat $build/reports/synth_cells.txt]

# instance paths of the kept modules, for the floorplan's groups
set handle [open $build/1_synth.modules w]
foreach module $kept {
  foreach parent $modules_now {
    foreach cell [split [string trim [tee -q -s result.string select -list "$parent/t:$module"]] "\n"] {
      if {$cell eq ""} continue
      set path [string trimleft [lindex [split $cell "/"] end] "\\"]
      if {$parent ne $design} {
        error "kept module $module sits inside $parent: only one level is supported"
      }
      puts $handle "$path [lindex [split $module "\$"] 0]"
    }
  }
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
