# Scan replacement

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)
read_views 0
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Leave the synchronizer stages plain
# A second stage can take the name of the signal that it drives, so it is found as the load of a first stage.
proc base_name {name} {
  return [lindex [split [regsub {\\?\[\d+\\?\]$} $name ""] .] end]
}
set skipped {}
foreach inst [$block getInsts] {
  if {[base_name [$inst getName]] in $scan_skip_names} {
    lappend skipped $inst
  }
}
foreach inst $skipped {
  if {[base_name [$inst getName]] ne [lindex $scan_skip_names 0]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && $load ni $skipped} {
      lappend skipped $load
    }
  }
}

# Swap every other flop for its scan twin, keeping name, place and connections
# odb refuses swapMaster between masters with different pins, so each flop is created again.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind] || $inst in $skipped} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for [$master getName] ($name)"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  # The new flop joins the old one's region: the queue cluster had kept 48 of its 701 members (closure trials, second set)
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $skipped] synchronizer stages left plain"
foreach region [$block getRegions] {
  puts "scan: region [$region getName] holds [llength [$region getRegionInsts]] instances"
}
foreach inst $skipped {
  puts "scan:   kept [$inst getName]"
}

# Connect supplies and save
global_connect
write_db $out/$design.odb
