# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M6
# The tree is routed on M6 and M7 (MIN_CLK_ROUTING_LAYER), which have under two thirds of
# the resistance of M5. The platform's default clock resistance is four times that of M6,
# which would make the builder stack needless levels.
set_wire_rc -clock -layer M6
set_routing_layers -clock M6-M7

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

# One clock gate for both register files of a reorder buffer
# Each gate drives the clock pins of both register files of its buffer (two 25 fF pins
# about 20 um apart), from an ICGx8DC placed midway between them. An earlier layout gave
# each register file a copy of the gate, but the sign-off equivalence check pairs
# registers by name, and a copy's latch has no partner in the synthesized netlist, so the
# upper register file's clock inputs failed to compare. The gate stays as synthesis named it.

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

# Split the wide clock gates by location
# A gate of a wide register drives up to a few hundred flops, under which the builder puts
# two more levels of buffers, and every ungated register is then delayed to match. Each
# gate is copied so that every copy drives one cluster of at most 32 nearby flops, and the
# copies stand at the leaf level of the tree.
source [file join [file dirname [info script]] clusters.tcl]

set copies 0
set split_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [regexp {\.u_(read|write)_gate\.} [$inst getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net eq "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
  }
  if { [llength $sinks] <= 32 } {
    continue
  }
  set clusters [split_by_location $sinks 32]
  incr split_gates
  set first [lindex $clusters 0]
  set sum_x [tcl::mathop::+ {*}[lmap sink $first { lindex $sink 1 }]]
  set sum_y [tcl::mathop::+ {*}[lmap sink $first { lindex $sink 2 }]]
  $inst setLocation [expr { $sum_x / [llength $first] }] [expr { $sum_y / [llength $first] }]
  $inst setPlacementStatus PLACED
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if { $net ne "NULL" } {
        [$copy findITerm $pin] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "pre_cts: split $split_gates clock gates, adding $copies copies"

# Swap the clock gates and muxes to SLVT
# The gates of the wide registers sit on the longest branches, so their drive sets the
# insertion delay of the whole tree, and a register file's clock pin is too large a load
# for the smallest gate. The builder may not size them, because the platform bars every
# clock gate from new use. SLVT cells cut the insertion delay by about a sixth at SS, and
# the clock network's few thousand cells leave the SLVT share far below its limit.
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
  if { [regexp {\.u_(read|write)_gate\.} [$inst getName]] } {
    set master [$db findMaster ICGx8DC_ASAP7_75t_SL]
  } elseif { $loads <= 8 } {
    set master [$db findMaster ICGx3_ASAP7_75t_SL]
  } else {
    set master [$db findMaster ICGx5_ASAP7_75t_SL]
  }
  $inst swapMaster $master
  incr swapped
}
puts "pre_cts: swapped $swapped clock gates to SLVT"

foreach mux {u_clk_mc_mux.u_cell u_pclk_mux.u_cell} {
  set inst [$block findInst $mux]
  if { $inst eq "NULL" } {
    utl::error FLW 41 "No test clock mux $mux."
  }
  $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
}
set_dont_touch [get_cells {u_clk_mc_mux.u_cell u_pclk_mux.u_cell}]
