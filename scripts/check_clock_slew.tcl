# Clock pin slew of the routed design

# The limit is the sign-off command's bar for ASAP7, 60 ps at TT. At SS and FF the figures
# are reported against no limit, so that the tree is seen at every corner.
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

foreach name {DEF_FILE SPEF_FILE FLOW_HOME SDC_FILE MODE CORNER} {
  if { ![info exists ::env($name)] } {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach name {DEF_FILE SPEF_FILE SDC_FILE} {
  if { ![file exists $::env($name)] } {
    puts "FAIL  no file at $::env($name)"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set limit 60.0
set platform [file join $::env(FLOW_HOME) platforms asap7]
suppress_message STA 1212
puts "check_clock_slew: $mode mode at $corner, $::env(SDC_FILE) on $::env(DEF_FILE)"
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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join $platform setRC.tcl]
read_spef $::env(SPEF_FILE)

# Find the longest slew in each group of clock pins
proc worst_slew { pins } {
  set worst 0.0
  set where ""
  set timed 0
  foreach pin $pins {
    set counted 0
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if { [string is double -strict $slew] } {
        set counted 1
        if { $slew > $worst } {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
    incr timed $counted
  }
  return [list $worst $where $timed]
}

set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend flop_pins $pin
  }
}
set gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_pins [get_pins [get_full_name $cell]/CLK]
}
set groups [list \
  registers $flop_pins \
  clock_gates $gate_pins \
  register_files [concat [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]]]
set minimum {registers 30000 clock_gates 100 register_files 48}
foreach {name pins} $groups {
  lassign [worst_slew $pins] worst where timed
  if { $timed < [dict get $minimum $name] } {
    result 0 "$mode $corner: only $timed $name clock pins have a slew"
    continue
  }
  if { $corner ne "TT" } {
    puts [format "INFO  %s %s: %s, %d pins, longest slew %.1f ps at %s" $mode $corner $name $timed $worst $where]
    continue
  }
  result [expr { $worst <= $limit }] [format "%s %s: %s, %d pins, longest slew %.1f ps (limit %.0f) at %s" \
    $mode $corner $name $timed $worst $limit $where]
}

if { $failures } {
  puts "check_clock_slew: $mode mode at $corner FAILED"
  exit 1
}
puts "check_clock_slew: $mode mode at $corner passed"
exit 0
