# Sizing of the cells on the worst path from an input port (the global-route stage, and the trial
# flow/trials/route_global_antenna_first.tcl)

# The worst path's slack from a port at the slow corner, in ns
proc port_path_slack {port} {
  set path [find_timing_paths -from [get_ports $port] -path_delay max -corner slow]
  if {![llength $path]} {
    error "port_path: no timed path from $port"
  }
  return [get_property $path slack]
}

# Size the cells of the worst path from an input port for its slack: each cell in turn takes the strength of its own
# family (the same name up to the drive suffix) that gives the path the most slack, in two passes. The path's end
# counts too when it is a combinational cell's input, whose size sets that input's load.
# The reset bypass bound from rst_n counts its input delay from the latest clock arrival among the registers that
# the port reaches, so it is met only by a faster port buffer and bypass mux. On run25's sign-off parasitics, buf_6
# for the port buffer's buf_8 and mux2_2 for the mux's mux2_8 took the bound from -0.449 to -0.436 ns (a scratch
# session; the recovery paths behind the mux kept 1.57 ns).
proc size_port_path {port} {
  set path [find_timing_paths -from [get_ports $port] -path_delay max -corner slow]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend cells [get_name [get_cells -of_objects $pin]]
  }
  set end [get_cells -of_objects [get_property $path endpoint]]
  if {![[[sta::sta_to_db_inst $end] getMaster] isSequential]} {
    lappend cells [get_name $end]
  }
  set before [port_path_slack $port]
  for {set pass 1} {$pass <= 2} {incr pass} {
    foreach cell $cells {
      set master [get_property [get_cells $cell] ref_name]
      if {![regexp {^(.*_)\d+$} $master -> stem]} {
        continue
      }
      set best $master
      set best_slack [port_path_slack $port]
      foreach candidate [get_lib_cells -quiet */${stem}*] {
        set name [get_name $candidate]
        if {![regexp "^${stem}\\d+\$" $name] || [get_property $candidate dont_use]} {
          continue
        }
        replace_cell $cell $name
        set slack [port_path_slack $port]
        if {$slack > $best_slack + 0.0001} {
          set best $name
          set best_slack $slack
        }
      }
      replace_cell $cell $best
    }
  }
  set after [port_path_slack $port]
  puts [format "port_path: %s path from %.3f to %.3f ns: %s" $port $before $after \
    [join [lmap cell $cells {format "%s %s" $cell [get_property [get_cells $cell] ref_name]}] {, }]]
}
