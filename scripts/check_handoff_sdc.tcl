set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
suppress_msg 1212

proc stop {message} {
  puts "FAIL  handoff_sdc $::sdc: $message"
  exit 1
}

foreach file [list $netlist $sdc {*}$macro_libs] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# libraries, netlist and constraints as a plain session reads them
# source is refused while the file is read, since a hand-off file that
# sources a procedure file would pass here and fail where that file is absent
rename source source_kept
proc source {args} {
  error "the file sources [lindex $args end]"
}
sta::redirect_string_begin
set code [catch {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $design
  read_sdc $sdc
} message]
set output [sta::redirect_string_end]
rename source {}
rename source_kept source
if {[string trim $output] ne ""} {
  puts [string trimright $output]
}

# the netlist keeps the tap and filler cells, which have no Liberty. sta
# links each as an empty black box and warns once for each cell type, which
# passes where the warning's instance has no connected pin
set problems {}
set physical {}
foreach line [split $output \n] {
  if {[regexp {module (\S+) not found\. Creating black box for (\S+)\.$} $line -> module instance]
      && ![catch {get_pins -quiet -of_objects [get_cells $instance]} pins] && $pins eq ""} {
    lappend physical $module
  } elseif {[regexp {^Error} $line] || [regexp -nocase {^Warning.*(not found|no valid objects|match)} $line]} {
    lappend problems $line
  }
}
if {[llength $physical]} {
  puts "note: cells without pins linked as black boxes: [join $physical {, }]"
}
if {$code} {
  puts $message
  lappend problems $message
}
if {[llength $problems]} {
  stop "errors or unmatched objects: [llength $problems]"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  stop "no clock is defined"
}
puts "PASS  handoff_sdc $sdc read on $netlist at $corner, clocks [join $clocks {, }]"
