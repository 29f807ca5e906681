# Timing repair after the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# Drive the root delay buffers with a small one
# The buffer on the mux output is one of three loads there, beside both legs of the macro
# spine. A BUFx6f has half the input capacitance of a BUFx16f, which speeds up the mux and
# so both trees. At the clock tree stage the register mean fell by about 6 ps and the east
# spine taps by 3 ps.
foreach iterm [[[$mc_mux findITerm Y] getNet] getITerms] {
  if { ![$iterm isOutputSignal] && [string match register_tree_delay* [[$iterm getInst] getName]] } {
    [$iterm getInst] swapMaster [$db findMaster BUFx6f_ASAP7_75t_SL]
  }
}
estimate_parasitics -placement
set register_mean [mean_arrival clk_mc]
puts [format "post_cts: clk_mc registers at %.1f ps with a BUFx6f on the mux" $register_mean]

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
  set location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]

  # Give an output that shares its net with internal loads a buffer of its own
  # A buffer on the whole net would drive the port and those loads together, and then the
  # delay to another output depends on this port's load, which no timing model can hold
  # (a scan chain's last flop also drives apb_prdata[9]).
  if { [$bterm getIoType] eq "OUTPUT" && [llength $iterms] > 1 } {
    set port [get_ports [$bterm getName]]
    if { [llength $port] != 1 } {
      error "post_cts: no single port named [$bterm getName]"
    }
    insert_buffer -buffer_cell $cell -load_pins $port -location $location \
      -buffer_name port_buffer -net_name port_buffer
  } else {
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_buffer
  }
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

# Repair the test control trees and keep them
# Under the case analysis of both modes these nets carry no slew, so setup repair, which
# sizes every cell for slack and area before routing, rebuilt the scan_en tree of commit
# bc634e3's layout as chains of small inverters, and sign-off found 44 of their pins over
# the 320 ps slew limit at SS, the worst at 453 ps. The trees are repaired here with the
# case analysis lifted, keeping a fifth of each slew limit for the routed wires, and their
# cells and nets are then kept from every later repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set kept_cells 0
set kept_nets 0
foreach port {scan_en test_mode} {
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set pending [list [[$port_buffer findITerm Y] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch 1
    incr kept_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      $inst setDoNotTouch 1
      incr kept_cells
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "post_cts: kept $kept_cells test control cells and $kept_nets nets"

# Lay the macro clock spine
# The register files' gates take their clock from a spine of their own, fed by the test
# mux beside the root of the register tree, so that their branches load no net of that
# tree. A near leg has taps at the clock entry and the middle of the core. A far leg
# drives nothing else on its way to two taps at 0.85 of the core width, and one of them
# feeds the east reorder read gates alone. With a single leg, whose last tap stood at
# three quarters of the width behind the branches of the first two, the east macros
# landed up to 39 ps after their targets. Note that the far leg adds a load to the mux,
# and the routed register mean rose from 298 to 309 ps with it. Feeding the far leg from
# the west tap instead took 7 ps off the register mean at the clock tree stage but put the
# east taps 2 ps later, and the east reorder read clocks then landed 15 ps after their
# targets.
set core [$block getCoreArea]
set spine_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set spine_net [dict create mux [[$mc_mux findITerm Y] getNet]]
set taps {}
foreach {name source share serves} {
  macro_spine_west       mux                    0.0  *
  macro_spine_middle     macro_spine_west       0.5  *
  macro_spine_far_west   mux                    0.0  {}
  macro_spine_far_middle macro_spine_far_west   0.45 {}
  macro_spine_east       macro_spine_far_middle 0.85 *
  macro_spine_east_read  macro_spine_far_middle 0.85 *.u_rob.u_read_gate.*
} {
  set inst [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] $name]
  [$inst findITerm A] connect [dict get $spine_net $source]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  dict set spine_net $name $net
  if { $share == 0.0 } {
    $inst setLocation [$mux_box xMax] [$mux_box yMin]
  } else {
    $inst setLocation [expr { [$core xMin] + int($share * ([$core xMax] - [$core xMin])) }] $spine_y
  }
  $inst setPlacementStatus PLACED
  if { $serves ne "" } {
    lappend taps [list $inst $serves]
  }
}
estimate_parasitics -placement
set taps [lmap tap $taps {
  lassign $tap inst serves
  set box [$inst getBBox]
  list [[$inst findITerm Y] getNet] [clock_arrival [$inst getName]/Y] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [string match macro_spine_east* [$inst getName]] $serves
}]
puts "post_cts: macro clock spine taps at [lmap tap $taps { format %.1f [lindex $tap 1] }] ps"

# Measure the register mean again
# The spine loads the mux and the steps above move the leaves, so the mean taken before
# them set every target about 14 ps early.
set register_mean [mean_arrival clk_mc]
puts [format "post_cts: clk_mc registers at %.1f ps before the macro clocks are hung" $register_mean]

# Split the late branches of the upper tree
# The builder hangs up to seven branches on each buffer of the third level, and those that
# reach the east edge of the core land their latest registers (the channel command and
# entry registers among them) 20 to 30 ps after the mean. Each such buffer gets
# a copy fed from the same net and placed halfway toward them, which takes over its two
# latest branches beyond 20 ps. Both buffers then drive lighter nets. Moving more
# branches made the copy as slow as the original and loaded the level above. The tree of
# commit d07e0e4's layout, built with a skew bound of 25 ps, had one or two branches on
# each buffer of the third level, and its late port registers sat under long nets of the
# fifth and sixth levels (25 to 37 fF, 43 to 45 ps each), so the levels from the third to
# the sixth are taken in turn, each measured after the one above.
proc tree_registers { inst } {
  set pins {}
  set pending [list [[$inst findITerm Y] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set child [$iterm getInst]
      set master [[$child getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend pins "[$child getName]/[[$iterm getMTerm] getName]"
      } elseif { [regexp {^(BUF|ICG)} $master] } {
        foreach output [$child getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

set split_buffers 0
foreach level {3 4 5 6} {
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_${level}_* [$inst getName]] || [string match *_late [$inst getName]] } {
      continue
    }
    set late {}
    set branches 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      incr branches
      set times [lmap pin [tree_registers [$iterm getInst]] { clock_arrival $pin }]
      if { [llength $times] && [tcl::mathfunc::max {*}$times] - $register_mean > 20.0 } {
        lappend late [list $iterm [tcl::mathfunc::max {*}$times]]
      }
    }
    set late [lrange [lsort -real -decreasing -index 1 $late] 0 1]
    if { [llength $late] == 0 || [llength $late] == $branches } {
      puts "post_cts: [$inst getName] keeps its $branches branches"
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_late"]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block "[$inst getName]_late_clock"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach branch $late {
      set iterm [lindex $branch 0]
      set child_box [[$iterm getInst] getBBox]
      incr x [expr { ([$child_box xCenter] - [$box xCenter]) / (2 * [llength $late]) }]
      incr y [expr { ([$child_box yCenter] - [$box yCenter]) / (2 * [llength $late]) }]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "post_cts: %s gives %d of %d branches to a copy, latest at %.1f ps" \
      [$inst getName] [llength $late] $branches [lindex $late 0 1]]
    incr split_buffers
  }
  estimate_parasitics -placement
}
set register_mean [mean_arrival clk_mc]
puts [format "post_cts: clk_mc registers at %.1f ps after splitting %d buffers" $register_mean $split_buffers]

# Hang the macro clock gates at their offsets
# Each gate gets a branch buffer of its own, placed at the tap that feeds it, so that the
# long wire to the gate loads no other branch. On the east taps the branch buffer stands
# one repeater step toward the gate instead, since their few branches can load the tap.
# The gate is hung from every tap that serves it, and the nearest tap that lands within
# the tolerance of the target is kept, or the earliest where none does. Delay buffers
# ahead of the branch buffer then add what is left.
set offsets {read -60.0 write -40.0}
set tolerance 4.0
set repeater_pitch 90.0

proc macro_arrival { pins } {
  set times [lmap pin $pins { clock_arrival $pin }]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc gate_driver { gate } {
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc hang_branch { gate tap repeater_pitch } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $tap tap_net time tap_x tap_y direct serves
  set gate_name [$gate getName]
  set clock_pin [$gate findITerm CLK]
  set box [$gate getBBox]
  set gate_x [expr { [$box xCenter] / double($dbu) }]
  set gate_y [expr { [$box yCenter] / double($dbu) }]
  set distance [expr { abs($tap_x - $gate_x) + abs($tap_y - $gate_y) }]

  # Connect the branch buffer to the tap
  if { [dict exists $::macro_clock_branches $gate_name] } {
    lassign [dict get $::macro_clock_branches $gate_name] branch repeaters
    foreach repeater $repeaters {
      remove_buffers [$repeater getName]
    }
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $tap_net
  } else {
    if { [$clock_pin getNet] ne "NULL" } {
      $clock_pin disconnect
    }
    $clock_pin connect $tap_net
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $gate_name/CLK] \
      -buffer_name macro_clock_branch -net_name macro_clock_branch
    set branch [gate_driver $gate]
  }

  # Repeat a long branch
  # A branch longer than the repeater pitch gets buffers along the way from the tap to
  # the gate, so that its delay grows with the distance and not with its square.
  set count [expr { int($distance / $repeater_pitch) }]
  set first [expr { $direct && $count > 0 ? 1 : 0 }]
  set share [expr { double($first) / ($count + 1) }]
  $branch setLocation [expr { int(($tap_x + $share * ($gate_x - $tap_x)) * $dbu) }] \
    [expr { int(($tap_y + $share * ($gate_y - $tap_y)) * $dbu) }]
  $branch setPlacementStatus PLACED
  set repeaters {}
  for { set index [expr { $first + 1 }] } { $index <= $count } { incr index } {
    set share [expr { double($index) / ($count + 1) }]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [list $gate_name/CLK] \
      -buffer_name macro_clock_repeater -net_name macro_clock_repeater
    set repeater [gate_driver $gate]
    $repeater setLocation [expr { int(($tap_x + $share * ($gate_x - $tap_x)) * $dbu) }] \
      [expr { int(($tap_y + $share * ($gate_y - $tap_y)) * $dbu) }]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
  }
  dict set ::macro_clock_branches $gate_name [list $branch $repeaters]
  estimate_parasitics -placement
  return $distance
}

# Bring the macro pins to their target with delay buffers
# Delay buffers are taken out while the pins are late and added ahead of the branch buffer
# while they are early. There each costs about 18 ps, against 25 to 30 ps in front of the
# gate's clock pin, which is still far more than the tolerance. The last one is therefore
# given the cell, or taken out, that lands the pins nearest the target. The small buffers
# of three threshold voltages alone left steps of 20 ps: on commit f8d9189's tree, port
# 5's reorder read gate landed 10 ps early without its delay buffer and 10 ps late with the
# fastest of them, and routed 15.1 ps after its target. A stronger buffer drives the branch
# buffer's input faster; with a BUFx12f the same pins landed 3.8 ps late.
proc delay_driver { branch } {
  foreach iterm [[[$branch findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match macro_clock_delay* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tune_delay { gate pins target tolerance } {
  set db [ord::get_db]
  set branch [lindex [dict get $::macro_clock_branches [$gate getName]] 0]
  set branch_pin "[$branch getName]/A"
  set arrival [macro_arrival $pins]
  while { $arrival - $target > $tolerance && [delay_driver $branch] ne "" } {
    remove_buffers [[delay_driver $branch] getName]
    estimate_parasitics -placement
    set arrival [macro_arrival $pins]
  }
  set previous ""
  set added 0
  while { $target - $arrival > $tolerance && $added < 12 } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $branch_pin] \
      -buffer_name macro_clock_delay -net_name macro_clock_delay
    estimate_parasitics -placement
    set previous $arrival
    set arrival [macro_arrival $pins]
    incr added
  }

  # Size the last delay buffer
  set delay [delay_driver $branch]
  if { $delay ne "" && abs($arrival - $target) > 1.0 } {
    set best [list [[$delay getMaster] getName] $arrival]
    foreach cell {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
                  BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
      if { $cell eq [lindex $best 0] } {
        continue
      }
      $delay swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set time [macro_arrival $pins]
      if { abs($time - $target) < abs([lindex $best 1] - $target) } {
        set best [list $cell $time]
      }
    }
    if { $previous ne "" && abs($previous - $target) < abs([lindex $best 1] - $target) } {
      remove_buffers [$delay getName]
      set arrival $previous
    } else {
      $delay swapMaster [$db findMaster [lindex $best 0]]
      set arrival [lindex $best 1]
    }
    estimate_parasitics -placement
  }
  return $arrival
}

set ::macro_clock_branches [dict create]
set macro_gates [dict create]
foreach gate_name $::macro_clock_gates {
  set gate [$block findInst $gate_name]
  regexp {\.u_(read|write)_gate\.} $gate_name -> kind
  set offset [dict get $offsets $kind]
  set target [expr { $register_mean + $offset }]
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] ne $gate } {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set macro_gates $gate_name [list $pins $offset]

  # Try every tap that serves the gate
  set tried {}
  foreach tap $taps {
    if { [string match [lindex $tap 5] $gate_name] } {
      set distance [hang_branch $gate $tap $repeater_pitch]
      lappend tried [list $tap [macro_arrival $pins] $distance]
    }
  }
  set chosen [lindex [lsort -real -index 1 $tried] 0]
  foreach try [lsort -real -decreasing -index 2 $tried] {
    if { [lindex $try 1] <= $target + $tolerance } {
      set chosen $try
    }
  }
  set distance [hang_branch $gate [lindex $chosen 0] $repeater_pitch]
  set arrival [tune_delay $gate $pins $target $tolerance]
  puts [format "post_cts: %s %s target %.1f arrival %.1f, tap %.0f um away" \
    $gate_name $kind $target $arrival $distance]
}

# Balance the leaves of the head loop
# The head pointers and valid bitmaps of each reorder buffer span their port, and the
# tree lands the leaves of the west ports up to 19 ps before the register mean, against
# a plan of the mean within 15 ps. A leaf that drives head loop registers and lands more
# than 7 ps early gets a delay buffer beside it, given the threshold voltage that leaves
# the least error, or none where every choice does worse. A stronger leaf or parent buffer
# did not bring a late leaf in, because its delay lies in the wires above it.
set head_limit 7.0

proc head_loop_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^g_port\[[0-7]\]\.u_port\.u_rob\.(head|slot_valid)\[} [string map {\\ ""} [$inst getName]]] } {
      continue
    }
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set driver [gate_driver $inst]
    if { $driver ne "NULL" } {
      dict lappend leaves [$driver getName] "[$inst getName]/CLK"
    }
  }
  return $leaves
}

# Earliest and latest arrival of a list of pins against the register mean
proc head_error { pins mean } {
  set times [lmap pin $pins { expr { [clock_arrival $pin] - $mean } }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc worst_error { range } {
  return [tcl::mathfunc::max [expr { -[lindex $range 0] }] [lindex $range 1]]
}

proc head_delay { leaf } {
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match head_loop_delay* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc trim_head_leaf { leaf pins mean limit } {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set range [head_error $pins $mean]

  # Take out the delay of a leaf that is late, where that leaves less error
  set delay [head_delay $leaf]
  if { $delay ne "" } {
    if { [lindex $range 1] > $limit } {
      set master [[$delay getMaster] getName]
      set box [$delay getBBox]
      set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
      remove_buffers [$delay getName]
      estimate_parasitics -placement
      set trial [head_error $pins $mean]
      if { [worst_error $trial] < [worst_error $range] } {
        return $trial
      }
      insert_buffer -buffer_cell $master -load_pins [list "[$leaf getName]/A"] -location $location \
        -buffer_name head_loop_delay -net_name head_loop_delay
      estimate_parasitics -placement
      return [head_error $pins $mean]
    }
    return $range
  }
  if { [lindex $range 0] >= -$limit } {
    return $range
  }

  # Delay an early leaf
  set box [$leaf getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[$leaf getName]/A"] \
    -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
    -buffer_name head_loop_delay -net_name head_loop_delay
  set delay [head_delay $leaf]
  set best [list "" $range]
  foreach cell {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL} {
    $delay swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set trial [head_error $pins $mean]
    if { [worst_error $trial] < [worst_error [lindex $best 1]] } {
      set best [list $cell $trial]
    }
  }
  if { [lindex $best 0] eq "" } {
    remove_buffers [$delay getName]
  } else {
    $delay swapMaster [$db findMaster [lindex $best 0]]
  }
  estimate_parasitics -placement
  return [lindex $best 1]
}

proc trim_head_loop { mean limit } {
  set trimmed 0
  set earliest 1e9
  set latest -1e9
  dict for {leaf_name pins} [head_loop_leaves] {
    set leaf [[ord::get_db_block] findInst $leaf_name]
    set range [head_error $pins $mean]
    if { [worst_error $range] > $limit && [string match BUF* [[$leaf getMaster] getName]] } {
      set before $range
      set range [trim_head_leaf $leaf $pins $mean $limit]
      if { $range ne $before } {
        puts [format "post_cts: head loop leaf %s from %+.1f/%+.1f to %+.1f/%+.1f ps" \
          $leaf_name {*}$before {*}$range]
        incr trimmed
      }
    }
    set earliest [expr { min($earliest, [lindex $range 0]) }]
    set latest [expr { max($latest, [lindex $range 1]) }]
  }
  puts [format "post_cts: trimmed %d head loop leaves, now %+.1f to %+.1f ps of the mean" \
    $trimmed $earliest $latest]
}

trim_head_loop $register_mean $head_limit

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

# Bring the macro clocks back to their targets
# Between the hanging and the end of repair the macro pins moved 2 to 11 ps later and the
# register mean 2 ps, so every pin is measured again and its delay is trimmed.
estimate_parasitics -placement
set register_mean [mean_arrival clk_mc]
puts [format "post_cts: clk_mc registers at %.1f ps after repair" $register_mean]
dict for {gate_name entry} $macro_gates {
  lassign $entry pins offset
  set gate [$block findInst $gate_name]
  set target [expr { $register_mean + $offset }]
  set before [macro_arrival $pins]
  set arrival [tune_delay $gate $pins $target $tolerance]
  puts [format "post_cts: %s target %.1f arrival %.1f, was %.1f" $gate_name $target $arrival $before]
}
trim_head_loop $register_mean $head_limit
detailed_placement
check_placement -verbose
