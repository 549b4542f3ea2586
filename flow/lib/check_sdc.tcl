# Constraint checks for one mode

source $::env(FLOW_DIR)/lib/util.tcl
read_views 0
read_db $::env(STAGE_IN)
set sdc $::env(MODE_SDC)
set failures 0

# Read the constraints, treating unmatched names as errors
utl::teeStringBegin
set code [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$code} {
  puts "check: $sdc stops with: $message"
  incr failures
}
foreach line [split $log \n] {
  if {[regexp {not found|no valid objects|matched no} $line]} {
    puts "check: $sdc: $line"
    incr failures
  }
}

# Look for unconstrained endpoints, missing clocks and loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {^Warning: (.*)} $line -> text]} {
    puts "check: $sdc: $text"
    incr failures
  }
}

if {$failures} {
  puts "check: $sdc FAIL, $failures problems"
  exit 1
}
puts "check: $sdc PASS"
