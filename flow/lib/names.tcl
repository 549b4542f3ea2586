# Register names that the extraction can read back

# Give each register that bears the name of a port bit a name of its own
# Flat synthesis names an output register after the port wire that it drives (cpl_data[29]), and SPEF joins an
# instance to its pin with the same ':' that joins a net to its node. The reader of the extraction then takes node
# cpl_data[29]:12 of the port net for pin 12 of the register, finds no such pin (STA-1652) and drops the node: in run
# run5, 96 port nets at ss had no or partial parasitics, and the power and IR analysis stopped on them. The register
# keeps its port's name with _reg after the base name, as in cpl_data_reg[29].
proc rename_port_registers {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      continue
    }
    if {![regexp {^([^\[]+)(\[[0-9]+\])?$} $name -> base index]} {
      error "names: register $name has a name of an unknown form"
    }
    set new [string map {[ \\[ ] \\]} "${base}_reg$index"]
    if {[$block findInst $new] ne "NULL"} {
      error "names: $new is taken, so $name keeps its name"
    }
    $inst rename $new
    incr renamed
  }
  puts "names: $renamed registers named after port bits renamed"
  return $renamed
}
