# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
array unset ::scan_clock_sources

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] }]
}

# Find the clock ports behind a net
# The walk goes back through every input of plain cells and through the clock pin of a
# clock gate, so a register's domain is the set of clock ports that reach it.
proc clock_sources { net } {
  if { [info exists ::scan_clock_sources($net)] } {
    return $::scan_clock_sources($net)
  }
  set ::scan_clock_sources($net) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] || [is_register [$iterm getInst]] } {
      continue
    }
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
        continue
      }
      if { [regexp {^ICG} [[$inst getMaster] getName]] && [[$input getMTerm] getName] != "CLK" } {
        continue
      }
      lappend sources {*}[clock_sources [$input getNet]]
    }
  }
  set ::scan_clock_sources($net) [lsort -unique $sources]
  return $::scan_clock_sources($net)
}

proc register_domain { inst } {
  set sources [clock_sources [[$inst findITerm CLK] getNet]]
  set apb [expr { "pclk" in $sources }]
  set core [expr { "clk_mc" in $sources }]
  if { $apb == $core } {
    utl::error FLW 30 "[$inst getName] is clocked from {$sources}, not by exactly one of pclk and clk_mc."
  }
  return [expr { $apb ? "pclk" : "clk_mc" }]
}

# Tell whether a register captures from another domain
# Its data cone reaches a register of the other clock or a raw reset pin. Such a register is
# the first stage of a synchronizer, or is qualified by one, and must not end a chain.
proc captures_crossing { inst domain } {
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
      if { [is_register $driver] } {
        if { ![[$driver getMaster] isBlock] && [register_domain $driver] != $domain } {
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

# Collect the scan flops by domain
set registers(pclk) {}
set registers(clk_mc) {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend registers([register_domain $inst]) [list $inst $x $y]
  }
}
puts "Scan: [llength $registers(clk_mc)] clk_mc and [llength $registers(pclk)] pclk scan flops"

# Read the scan pin heights
set pairs {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 31 "Chain $chain has no scan_in or scan_out port."
  }
  set box [$scan_in getBBox]
  lappend pairs [list $chain [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Give the pclk chain the pin pair nearest its registers
set apb_y 0
foreach entry $registers(pclk) {
  set apb_y [expr { $apb_y + [lindex $entry 2] }]
}
set apb_y [expr { $apb_y / max(1, [llength $registers(pclk)]) }]
set apb_chain [lindex [lsort -real -index 1 [lmap pair $pairs {
  list [lindex $pair 0] [expr { abs([lindex $pair 1] - $apb_y) }]
}]] 0 0]
set core_pairs [lsort -integer -decreasing -index 1 [lsearch -all -inline -not -index 0 $pairs $apb_chain]]

# Order a group of registers in lanes
# Lanes about 4 um tall run alternately east and west, in an even number, so each chain
# starts and ends at the west edge where its pins are.
proc serpentine { entries } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set entries [lsort -integer -decreasing -index 2 $entries]
  set top [lindex $entries 0 2]
  set bottom [lindex $entries end 2]
  set lanes [expr { 2 * max(1, round(($top - $bottom) / (8.0 * $dbu))) }]
  set per_lane [expr { double([llength $entries]) / $lanes }]
  set order {}
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set first [expr { round($lane * $per_lane) }]
    set last [expr { round(($lane + 1) * $per_lane) - 1 }]
    set members [lsort -integer -index 1 [lrange $entries $first $last]]
    if { $lane % 2 == 1 } {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

# Split the clk_mc registers into bands
# Bands are cut by height with equal counts, and the band nearest the top takes the
# highest pin pair.
set core_registers [lsort -integer -decreasing -index 2 $registers(clk_mc)]
set band_count [llength $core_pairs]
set per_band [expr { double([llength $core_registers]) / $band_count }]
set orders {}
for { set band 0 } { $band < $band_count } { incr band } {
  set first [expr { round($band * $per_band) }]
  set last [expr { round(($band + 1) * $per_band) - 1 }]
  dict set orders [lindex $core_pairs $band 0] [serpentine [lrange $core_registers $first $last]]
}
dict set orders $apb_chain [serpentine $registers(pclk)]

# Keep synchronizer inputs off the chain ends
foreach chain [dict keys $orders] {
  set order [dict get $orders $chain]
  set domain [expr { $chain == $apb_chain ? "pclk" : "clk_mc" }]
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![captures_crossing [lindex $order $index 0] $domain] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 32 "Chain $chain has no register that may end it."
  }
  set last [lindex $order $index]
  dict set orders $chain [concat [lreplace $order $index $index] [list $last]]
}

# Connect the chains
# The kit's scan flops have QN only, so the shifted data inverts at every stage.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last_x 0
  set last_y [lindex [lsearch -inline -index 0 $pairs $chain] 1]
  foreach entry $order {
    lassign $entry inst x y
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $previous
    }
    set length [expr { $length + abs($x - $last_x) + abs($y - $last_y) }]
    set last_x $x
    set last_y $y
    puts $report "$chain [$inst getName]"
  }

  # Move scan_out from its tie cell to the last stage
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out connect $previous
  if { [llength [$tied getBTerms]] == 0 } {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [regexp {^TIE} [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$tied getITerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  puts [format "Scan: chain %2d, %s, %5d flops, %.0f um" $chain \
    [expr { $chain == $apb_chain ? "pclk" : "clk_mc" }] [llength $order] [expr { $length / double($dbu) }]]
}
close $report
