# Timing repair on the routed design

# Time both modes on extracted wires
source [file join [file dirname [info script]] modes.tcl]
set_extraction_rules_file $::env(RCX_RULES)

# Repair slew, setup and hold, then route the changes
# Global-route estimates left a few slew misses on rebuffered nets, and the shift mode's
# hold moves a little once the wires are extracted.
repair_routed_timing -rounds 3 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
check_placement -verbose

# Clock pin slew ECO
# A leaf whose loads sit far from its buffer can miss the 60 ps clock pin slew at TT only
# once its wires are extracted. This hook times at SS, so the threshold is set there. The
# part of the slew that comes from the wire changes little with the corner, and once the
# worst leaf of run 17 was upsized its pin had only 1.11 times its TT slew at SS. 63 ps at
# SS then keeps TT near 57 ps.
set clock_slew_threshold 63.0
set clock_driver_sizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set block [ord::get_db_block]

# Collect the clock pins of flops, clock gates and register files
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend clock_pins $pin
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend clock_pins [get_pins [get_full_name $cell]/CLK]
}
lappend clock_pins {*}[get_pins -quiet -hierarchical */rclk] {*}[get_pins -quiet -hierarchical */wclk]
set clock_iterms [lmap pin $clock_pins { sta::sta_to_db_pin $pin }]
set clock_iterm_set [dict create]
foreach iterm $clock_iterms {
  dict set clock_iterm_set $iterm 1
}

proc pin_slew { pin } {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# Find the worst clock pin slew of each net in both modes
proc clock_net_slews { pins iterms } {
  set slews [dict create]
  foreach mode {func shift} {
    set_mode $mode
    foreach pin $pins iterm $iterms {
      set net [$iterm getNet]
      set slew [pin_slew $pin]
      if { ![dict exists $slews $net] || $slew > [lindex [dict get $slews $net] 0] } {
        dict set slews $net [list $slew [get_full_name $pin]]
      }
    }
  }
  set_mode func
  return $slews
}

proc net_worst_slew { net clock_iterm_set } {
  set worst 0.0
  foreach mode {func shift} {
    set_mode $mode
    foreach iterm [$net getITerms] {
      if { [dict exists $clock_iterm_set $iterm] } {
        set worst [expr { max($worst, [pin_slew [sta::db_to_sta_pin $iterm]]) }]
      }
    }
  }
  set_mode func
  return $worst
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc inst_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Give the far half of the loads to a copy of the driver
proc split_far_loads { block driver net } {
  set box [$driver getBBox]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set load_box [[$iterm getInst] getBBox]
      set distance [expr { abs([$load_box xCenter] - [$box xCenter]) + abs([$load_box yCenter] - [$box yCenter]) }]
      lappend loads [list $iterm $distance]
    }
  }
  set far [lrange [lsort -integer -decreasing -index 1 $loads] 0 [expr { [llength $loads] / 2 - 1 }]]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_far"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set far_net [odb::dbNet_create $block "[$net getName]_far"]
  $far_net setSigType CLOCK
  [$copy findITerm Y] connect $far_net
  set x 0
  set y 0
  foreach load $far {
    set iterm [lindex $load 0]
    set load_box [[$iterm getInst] getBBox]
    incr x [$load_box xCenter]
    incr y [$load_box yCenter]
    $iterm disconnect
    $iterm connect $far_net
  }
  $copy setLocation [expr { $x / [llength $far] }] [expr { $y / [llength $far] }]
  $copy setPlacementStatus PLACED
  puts [format "clock slew ECO: %s gives %d of %d loads to %s on %s" \
    [$driver getName] [llength $far] [llength $loads] [$copy getName] [$far_net getName]]
  return [list $copy $far_net]
}

set eco_changes {}
for { set round 1 } { $round <= 3 } { incr round } {
  # Time the clock pins on freshly extracted wires
  # Extraction alone does not reach the timer, so the wires go through a SPEF file.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
  read_spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
  set slews [clock_net_slews $clock_pins $clock_iterms]

  # Report the result of the previous round
  foreach change $eco_changes {
    lassign $change net_names driver_name old_cell new_cell before
    set after 0.0
    foreach net_name $net_names {
      set net [$block findNet $net_name]
      if { [dict exists $slews $net] } {
        set after [expr { max($after, [lindex [dict get $slews $net] 0]) }]
      }
    }
    puts [format "clock slew ECO: %s driven by %s, %s to %s, %.1f ps before, %.1f ps after" \
      [join $net_names " and "] $driver_name $old_cell $new_cell $before $after]
  }

  # List the nets over the threshold
  set over {}
  dict for {net value} $slews {
    if { [lindex $value 0] > $clock_slew_threshold } {
      lappend over $net
    }
  }
  puts [format "clock slew ECO round %d: %d clock nets over %.1f ps at SS" $round [llength $over] $clock_slew_threshold]
  if { [llength $over] == 0 } {
    break
  }
  if { $round == 3 } {
    puts "clock slew ECO: giving up with [llength $over] nets over the threshold"
    break
  }

  # Upsize each driver, or split its loads once it is the largest size
  global_route -start_incremental
  set eco_changes {}
  set touched {}
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations $inst [$inst getLocation]
  }
  foreach net $over {
    lassign [dict get $slews $net] before pin_name
    set driver [net_driver $net]
    if { $driver eq "NULL" || [[$driver getMaster] getName] ni $clock_driver_sizes } {
      puts [format "clock slew ECO: %s at %.1f ps (%s) has no driver that can be sized" [$net getName] $before $pin_name]
      continue
    }
    set old_cell [[$driver getMaster] getName]
    set index [lsearch $clock_driver_sizes $old_cell]
    lappend touched {*}[inst_nets $driver]
    if { $index == [llength $clock_driver_sizes] - 1 } {
      if { [$block findInst "[$driver getName]_far"] ne "NULL" } {
        puts [format "clock slew ECO: %s at %.1f ps (%s) is already split" [$net getName] $before $pin_name]
        continue
      }
      lassign [split_far_loads $block $driver $net] copy far_net
      lappend touched {*}[inst_nets $copy]
      lappend eco_changes [list [list [$net getName] [$far_net getName]] [$driver getName] \
        $old_cell "$old_cell and [$copy getName]" $before]
      continue
    }
    # Take the first size 1 ps under the threshold
    # On run 17 the new route added 0.5 to 2 ps to the slew estimated on the old wires. A
    # leaf that still misses is split in the next round.
    foreach cell [lrange $clock_driver_sizes [expr { $index + 1 }] end] {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      set estimate [net_worst_slew $net $clock_iterm_set]
      if { $estimate <= $clock_slew_threshold - 1.0 } {
        break
      }
    }
    puts [format "clock slew ECO: %s, %s from %s to %s, %.1f ps now, %.1f ps with the wires as routed" \
      [$net getName] [$driver getName] $old_cell $cell $before $estimate]
    lappend eco_changes [list [list [$net getName]] [$driver getName] $old_cell $cell $before]
  }
  if { [llength $touched] == 0 } {
    global_route -end_incremental
    puts "clock slew ECO: nothing left to change"
    break
  }

  # Legalize and reroute the touched nets
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $locations $inst] && [dict get $locations $inst] ne [$inst getLocation] } {
      lappend touched {*}[inst_nets $inst]
      incr moved
    }
  }
  global_route -end_incremental
  set touched [lsort -unique $touched]
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock slew ECO: $moved cells moved, [llength $touched] nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  check_placement -verbose
}

# Head loop ECO
# The skew plan lands every head loop sink within 15 ps of the register mean, at SS on the
# extracted routed tree. On the layout of the tracker's two-lane allocation the routed tree
# put three head loop sinks 0.6 ps early, although the clock tree stage had left them 10.4
# ps early at most. Each round extracts the wires again and downsizes one step each head
# loop leaf with a sink more than 13 ps before the mean, unless its latest sink is already
# 6 ps after the mean or its clock pin slew 50 ps. The threshold keeps 2 ps for the wires
# of the fill stage. Each round also reports the latest port register, which the plan
# holds at 330 ps. Upsizing the tree buffers and clock gates over the late port registers,
# or splitting their leaves, made those registers later in every trial, because the delay
# of those levels lies in their wires and the larger inputs load the level above.
set port_limit 328.0
set head_early 13.0
set head_late 6.0
set downsize_ladder {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# The midpoint of the early and late rising arrival at SS, as the port budgets count it
proc slow_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { [regexp {\(clk_mc \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Registers fed from an AXI or channel port through repeaters, or feeding one
proc port_register_names { block } {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { ![regexp {^(axi|ch)[0-9]} [$bterm getName]] || $net eq "NULL" } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set nets [list $net]
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { $input == [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(SDF|DFF)} $master] } {
          dict set registers [$inst getName] 1
        } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if { $other_net ne "NULL" && $other_net ne $net && \
                 (($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])) } {
              lappend nets $other_net
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

set port_names [port_register_names $block]
set head_names {}
foreach inst [$block getInsts] {
  if { [regexp {^g_port\[[0-7]\]\.u_port\.u_rob\.(head|slot_valid)\[} [string map {\\ ""} [$inst getName]]] && \
       [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    lappend head_names [$inst getName]
  }
}
puts "head loop ECO: [llength $port_names] port registers, [llength $head_names] head loop registers"

for { set round 1 } { $round <= 3 } { incr round } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
  read_spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
  set_mode func

  # Measure every register, then the two groups
  set times {}
  foreach pin [all_registers -rise_clock clk_mc -edge_triggered -clock_pins] {
    if { [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      set time [slow_arrival $pin]
      if { $time ne "" } {
        lappend times $time
      }
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  set late_cells [dict create]
  set latest_port 0.0
  foreach name $port_names {
    set time [slow_arrival [get_pins "$name/CLK"]]
    if { $time eq "" } {
      continue
    }
    set latest_port [expr { max($latest_port, $time) }]
    if { $time > $port_limit } {
      set driver [net_driver [[[$block findInst $name] findITerm CLK] getNet]]
      if { $driver ne "NULL" } {
        dict set late_cells [$driver getName] 1
      }
    }
  }
  set leaves [dict create]
  foreach name $head_names {
    set time [slow_arrival [get_pins "$name/CLK"]]
    if { $time eq "" } {
      continue
    }
    set driver [net_driver [[[$block findInst $name] findITerm CLK] getNet]]
    if { $driver ne "NULL" } {
      dict lappend leaves [$driver getName] [expr { $time - $mean }]
    }
  }
  set early_leaves {}
  set head_range [list 1e9 -1e9]
  dict for {leaf errors} $leaves {
    set earliest [tcl::mathfunc::min {*}$errors]
    set latest [tcl::mathfunc::max {*}$errors]
    set head_range [list [expr { min([lindex $head_range 0], $earliest) }] [expr { max([lindex $head_range 1], $latest) }]]
    if { $earliest < -$head_early } {
      lappend early_leaves [list $leaf $earliest $latest]
    }
  }
  puts [format "head loop ECO round %d: mean %.1f ps, latest port register %.1f ps, %d clock cells feed port registers after %.1f ps; head loop %+.1f to %+.1f ps, %d leaves early" \
    $round $mean $latest_port [dict size $late_cells] $port_limit {*}$head_range [llength $early_leaves]]
  if { [llength $early_leaves] == 0 } {
    break
  }
  if { $round == 3 } {
    puts "head loop ECO: giving up after three rounds"
    break
  }

  global_route -start_incremental
  set touched {}
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations $inst [$inst getLocation]
  }
  foreach entry $early_leaves {
    lassign $entry name earliest latest
    set cell [$block findInst $name]
    set old [[$cell getMaster] getName]
    set index [lsearch $downsize_ladder $old]
    set slew [net_worst_slew [[$cell findITerm Y] getNet] $clock_iterm_set]
    if { $index < 0 || $index == [llength $downsize_ladder] - 1 || $latest > $head_late || $slew >= 50.0 } {
      puts [format "head loop ECO: head loop leaf %s (%s) at %+.1f/%+.1f ps, slew %.1f ps, is left" $name $old $earliest $latest $slew]
      continue
    }
    set new [lindex $downsize_ladder [expr { $index + 1 }]]
    $cell swapMaster [[ord::get_db] findMaster $new]
    lappend touched {*}[inst_nets $cell]
    puts [format "head loop ECO: head loop leaf %s at %+.1f/%+.1f ps from %s to %s" $name $earliest $latest $old $new]
  }
  if { [llength $touched] == 0 } {
    global_route -end_incremental
    puts "head loop ECO: nothing left to change"
    break
  }

  # Legalize and reroute the touched nets
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $locations $inst] && [dict get $locations $inst] ne [$inst getLocation] } {
      lappend touched {*}[inst_nets $inst]
      incr moved
    }
  }
  global_route -end_incremental
  set touched [lsort -unique $touched]
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "head loop ECO: $moved cells moved, [llength $touched] nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  check_placement -verbose
}
