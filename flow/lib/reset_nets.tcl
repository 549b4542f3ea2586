# Keep repair off the reset ports' nets up to the synchronizers and the test-mode select
# The func mode bounds rst_n to its synchronizer at 10 ns from a reference register clocked 4.82 ns after the edge
# at ss, so the port, its input buffer and the wire to the synchronizer have about 0.35 ns. In the shift mode two hold
# delay cells on the port net took 2.3 ns of it (run run3), and in run16 the tree stage's setup repair put a buf_2
# (rebuffer12546, 0.206 ns) between the input buffer and the synchronizer's reset pins, which left the recovery
# 0.074 ns short. Behind the select, delay costs func nothing.
proc keep_reset_nets {stage} {
  foreach port {rst_n axi_rst_n} {
    set frontier [list [get_nets $port]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set_dont_touch $net
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match *__buf_* [get_property [get_lib_cells -of_objects $cell] name]]} {
          lappend frontier [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      puts "$stage: no repair on [get_full_name $net]"
    }
  }
}
