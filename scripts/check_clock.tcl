# Clock insertion and skew plan check

# The limits hold at SS. At another corner, set by CORNER, the same figures are reported
# against no limit.
set failures 0
set corner SS
if { [info exists ::env(CORNER)] } {
  set corner $::env(CORNER)
}

proc result { passed message } {
  global failures corner
  if { $corner ne "SS" } {
    puts "INFO  $corner $message"
  } elseif { $passed } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Read the layout at the chosen corner
foreach name {DEF_FILE FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "FAIL  $name is not set"
    exit 1
  }
}
if { ![file exists $::env(DEF_FILE)] } {
  puts "FAIL  no layout at $::env(DEF_FILE)"
  exit 1
}
set project [file normalize [file join [file dirname [info script]] ..]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
puts "check_clock: reading $::env(DEF_FILE) at $corner"
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
set read 0
foreach {group issue suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
  foreach vt {LVT RVT SLVT} {
    set library [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib$suffix]
    if { [file exists $library] } {
      read_liberty $library
      incr read
    }
  }
}
if { $read != 15 } {
  puts "FAIL  $read Liberty files for $corner, expected 15"
  exit 1
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef [file join $platform lef $macro.lef]
  read_liberty [file join $platform lib NLDM $macro.lib]
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file join $project constraints func.sdc]
source [file join $platform setRC.tcl]
if { [info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)] } {
  puts "check_clock: parasitics from $::env(SPEF_FILE)"
  read_spef $::env(SPEF_FILE)
} else {
  puts "check_clock: parasitics estimated from the placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Clock arrival at a pin
# The midpoint of the early and late rising arrival, as the port budgets count it.
proc clock_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Find the arrival at every clk_mc sink
# Registers are the rising-edge flops. Clock gates drive the tree and are no sinks, and
# the register files are checked by group below.
set register_arrival [dict create]
set register_pin [dict create]
foreach pin [all_registers -rise_clock clk_mc -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { ![regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
    continue
  }
  set time [clock_arrival $pin]
  if { $time ne "" } {
    dict set register_arrival [get_property $cell full_name] $time
    dict set register_pin [get_property $cell full_name] [get_full_name $pin]
  }
}
set register_count [dict size $register_arrival]
if { $register_count < 1000 } {
  puts "FAIL  only $register_count clk_mc registers are clocked, so the tree is missing"
  exit 1
}
set register_mean [mean [dict values $register_arrival]]
puts [format "check_clock: %d clk_mc registers, mean arrival %.1f ps" $register_count $register_mean]

# Check every sink against the cap
set latest_name ""
set latest 0.0
dict for {name time} $register_arrival {
  if { $time > $latest } {
    set latest $time
    set latest_name $name
  }
}
set macro_arrival [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach port {rclk wclk} {
    set time [clock_arrival [get_pins [$inst getName]/$port]]
    if { $time eq "" } {
      result 0 "[$inst getName]/$port has no clk_mc arrival"
      continue
    }
    dict set macro_arrival [string map {\\ ""} [$inst getName]]/$port $time
    if { $time > $latest } {
      set latest $time
      set latest_name [$inst getName]/$port
    }
  }
}
result [expr { $latest <= 350.0 }] [format "latest clk_mc sink %.1f ps (limit 350) at %s" $latest $latest_name]

# Find the port registers
# Each AXI and channel input leads through buffers to a register, and each output is
# driven through buffers from one.
proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { ![regexp {^(axi|ch)[0-9]} [$bterm getName]] || $net eq "NULL" } {
    continue
  }
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal] } {
        continue
      }
      if { [$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal] } {
        continue
      }
      if { [is_register $inst] } {
        dict set port_registers [string map {\\ ""} [$inst getName]] 1
      } elseif { [is_repeater $inst] } {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if { $other_net eq "NULL" || $other_net eq $net } {
            continue
          }
          if { ([$bterm getIoType] eq "INPUT" && [$other isOutputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$other isInputSignal]) } {
            lappend nets $other_net
          }
        }
      }
    }
  }
}
set port_times {}
set outside 0
dict for {name flag} $port_registers {
  if { ![dict exists $register_arrival $name] } {
    continue
  }
  set time [dict get $register_arrival $name]
  lappend port_times $time
  if { $time < 250.0 || $time > 330.0 } {
    incr outside
    if { $outside <= 5 } {
      puts [format "      %s at %.1f ps" $name $time]
    }
  }
}
if { [llength $port_times] < 1000 } {
  result 0 "only [llength $port_times] port registers found"
} else {
  result [expr { $outside == 0 }] [format "%d port registers from %.1f to %.1f ps, %d outside 250 to 330 ps" \
    [llength $port_times] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $outside]
}

# Check the port registers against the register mean
# Sign-off holds the registers on port paths within 5% of the period (or 30 ps, whichever
# is more) of the mean arrival that the port budgets count from.
set period 937.0
set window [expr { max(0.05 * $period, 30.0) }]
if { [llength $port_times] >= 1000 } {
  set early [expr { [tcl::mathfunc::min {*}$port_times] - $register_mean }]
  set late [expr { [tcl::mathfunc::max {*}$port_times] - $register_mean }]
  result [expr { -$early <= $window && $late <= $window }] \
    [format "port registers from %+.1f to %+.1f ps of the register mean (window %.1f ps)" $early $late $window]
}

# Check every sink of each skew plan group against its plan
# Each sink must land within 15 ps of the register mean plus its group's offset. A group
# whose mean is on plan can still hold a west macro that is early and an east one that is late.
proc check_group { name offset sinks } {
  global register_mean corner
  if { [dict size $sinks] == 0 } {
    result 0 "$name has no sinks"
    return
  }
  set planned [expr { $register_mean + $offset }]
  set earliest {"" 1e9}
  set latest {"" -1e9}
  set missed 0
  dict for {pin time} $sinks {
    set error [expr { $time - $planned }]
    if { $error < [lindex $earliest 1] } {
      set earliest [list $pin $error]
    }
    if { $error > [lindex $latest 1] } {
      set latest [list $pin $error]
    }
    if { abs($error) > 15.0 } {
      incr missed
    }
  }
  set mean_offset [expr { [mean [dict values $sinks]] - $register_mean }]
  set summary [format "%s: %d sinks, plan %.1f ps (offset %+d), mean offset %+.1f ps, earliest %+.1f ps at %s, latest %+.1f ps at %s" \
    $name [dict size $sinks] $planned $offset $mean_offset \
    [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
  if { $corner eq "SS" } {
    append summary ", $missed beyond 15 ps"
  }
  result [expr { $missed == 0 }] $summary
}

set groups {
  {reorder_read  -60 {^g_port\[[0-7]\]\.u_port\.u_rob\.u_ram_(low|high)\.u_macro/rclk$}}
  {reorder_write -40 {^g_port\[[0-7]\]\.u_port\.u_rob\.u_ram_(low|high)\.u_macro/wclk$}}
  {queue_read    -60 {^g_channel\[[0-7]\]\.u_channel\.u_queue_ram\.u_macro/rclk$}}
  {queue_write   -40 {^g_channel\[[0-7]\]\.u_channel\.u_queue_ram\.u_macro/wclk$}}
}
foreach group $groups {
  lassign $group name offset pattern
  set sinks [dict create]
  dict for {pin time} $macro_arrival {
    if { [regexp $pattern $pin] } {
      dict set sinks $pin $time
    }
  }
  check_group $name $offset $sinks
}

set head_sinks [dict create]
dict for {name time} $register_arrival {
  if { [regexp {^g_port\[[0-7]\]\.u_port\.u_rob\.(head|slot_valid)\[} $name] } {
    dict set head_sinks [dict get $register_pin $name] $time
  }
}
check_group head_loop 0 $head_sinks

if { $failures } {
  puts "check_clock: $failures checks failed"
  exit 1
}
if { $corner ne "SS" } {
  puts "check_clock: figures at $corner reported, no limit applied"
} else {
  puts "check_clock: all checks passed"
}
exit 0
