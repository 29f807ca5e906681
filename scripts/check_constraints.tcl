# Constraint coverage of the routed design in one mode
#
# Reads the final DEF at SS with the mode's SDC, as the clock tree is built, and lists
# what the timer finds unconstrained: endpoints with no required time, inputs and
# outputs with no port delay, register clock pins that no clock reaches, combinational
# loops and generated clocks without a master. Pins that case analysis makes constant
# are left out, since they switch in no path, and so are pins whose every path ends on
# a set_max_delay. Every other finding fails the check.

set failures 0

proc result { passed message } {
  global failures
  if { $passed } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

foreach name {DEF_FILE FLOW_HOME SDC_FILE MODE} {
  if { ![info exists ::env($name)] } {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach name {DEF_FILE SDC_FILE} {
  if { ![file exists $::env($name)] } {
    puts "FAIL  no file at $::env($name)"
    exit 1
  }
}
set mode $::env(MODE)
set platform [file join $::env(FLOW_HOME) platforms asap7]
suppress_message STA 1212
puts "check_constraints: $mode mode, $::env(SDC_FILE) on $::env(DEF_FILE)"
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach library [glob [file join $platform lib NLDM asap7sc7p5t_*_SS_nldm_*]] {
  if { [regexp {_(AO|OA|INVBUF|SIMPLE|SEQ)_(L|R|SL)VT_} $library] } {
    read_liberty $library
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef [file join $platform lef $macro.lef]
  read_liberty [file join $platform lib NLDM $macro.lib]
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# A pin is constant when case analysis sets it
proc constant { pin } {
  return [expr { [sta::pin_sim_logic_value $pin] in {0 1} }]
}

# A finding that a set_max_delay bounds
# Asynchronous inputs and the inserted scan ports carry no port delay: the SDC bounds
# them by set_max_delay instead, as the crossing rules ask. The timer still lists them,
# and the endpoints that they reach, so each finding is looked up here: it counts as
# bounded when every path through it that the timer finds ends on such a bound.
proc bounded { kind pin } {
  switch $kind {
    no_input_delay  { set option -from }
    no_output_delay { set option -to }
    unconstrained   { set option -to }
    default         { return 0 }
  }
  set ends [find_timing_paths $option $pin -path_delay max -group_path_count 100 -unconstrained]
  if { [llength $ends] == 0 } {
    return 0
  }
  foreach end $ends {
    if { ![$end is_path_delay] } {
      return 0
    }
  }
  return 1
}

# Collect the timer's findings by kind
# check_timing_cmd takes flags in this order: no input delay, no output delay, multiple
# clocks, unclocked registers, unconstrained endpoints, loops, generated clocks.
set kinds {
  no_input_delay   {1 0 0 0 0 0 0}
  no_output_delay  {0 1 0 0 0 0 0}
  no_clock         {0 0 0 1 0 0 0}
  unconstrained    {0 0 0 0 1 0 0}
  loops            {0 0 0 0 0 1 0}
  generated_clocks {0 0 0 0 0 0 1}
}
set pins [dict create]
foreach pin [sta::endpoints] {
  dict set pins [get_full_name $pin] $pin
}
foreach port [get_ports *] {
  dict set pins [get_full_name $port] [sta::get_port_pin $port]
}
set total 0
foreach {kind flags} $kinds {
  set found {}
  set held 0
  set bound 0
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach label [lrange $finding 1 end] {
      if { [dict exists $pins $label] } {
        set pin [dict get $pins $label]
        if { [constant $pin] } {
          incr held
          continue
        }
        if { [bounded $kind $pin] } {
          incr bound
          continue
        }
      }
      lappend found $label
    }
  }
  set found [lsort -unique $found]
  result [expr { [llength $found] == 0 }] \
    [format "%s: %s %d pins (%d constant and %d bounded by set_max_delay, left out)" \
      $mode $kind [llength $found] $held $bound]
  foreach label [lrange $found 0 9] {
    puts "      $label"
  }
  incr total [llength $found]
}

# Check the paths between clocks
# Each crossing is bounded by a set_max_delay and has its hold check removed, so every
# setup path from one clock to another must end on a bound and no hold path may remain.
set clocks [lmap clock [all_clocks] { if { [$clock is_virtual] } continue; set clock }]
foreach from $clocks {
  foreach to $clocks {
    if { $from eq $to } {
      continue
    }
    set setup [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set loose [llength [lsearch -all -not [lmap end $setup { $end is_path_delay }] 1]]
    set hold [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
    result [expr { $loose == 0 && [llength $hold] == 0 }] \
      [format "%s: %s to %s, %d setup ends, %d without a bound, %d hold ends" $mode \
        [get_name $from] [get_name $to] [llength $setup] $loose [llength $hold]]
    incr total [expr { $loose + [llength $hold] }]
  }
}

if { $failures } {
  puts "check_constraints: $mode mode FAILED, $total findings"
  exit 1
}
puts "check_constraints: $mode mode passed"
exit 0
