# Timing repair after the clock tree

set block [ord::get_db_block]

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

# Delay the pclk tree to the clk_mc mean
# In shift mode scan_clk drives both trees, so the APB registers must arrive with the
# others, or every path between the two domains and the pclk chain's scan output misses
# hold. The APB port budgets count from the pclk mean and do not move.
set apb_mux [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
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

# List the tap points of the tree
# Each output of a tree buffer is a possible tap, with its arrival and place.
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  set time [clock_arrival [$inst getName]/Y]
  if { $net eq "NULL" || $time eq "" } {
    continue
  }
  set box [$inst getBBox]
  lappend taps [list $net $time [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
}
puts "post_cts: [llength $taps] taps on the clk_mc tree"

# Hang the macro clock gates at their offsets
# Each gate goes to a tap within 45 um, so that no upper level of the tree gets a long
# wire that would slow every register below it. Of those taps, the latest whose arrival
# plus the gate's own delay lands below the target is taken, or the earliest where none
# does. The gate's delay is corrected by what the timer then sees, and buffers in front
# of the gate add what is left.
set offsets {read -60.0 write -40.0}
set radius 45.0
set tolerance 6.0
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
  set nearby {}
  foreach tap $taps {
    lassign $tap net time x y
    if { abs($x - $gate_x) + abs($y - $gate_y) <= $radius } {
      lappend nearby [list $net $time]
    }
  }
  set nearby [lsort -real -index 1 $nearby]
  if { [llength $nearby] == 0 } {
    utl::error FLW 41 "No tap of the tree lies within $radius um of $gate_name."
  }
  set gate_delay 60.0
  set clock_pin [$gate findITerm CLK]

  # Choose the tap, then correct the gate's delay by what was seen
  for { set attempt 0 } { $attempt < 4 } { incr attempt } {
    set best [lindex $nearby 0]
    foreach tap $nearby {
      if { [lindex $tap 1] + $gate_delay <= $target } {
        set best $tap
      }
    }
    if { [$clock_pin getNet] ne "NULL" } {
      $clock_pin disconnect
    }
    $clock_pin connect [lindex $best 0]
    estimate_parasitics -placement
    set arrival [clock_arrival [lindex $macro_pins 0]]
    if { $arrival <= $target + $tolerance || $best eq [lindex $nearby 0] } {
      break
    }
    set gate_delay [expr { $arrival - [lindex $best 1] + 1.0 }]
  }

  # Add delay in front of the gate
  set added 0
  while { $target - $arrival > $tolerance && $added < 8 } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $gate_name/CLK] \
      -buffer_name macro_clock_delay -net_name macro_clock_delay
    estimate_parasitics -placement
    set arrival [clock_arrival [lindex $macro_pins 0]]
    incr added
  }
  puts [format "post_cts: %s %s target %.1f arrival %.1f, %d delay buffers" \
    $gate_name $kind $target $arrival $added]
}

# Read the constraints against the tree
# The port delays count from the mean clock arrival of the registers, which exists only once
# the tree is built, so the flow's own repair before this hook is skipped.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Free the delay cells
# The platform bars them from every step, but they pad hold in fewer cells than buffers do.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Delay the scan inputs
# Functional mode drops the hold checks of scan_in, so repair never sees them, but in shift
# mode each chain head needs about 60 ps at FF after a port that arrives at the mean.
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" } {
    for { set stage 0 } { $stage < 3 } { incr stage } {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [$bterm getNet] \
        -buffer_name scan_in_delay -net_name scan_in_delay
    }
  }
}

# Keep the buffers beside the ports
# Setup repair removes buffers that it finds useless, and sign-off wants one at every port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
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
