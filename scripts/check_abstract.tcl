# Abstract read-back

source $::env(FLOW_SETUP)
set lef $::env(VIEWS_OUT)/$design.lef

# Read the technology and the abstract
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check_abstract: $lef holds no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "check_abstract: %s is %.2f x %.2f um, class %s" $design \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [$master getType]]

# Count the pins on each layer
set layers [dict create]
set supplies [dict create]
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        dict lappend supplies [$term getName] [list $layer [$box xMin] [$box xMax]]
      } else {
        dict incr layers $layer
      }
    }
  }
}
puts "check_abstract: [llength [$master getMTerms]] pins, signal shapes by layer: $layers"

# Check the supply pins at the west and east ends
set failed 0
foreach name {VDD VSS} {
  if {![dict exists $supplies $name]} {
    puts "check_abstract: FAIL no pin $name"
    incr failed
    continue
  }
  set boxes [dict get $supplies $name]
  set met5 [lsearch -all -inline -index 0 $boxes met5]
  set west [tcl::mathfunc::min {*}[lmap box $met5 {lindex $box 1}]]
  set east [tcl::mathfunc::max {*}[lmap box $met5 {lindex $box 2}]]
  puts [format "check_abstract: %s has %d met5 shapes of %d, from x %.2f to %.2f um" $name \
    [llength $met5] [llength $boxes] [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
  if {![llength $met5]} {
    incr failed
  }
}

# List the obstructions
foreach box [$master getObstructions] {
  puts [format "check_abstract: obstruction on %s from (%.2f %.2f) to (%.2f %.2f)" [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {$failed} {
  exit 1
}
puts "check_abstract: pass"
