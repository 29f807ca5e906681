# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The tree is routed on M5 to M7 (MIN_CLK_ROUTING_LAYER), and the platform's default clock
# resistance is over twice that of M5, which would make the builder stack needless levels.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7

# Detach the macro clock gates
# The read and write gates of the register files are hung back on the built tree at the
# planned offsets, so the builder must not balance them with the registers.
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if { [regexp {\.u_(read|write)_gate\.} [$inst getName]] } {
    lappend ::macro_clock_gates [$inst getName]
    [$inst findITerm CLK] disconnect
  }
}
puts "pre_cts: detached [llength $::macro_clock_gates] macro clock gates"
if { [llength $::macro_clock_gates] != 32 } {
  utl::error FLW 40 "Expected 32 macro clock gates, found [llength $::macro_clock_gates]."
}

# Move each macro clock gate beside its macro pins
# Placement leaves a gate near the logic of its enable, up to 100 um from the pins, and
# the register file's clock pin is then at the end of a long unbuffered wire.
foreach gate_name $::macro_clock_gates {
  set gate [$block findInst $gate_name]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [[$iterm getInst] getName] eq [$gate getName] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $gate setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  $gate setPlacementStatus PLACED
}

# Swap the clock gates to LVT by load
# The gates of the wide registers sit on the longest branches, so their drive sets the
# insertion delay of the whole tree, and a register file's clock pin is too large a load
# for the smallest gate. The builder may not size them, because the platform bars every
# clock gate from new use.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R" } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net eq "NULL" } {
    continue
  }
  set loads [expr { [llength [$gated_net getITerms]] - 1 }]
  if { $loads <= 8 && ![regexp {\.u_(read|write)_gate\.} [$inst getName]] } {
    set master [$db findMaster ICGx3_ASAP7_75t_L]
  } else {
    set master [$db findMaster ICGx5_ASAP7_75t_L]
  }
  $inst swapMaster $master
  incr swapped
}
puts "pre_cts: swapped $swapped clock gates to LVT"
