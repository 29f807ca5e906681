# Liberty model against the routed design

foreach name {MODEL_FILE CORNER WORK_DIR REPORT_FILE TOLERANCE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)
set sample_file [file join $::env(WORK_DIR) design_timing_$corner.csv]
set wrapper_file [file join $::env(WORK_DIR) model_top.v]
foreach path [list $::env(MODEL_FILE) $sample_file $wrapper_file [file join $::env(WORK_DIR) model_$corner.sdc]] {
  if { ![file exists $path] || [file size $path] == 0 } {
    puts "FAIL  no file at $path"
    exit 1
  }
}
source [file join [file dirname [info script]] sample_timing.tcl]
puts "model_check: [file tail $::env(MODEL_FILE)] against the routed design at $corner, tolerance $tolerance ps"

# Read the model inside a wrapper with the block's ports
read_liberty $::env(MODEL_FILE)
read_verilog $wrapper_file
link_design hagfish_chr_check

# Take over the block's clocks and its global derates
# The model's clock to output arcs carry no derate, while its setup and hold arcs hold
# the block's own, so the chip derates the model like any other cell.
set sdc_file [file join $::env(WORK_DIR) model_$corner.sdc]
set channel [open $sdc_file]
set clocks 0
set derates 0
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*create_clock\s} $line] } {
    eval $line
    incr clocks
  } elseif { [regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s*$} $line] } {
    eval $line
    incr derates
  }
}
close $channel
if { $clocks != 2 || $derates != 2 } {
  puts "FAIL  $clocks clocks and $derates global derates in $sdc_file, expected two of each"
  exit 1
}
set_propagated_clock [all_clocks]

# Read the routed design's figures
set channel [open $sample_file]
gets $channel
set sample {}
set design [dict create]
while { [gets $channel line] >= 0 } {
  lassign [split $line ,] group port direction clock late early
  lappend sample [list $group $port $direction]
  dict set design $port [list $late $early]
}
close $channel
constrain_sample $sample

# Compare each port
# Inputs are held to their setup and hold slack, outputs to their late and early clock
# to output.
set report [open $::env(REPORT_FILE) w]
puts $report "group,port,direction,check,design_ps,model_ps,difference_ps,result"
set failures 0
set judged [dict create]
foreach row $sample {
  lassign $row group port direction
  lassign [dict get $design $port] design_late design_early
  lassign [port_slacks $port $direction] model_late model_early
  if { $direction eq "input" } {
    set checks [list setup $design_late $model_late hold $design_early $model_early]
  } else {
    set checks [list clock_to_output $design_late $model_late early_clock_to_output $design_early $model_early]
  }
  foreach {check design_slack model_slack} $checks {
    if { $design_slack eq "" && $model_slack eq "" } {
      puts $report "$group,$port,$direction,$check,,,,no path"
      continue
    }
    if { $design_slack eq "" || $model_slack eq "" } {
      set result FAIL
      set difference ""
    } else {
      set difference [format %.1f [expr { $model_slack - $design_slack }]]
      set result [expr { abs($difference) <= $tolerance ? "PASS" : "FAIL" }]
    }
    dict incr judged $group,$direction
    if { $result eq "FAIL" } {
      incr failures
      puts [format "FAIL  %-24s %-22s slack %s ps in the design, %s ps in the model" $port $check $design_slack $model_slack]
    }
    puts $report "$group,$port,$direction,$check,$design_slack,$model_slack,$difference,$result"
  }
}
close $report

# Fail where a group was not judged
foreach group {axi ch apb} {
  foreach direction {input output} {
    set count [expr { [dict exists $judged $group,$direction] ? [dict get $judged $group,$direction] : 0 }]
    puts "model_check: $group ${direction}s, $count figures judged"
    if { $count < 4 } {
      puts "FAIL  too few $group ${direction}s with a path"
      incr failures
    }
  }
}
if { $failures } {
  puts "model_check: $failures figures outside $tolerance ps, see $::env(REPORT_FILE)"
  exit 1
}
puts "model_check: PASS, every judged figure within $tolerance ps"
exit 0
