# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 20 "The netlist has no scan_en net."
}

# Replace an instance by one of another master
# The scan flop has two pins more than the flop, so the instance is made anew under the
# same name with the old connections.
proc replace_master { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [list [[$iterm getMTerm] getName] $net]
    }
  }
  $inst rename "${name}_replaced"
  set replacement [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin net
    [$replacement findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  return $replacement
}

# Swap every flip-flop for its scan twin
# The kit's scan flops have QN only, like the DFFHQN cells that synthesis maps to, so the
# data polarity stays as it is. A flip-flop with a Q output or an asynchronous pin has no
# twin, and stops the step.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge tail] } {
    set scan_master [$db findMaster SDF${edge}${tail}]
    if { $scan_master == "NULL" } {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    set scan_flop [replace_master $inst $scan_master]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend refused "[$inst getName] ($master_name)"
  }
}
puts "Scan: $swapped flip-flops swapped for scan flops"
if { [llength $refused] > 0 } {
  foreach entry [lrange $refused 0 9] {
    puts "Scan: no scan twin for $entry"
  }
  utl::error FLW 21 "[llength $refused] registers have no scan twin."
}

# Read the constraints again
# An exception that names a flip-flop loses it when the flop is made anew, so the stage's
# SDC is read again to bind its exceptions to the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
