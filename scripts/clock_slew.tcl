# Clock-pin slew at tt on placement parasitics
# Run: env ODB=... FLOW_DIR=flow FLOW_SETUP=... FLOW_SDC=... FUNC_SDC=... openroad -exit scripts/clock_slew.tcl
# It prints the worst clock-pin slew and the count of pins over 150 ps, as a quick stand-in for sign-off's reading
# after routing, which comes out higher.

source $::env(FLOW_SETUP)
read_liberty $typical_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read every register and gate clock pin
set over 0
set count 0
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  incr count
  if {$slew > 0.150} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {!$count} {
  error "clock_slew: no clock pin has a slew"
}
puts [format "clock_slew: %d clock pins, worst %.0f ps at %s, %d over 150 ps" $count [expr {$worst * 1000}] $worst_pin $over]
