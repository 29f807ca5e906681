# Floorplan and scan check

set project_root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set checks 0

proc result { passed message } {
  global failures checks
  incr checks
  if { $passed } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Read the flow settings
set settings [dict create]
set config [open [file join $project_root flow config.mk]]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach { name expected } {
  MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M6
  SCAN_CHAINS 16 CORE_UTILIZATION 47 CORE_ASPECT_RATIO 0.5
} {
  set value [expr { [dict exists $settings $name] ? [dict get $settings $name] : "unset" }]
  result [expr { $value == $expected }] "setting $name is $value, expected $expected"
}

# Read the layout
set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro [dict get $settings MACRO_NAMES] {
  read_lef [file join $platform lef $macro.lef]
}
if { ![info exists ::env(DEF_FILE)] || ![file exists $::env(DEF_FILE)] } {
  puts "FAIL  no DEF_FILE to check"
  exit 1
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
set core_height [expr { ([$core yMax] - [$core yMin]) / double($dbu) }]
set column_width [expr { $core_width / 8.0 }]

# Check the outline
set ratio [expr { $core_width / $core_height }]
result [expr { abs($ratio - 2.0) < 0.05 }] [format "core is %.2f x %.2f um, width over height %.3f" \
  $core_width $core_height $ratio]

# Check the utilization
# The outline was sized at RTL freeze for 47% from the netlist's cells, each flop counted
# as its scan flop, and the macros. The cells that the placement adds (tap and boundary
# cells, port buffers, repair buffers) come on top of that, so they are counted apart and
# reported. Changes after the freeze fill the fixed outline further, up to what a netlist
# at the specification's size limit (1.5 times the planned 104,000 cells) would give: the
# frozen netlist's 132,416 cells scaled to 156,000.
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  } elseif { [regexp {^(TAP_|PHY_|input[0-9]|output[0-9]|rebuffer[0-9]|split[0-9]|wire[0-9]|max_length[0-9]|max_cap[0-9]|load_slew[0-9])} [$inst getName]] } {
    set added_area [expr { $added_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { $core_width * $core_height }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set macro_share [expr { 100.0 * $macro_area / $core_area }]
set ceiling [expr { $macro_share + (47.0 - $macro_share) * 1.5 * 104000 / 132416 }]
result [expr { $utilization >= 44.0 && $utilization <= $ceiling }] \
  [format "utilization of the netlist's cells %.1f%% (cells %.0f um2, macros %.0f um2), expected 44%% to %.1f%%" \
  $utilization $cell_area $macro_area $ceiling]
set placed [expr { 100.0 * ($cell_area + $added_area + $macro_area) / $core_area }]
puts [format "NOTE  placement added %.0f um2 of taps and buffers, %.1f%% with them" $added_area $placed]

# Check the macros
# A macro's pins are on its left edge in R0, so R0 and MX face west and MY and R180 east.
set halo_x [expr { round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
result [expr { [llength $macros] == 24 }] "[llength $macros] macros, expected 24"
set blockages [lmap blockage [$block getBlockages] {
  if { ![$blockage isSoft] } { continue }
  $blockage getBBox
}]
set macro_rows {}
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set facing [expr { $orient in {R0 MX} ? "west" : "east" }]
  set pin_edge [expr { $facing == "west" ? [$box xMin] : [$box xMax] }]
  set column [expr { int((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / ($column_width * $dbu)) }]
  set column_middle [expr { [$core xMin] + ($column + 0.5) * $column_width * $dbu }]
  set toward [expr { $column_middle < $pin_edge ? "west" : "east" }]
  if { [regexp {g_port\\?\[([0-9]+)\\?\].*u_ram_(low|high)} $name -> owner half] } {
    set row reorder
  } elseif { [regexp {g_channel\\?\[([0-9]+)\\?\]} $name -> owner] } {
    set row queue
  } else {
    set row unknown
    set owner -1
  }
  dict lappend macro_rows $row [$box yMin]
  result [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] \
    "$name is fixed ([$inst getPlacementStatus])"
  result [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }] \
    "$name lies inside the core"
  result [expr { $column == $owner }] "$name ($row) sits in column $column, expected $owner"
  result [expr { $facing == $toward }] "$name ($orient) faces $facing toward its column's logic"

  # Check the keep-outs
  set intruders 0
  set x_low [expr { [$box xMin] - $halo_x }]
  set x_high [expr { [$box xMax] + $halo_x }]
  set y_low [expr { [$box yMin] - $halo_y }]
  set y_high [expr { [$box yMax] + $halo_y }]
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] isBlock] || ![$cell isPlaced] } {
      continue
    }
    set cell_box [$cell getBBox]
    if { [$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high && [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high } {
      incr intruders
    }
  }
  result [expr { $intruders == 0 }] "$name keep-out holds $intruders cells"
  set guarded 0
  foreach blockage $blockages {
    if { [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax] && \
         ([$blockage xMax] >= $pin_edge - $halo_x - 1 && [$blockage xMin] <= $pin_edge + $halo_x + 1) } {
      set guarded 1
    }
  }
  result $guarded "$name pin edge has a soft keep-out for hold buffers"
}
foreach row {reorder queue} {
  set heights [lsort -unique [dict get $macro_rows $row]]
  result [expr { [llength $heights] == 1 }] "$row macros form one row"
}
result [expr { [lindex [dict get $macro_rows reorder] 0] > [lindex [dict get $macro_rows queue] 0] }] \
  "reorder row lies above the queue row"

# Check the rows beside macros
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] < 14 * $dbu } {
    incr short_rows
  }
}
result [expr { $short_rows == 0 }] "$short_rows row segments narrower than 14 um"

# Check the pins
set misplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    puts "FAIL  pin $name is not placed"
    incr misplaced
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set column [expr { int(($x - [$core xMin]) / ($column_width * $dbu)) }]
  if { [regexp {^axi([0-7])_} $name -> owner] } {
    set good [expr { [$box yMax] == [$die yMax] && $layer in {M5 M7} && $column == $owner }]
    set expected "north edge on M5 or M7 in column $owner"
  } elseif { [regexp {^ch([0-7])_} $name -> owner] } {
    set good [expr { [$box yMin] == [$die yMin] && $layer in {M5 M7} && $column == $owner }]
    set expected "south edge on M5 or M7 in column $owner"
  } else {
    set good [expr { [$box xMin] == [$die xMin] && $layer in {M4 M6} }]
    set expected "west edge on M4 or M6"
  }
  if { !$good } {
    puts [format "FAIL  pin %s at (%.3f, %.3f) on %s, expected %s" $name \
      [expr { $x / double($dbu) }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] $layer $expected]
    incr misplaced
  }
}
result [expr { $misplaced == 0 }] "$misplaced pins off their side, layer or column"

# Check the supply layers
set high_supply 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > 7 } {
        incr high_supply
      }
    }
  }
}
result [expr { $high_supply == 0 }] "$high_supply supply shapes above M7"

# Find the clock ports behind a net
proc clock_sources { net } {
  if { [info exists ::clock_sources($net)] } {
    return $::clock_sources($net)
  }
  set ::clock_sources($net) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { ![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $master_name] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
        continue
      }
      if { [regexp {^ICG} $master_name] && [[$input getMTerm] getName] != "CLK" } {
        continue
      }
      lappend sources {*}[clock_sources [$input getNet]]
    }
  }
  set ::clock_sources($net) [lsort -unique $sources]
  return $::clock_sources($net)
}

proc domain { inst } {
  set sources [clock_sources [[$inst findITerm CLK] getNet]]
  if { "pclk" in $sources && "clk_mc" ni $sources } {
    return pclk
  } elseif { "clk_mc" in $sources && "pclk" ni $sources } {
    return clk_mc
  }
  return unknown
}

# Follow a net through buffers and inverters to its scan inputs and scan ports
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_out\[} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^SDF} $master_name] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|INV|HB)} $master_name] && [$iterm isInputSignal] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Tell whether a register captures from another domain
proc captures_crossing { inst own_domain } {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] in {mc_rst_n presetn} } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if { [[$driver getMaster] isBlock] } {
        continue
      }
      if { [regexp {^(SDF|DFF)} $master_name] } {
        if { [domain $driver] != $own_domain } {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] } {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 0
}

# Check the scan flops
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^SDF} $master_name] } {
    dict set scan_flops $inst 0
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    incr plain
  }
}
result [expr { $plain == 0 }] "$plain registers are not scan flops, [dict size $scan_flops] are"

# Trace the chains
set chain_count [dict get $settings SCAN_CHAINS]
set pclk_chains 0
set pclk_total 0
dict for { inst unused } $scan_flops {
  if { [domain $inst] == "pclk" } {
    incr pclk_total
  }
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in == "NULL" } {
    result 0 "chain $chain has no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last NULL
  set ending ""
  while { 1 } {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if { [llength $ports] > 0 } {
      set ending [lindex $ports 0 1]
    }
    if { [llength $flops] != 1 } {
      break
    }
    set inst [lindex $flops 0 1]
    if { [dict get $scan_flops $inst] != 0 } {
      set ending "a loop at [$inst getName]"
      break
    }
    dict set scan_flops $inst [expr { $chain + 1 }]
    dict set domains [domain $inst] 1
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  result [expr { $ending == "scan_out\[$chain\]" && $length > 0 }] \
    "chain $chain runs scan_in\[$chain\] to $ending through $length flops in [dict keys $domains]"
  if { [dict keys $domains] == "pclk" } {
    incr pclk_chains
    result [expr { $length == $pclk_total }] "pclk chain $chain holds $length of the $pclk_total pclk flops"
  } else {
    result [expr { [dict keys $domains] == "clk_mc" }] "chain $chain holds one domain"
  }
  if { $last != "NULL" } {
    set domain_name [lindex [dict keys $domains] 0]
    result [expr { ![captures_crossing $last $domain_name] }] \
      "chain $chain does not end on a synchronizer input ([$last getName])"
  }
}
result [expr { $pclk_chains == 1 }] "$pclk_chains chains for the pclk registers, expected 1"
set unchained 0
dict for { inst chain } $scan_flops {
  if { $chain == 0 } {
    incr unchained
  }
}
result [expr { $unchained == 0 }] "$unchained scan flops on no chain"

puts "$checks checks, $failures failed"
if { $failures > 0 } {
  puts "Floorplan check FAILED"
  exit 1
}
puts "Floorplan check passed"
exit 0
