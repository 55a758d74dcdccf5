# wire capacitance of the top's layers
# with the kit's values the global-route estimate of the routed top came out
# 1.13 times its extraction over 30,595 signal nets. a least-squares fit of
# each net's extracted capacitance to its global-route length on each layer
# (scripts/layer_rc_table.tcl and scripts/fit_layer_rc.py on run top_route_b)
# gives these values in fF/um: the horizontal M2, M4 and M6 within 4% of the
# kit's and the vertical M3 and M5 at 0.63 and 0.57 of it. M7 carried 845 um,
# too little to fit, and keeps the kit's value, as do the resistances
set top_layer_capacitance {M2 0.1830 M3 0.0965 M4 0.1945 M5 0.0985 M6 0.1835}

# set_layer_rc sets a resistance that it is not given to zero, so each layer's
# resistance is read from the kit's file and given again with the fitted
# capacitance. without it the top's global-route estimate timed M2 to M6 as
# ideal wires (run top_route_d)
proc kit_layer_resistance {layer} {
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $text -> resistance]} {
    error "layer_rc: no resistance for $layer in the kit's setRC.tcl"
  }
  return $resistance
}

# the shared stage scripts load the kit's values in set_kit_layers after this
# file is read, so the fitted ones are applied there too
if {[info procs set_kit_layers_of_kit] eq ""} {
  rename set_kit_layers set_kit_layers_of_kit
  proc set_kit_layers {} {
    set_kit_layers_of_kit
    foreach {layer capacitance} $::top_layer_capacitance {
      set_layer_rc -layer $layer -resistance [kit_layer_resistance $layer] -capacitance $capacitance
    }
  }
}
