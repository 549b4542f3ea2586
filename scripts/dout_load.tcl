# Seek-copy dout load against the macro pin limit

source $::env(FLOW_SETUP)
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(DOUT_ODB)
read_spef $::env(DOUT_SPEF)
set limit [expr {$::env(DOUT_LIMIT_FF) * 1e-15}]

# Sum each dout net's wire and pin capacitance from its report
set worst 0.0
set over 0
set count 0
foreach pin [get_pins -hierarchical u_seek_table.u_copy*.u_macro/dout*] {
  set net [get_nets -of_objects $pin]
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text match low high]} {
    error "dout_load: no capacitance for [get_full_name $net]"
  }
  set load [expr {($high eq "" ? $low : $high) * 1e-12}]
  if {$load > $worst} {
    set worst $load
    set worst_pin [get_full_name $pin]
  }
  if {$load > $limit} {
    incr over
  }
  incr count
}
if {!$count} {
  error "dout_load: no dout pins found"
}
puts [format "dout_load: %d pins, worst %.2f fF at %s, %d over %.1f fF" $count [expr {$worst * 1e15}] $worst_pin $over [expr {$limit * 1e15}]]
if {$over} {
  exit 1
}
