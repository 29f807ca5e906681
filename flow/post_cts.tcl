# Timing repair after the clock tree

set block [ord::get_db_block]

# Free the test clock muxes for the edits below
unset_dont_touch [get_cells {u_clk_mc_mux.u_cell u_pclk_mux.u_cell}]

# Remove the buffers ahead of the clock muxes
# The builder buffers the short net from each clock pin to its test mux as a tree of its
# own, which adds about 60 ps to every sink for nothing.
set front_buffers {}
foreach port {clk_mc pclk} {
  set net [[$block findBTerm $port] getNet]
  while { $net ne "NULL" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend front_buffers [$inst getName]
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}
puts "post_cts: removing [llength $front_buffers] buffers ahead of the clock muxes"
if { [llength $front_buffers] } {
  remove_buffers {*}$front_buffers
}
estimate_parasitics -placement

# Clock arrival at a pin
# The midpoint of the early and late rising arrival at the slow corner, as the port budgets
# count it.
proc clock_arrival { pin_name { clock clk_mc } } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin_name] }
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc mean_arrival { clock } {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set time [clock_arrival [get_full_name $pin] $clock]
    if { $time ne "" } {
      lappend times $time
    }
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Find the mean register arrival
set register_mean [mean_arrival clk_mc]
puts [format "post_cts: clk_mc registers at %.1f ps" $register_mean]

# Delay the register tree to the planned mean
# With SLVT buffers the registers arrive near 273 ps, and the macro branches on the east
# side cannot land 60 ps before that. Buffers at the root of the register tree, ahead of
# the point where the macro spine leaves the mux, move the registers toward the plan's
# 290 ps and give the macro branches that much more time. The estimate here read 1 to 7
# ps below the routed mean in run 08, so the buffers aim at 295 ps, and the last one is
# taken out again when it leaves the mean further from that than before.
set mc_mux [$block findInst u_clk_mc_mux.u_cell]
set mux_box [$mc_mux getBBox]
set planned_mean 295.0
set added 0
while { $added < 3 } {
  set roots {}
  foreach iterm [[[$mc_mux findITerm Y] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $roots \
    -location [list [expr { [$mux_box xMax] / double([$block getDbUnitsPerMicron]) + 2.0 }] \
      [expr { [$mux_box yMin] / double([$block getDbUnitsPerMicron]) }]] \
    -buffer_name register_tree_delay -net_name register_tree_delay
  foreach iterm [[[$mc_mux findITerm Y] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      set delay [$iterm getInst]
    }
  }
  estimate_parasitics -placement
  set delayed_mean [mean_arrival clk_mc]
  if { abs($delayed_mean - $planned_mean) >= abs($register_mean - $planned_mean) } {
    remove_buffers [$delay getName]
    estimate_parasitics -placement
    break
  }
  set register_mean $delayed_mean
  incr added
}
puts [format "post_cts: clk_mc registers at %.1f ps after %d root delay buffers" $register_mean $added]

# Delay the pclk tree to the clk_mc mean
# In shift mode scan_clk drives both trees, so the APB registers must arrive with the
# others, or every path between the two domains and the pclk chain's scan output misses
# hold. The APB port budgets count from the pclk mean and do not move.
set apb_mux [$block findInst u_pclk_mux.u_cell]
set apb_mean [mean_arrival pclk]
set added 0
while { $apb_mean < $register_mean - 15.0 && $added < 12 } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$apb_mux findITerm Y] getNet] \
    -buffer_name apb_clock_delay -net_name apb_clock_delay
  estimate_parasitics -placement
  set apb_mean [mean_arrival pclk]
  incr added
}
puts [format "post_cts: pclk registers at %.1f ps after %d delay buffers" $apb_mean $added]

# Lay the macro clock spine
# The register files' gates take their clock from a spine of their own, fed by the test
# mux beside the root of the register tree, so that their branches load no net of that
# tree. Its three taps stand at the clock entry, the middle and three quarters of the core
# width, where they are earlier than any point of the register tree.
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set spine_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set spine_net [[$mc_mux findITerm Y] getNet]
set spine {}
foreach {name share} {macro_spine_west 0.0 macro_spine_middle 0.5 macro_spine_east 0.75} {
  set inst [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] $name]
  [$inst findITerm A] connect $spine_net
  set spine_net [odb::dbNet_create $block ${name}_clock]
  $spine_net setSigType CLOCK
  [$inst findITerm Y] connect $spine_net
  if { $share == 0.0 } {
    $inst setLocation [$mux_box xMax] [$mux_box yMin]
  } else {
    $inst setLocation [expr { [$core xMin] + int($share * ([$core xMax] - [$core xMin])) }] $spine_y
  }
  $inst setPlacementStatus PLACED
  lappend spine $inst
}
estimate_parasitics -placement
set taps {}
foreach inst $spine {
  set box [$inst getBBox]
  lappend taps [list [[$inst findITerm Y] getNet] [clock_arrival [$inst getName]/Y] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
puts "post_cts: macro clock spine taps at [lmap tap $taps { format %.1f [lindex $tap 1] }] ps"

# Hang the macro clock gates at their offsets
# Each gate gets a branch buffer of its own, placed at the tap that feeds it, so that the
# long wire to the gate loads no level of the register tree. Of the taps whose estimated
# arrival at the macro pins lands below the target, the latest is taken, or the earliest
# where none does. The estimate is corrected by what the timer then sees, and buffers in
# front of the gate add what is left.
set offsets {read -60.0 write -40.0}
set tolerance 6.0
set branch_delay_per_um 0.4
set repeater_pitch 90.0
foreach gate_name $::macro_clock_gates {
  set gate [$block findInst $gate_name]
  regexp {\.u_(read|write)_gate\.} $gate_name -> kind
  set target [expr { $register_mean + [dict get $offsets $kind] }]
  set gated_net [[$gate findITerm GCLK] getNet]
  set macro_pins {}
  foreach iterm [$gated_net getITerms] {
    if { [[$iterm getInst] getMaster] ne [$gate getMaster] } {
      lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set box [$gate getBBox]
  set gate_x [expr { [$box xCenter] / double($dbu) }]
  set gate_y [expr { [$box yCenter] / double($dbu) }]
  set clock_pin [$gate findITerm CLK]
  set gate_delay 90.0
  set branch ""
  set repeaters {}

  # Choose the tap, then correct the estimate by what was seen
  for { set attempt 0 } { $attempt < 4 } { incr attempt } {
    set ranked {}
    foreach tap $taps {
      lassign $tap net time x y
      set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
      lappend ranked [list $net [expr { $time + $gate_delay + $branch_delay_per_um * $distance }] $x $y $distance]
    }
    set ranked [lsort -real -index 1 $ranked]
    set best [lindex $ranked 0]
    foreach tap $ranked {
      if { [lindex $tap 1] <= $target } {
        set best $tap
      }
    }
    lassign $best tap_net estimate tap_x tap_y distance
    if { $branch ne "" } {
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $tap_net
    } else {
      if { [$clock_pin getNet] ne "NULL" } {
        $clock_pin disconnect
      }
      $clock_pin connect $tap_net
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $gate_name/CLK] \
        -buffer_name macro_clock_branch -net_name macro_clock_branch
      foreach iterm [[$clock_pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set branch [$iterm getInst]
        }
      }
    }
    $branch setLocation [expr { int($tap_x * $dbu) }] [expr { int($tap_y * $dbu) }]
    $branch setPlacementStatus PLACED

    # Repeat a long branch
    # A branch longer than the repeater pitch gets buffers along the way from the tap to
    # the gate, so that its delay grows with the distance and not with its square.
    foreach repeater $repeaters {
      if { [llength [get_cells -quiet [$repeater getName]]] == 1 } {
        remove_buffers [$repeater getName]
      }
    }
    set repeaters {}
    set count [expr { int($distance / $repeater_pitch) }]
    for { set index 1 } { $index <= $count } { incr index } {
      set share [expr { double($index) / ($count + 1) }]
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [list $gate_name/CLK] \
        -buffer_name macro_clock_repeater -net_name macro_clock_repeater
      foreach iterm [[$clock_pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set repeater [$iterm getInst]
        }
      }
      $repeater setLocation [expr { int(($tap_x + $share * ($gate_x - $tap_x)) * $dbu) }] \
        [expr { int(($tap_y + $share * ($gate_y - $tap_y)) * $dbu) }]
      $repeater setPlacementStatus PLACED
      lappend repeaters $repeater
    }
    estimate_parasitics -placement
    set arrival [clock_arrival [lindex $macro_pins 0]]
    if { $arrival <= $target + $tolerance || $best eq [lindex $ranked 0] } {
      break
    }
    set gate_delay [expr { $gate_delay + $arrival - $estimate + 1.0 }]
  }

  # Add delay in front of the gate
  # A delay buffer adds 18 to 30 ps, far more than the tolerance, so the last one is taken
  # out again when it leaves the pin further from the target than before.
  set added 0
  while { $target - $arrival > $tolerance && $added < 8 } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $gate_name/CLK] \
      -buffer_name macro_clock_delay -net_name macro_clock_delay
    foreach iterm [[$clock_pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set delay [$iterm getInst]
      }
    }
    estimate_parasitics -placement
    set delayed [clock_arrival [lindex $macro_pins 0]]
    if { $delayed - $target > $target - $arrival } {
      remove_buffers [$delay getName]
      estimate_parasitics -placement
      break
    }
    set arrival $delayed
    incr added
  }
  puts [format "post_cts: %s %s target %.1f arrival %.1f, tap %.0f um away, %d delay buffers" \
    $gate_name $kind $target $arrival $distance $added]
}

# Split the leaves of clock gates
# The builder clusters clock gates like flops, and a leaf of 38 gates spread over a port's
# write table reached 82 ps of slew at TT. The nine leaves over 60 ps each had more than
# 22 loads or over 70 um of span, and no smaller leaf passed 56 ps. A leaf of that size
# that drives a gate is cut into strips of at most 16 loads and 60 um along its longer
# side, and each strip gets a copy of the leaf buffer, fed from the same net and placed at
# the strip's middle, so that no level is added. Cutting every leaf with a gate at 12 loads
# and 40 um loaded the upper levels with copies and made 25 port registers late.
set split_leaves 0
set leaf_copies 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    continue
  }
  set loads {}
  set gates 0
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      incr gates
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [$box xCenter] [$box yCenter]]
  }
  if { $gates <= 0 } {
    continue
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set strips [expr { min([llength $loads], max(([llength $loads] + 15) / 16, int(ceil($span / 60.0)))) }]
  if { [llength $loads] <= 22 && $span <= 70.0 } {
    continue
  }
  if { $strips < 2 } {
    continue
  }
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] } {
    set loads [lsort -integer -index 1 $loads]
  } else {
    set loads [lsort -integer -index 2 $loads]
  }
  set size [expr { ([llength $loads] + $strips - 1) / $strips }]
  set strips [expr { ([llength $loads] + $size - 1) / $size }]
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set share [lrange $loads [expr { $strip * $size }] [expr { ($strip + 1) * $size - 1 }]]
    set x 0
    set y 0
    foreach load $share {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr { $x / [llength $share] }]
    set y [expr { $y / [llength $share] }]
    if { $strip == 0 } {
      set driver $inst
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_strip$strip"]
      [$driver findITerm A] connect [[$inst findITerm A] getNet]
      set strip_net [odb::dbNet_create $block "[$output getName]_strip$strip"]
      $strip_net setSigType CLOCK
      [$driver findITerm Y] connect $strip_net
      foreach load $share {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $strip_net
      }
      incr leaf_copies
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  incr split_leaves
}
puts "post_cts: split $split_leaves leaves of clock gates, adding $leaf_copies leaf buffers"
estimate_parasitics -placement

# Buffer every port
# Sign-off wants a buffer at each port that switches. The placement's port buffers leave
# out the clock inputs and the test controls under case analysis, and repair removed a few
# others. clk_mc and pclk drive one pin of their test mux alone, which serves as their
# buffer, so a buffer there would only delay every sink. scan_clk feeds both muxes and gets
# a strong buffer.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in {clk_mc pclk} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  set cell BUFx4f_ASAP7_75t_L
  if { [$bterm getName] eq "scan_clk" } {
    set cell BUFx16f_ASAP7_75t_L
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $cell -net [$net getName] \
    -location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]] \
    -buffer_name port_buffer -net_name port_buffer
  incr added
}
puts "post_cts: buffered $added ports"
estimate_parasitics -placement

# Rebuild the buffer trees of the test controls
# scan_en and test_mode are constant in both modes, so repair leaves their slew alone, and
# the placement's buffers and inverter pairs drove up to 26 scan enables each at 0.6 ns.
# Every load that sees the port's own polarity moves to the port buffer, the buffers and
# inverters left without loads are deleted from the leaves up, and a tree of clusters of 16
# loads is built.
source [file join [file dirname [info script]] clusters.tcl]
foreach port {scan_en test_mode} {
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set root [[$port_buffer findITerm Y] getNet]
  set pending [list [list $root 0]]
  set repeaters {}
  set moved 0
  while { [llength $pending] } {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV)} $master] } {
        lappend repeaters $inst
        lappend pending [list [[$inst findITerm Y] getNet] [expr { $parity ^ [string match INV* $master] }]]
      } elseif { $parity == 0 && $net ne $root } {
        $iterm disconnect
        $iterm connect $root
        incr moved
      }
    }
  }
  set removed 0
  foreach inst [lreverse $repeaters] {
    set net [[$inst findITerm Y] getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  set levels [build_fanout_tree $root {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 16 ${port}_fanout]
  puts "post_cts: $port moved $moved loads, removed $removed buffers and inverters, built $levels levels"
}
estimate_parasitics -placement

# Read the constraints against the tree
# The port delays count from the mean clock arrival of the registers, which exists only once
# the tree is built, so the flow's own repair before this hook is skipped. Both modes are
# read, so that repair covers the shift paths too.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# Keep the test clock muxes through repair
set_dont_touch [get_cells {u_clk_mc_mux.u_cell u_pclk_mux.u_cell}]

# Free the delay cells
# The platform bars them from every step, but they pad hold in fewer cells than buffers do.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Keep the buffers beside the ports
# Setup repair removes buffers that it finds useless, and sign-off wants one at every port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
