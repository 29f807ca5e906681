# Timing model of the block at one corner

source [file join [file dirname [info script]] load_layout.tcl]
require_env {OUT_DIR WORK_DIR SDC_FILE SPEF_FILE}
require_file $::env(SDC_FILE)
set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $out_dir $work_dir
set start [clock seconds]

# Drop the drivers and the port budgets from the constraints
# The timer counts the clock port's driving cell into every arc of the model, and the
# model replaces the port budgets by its own arcs. The mean-arrival lookups go with the
# budgets, because each one is a full timing update.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set kept {}
set dropped 0
foreach line $lines {
  if { [regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]
       || [regexp {at_mean_arrival} $line] } {
    incr dropped
    continue
  }
  lappend kept $line
}
set model_sdc [file join $work_dir model_$corner.sdc]
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink
puts "views: $dropped lines of [file tail $::env(SDC_FILE)] left out of [file tail $model_sdc]"
read_sdc $model_sdc

# Write the model
set library_file [file join $out_dir hagfish_chr_$corner.lib]
puts "views: writing $library_file"
write_timing_model -library_name hagfish_chr_$corner -cell_name hagfish_chr $library_file
require_file $library_file
puts "views: model written in [expr { [clock seconds] - $start }] s"

# Measure the port registers and the sample of the model check
source [file join [file dirname [info script]] port_latency.tcl]
source [file join [file dirname [info script]] sample_timing.tcl]
write_design_sample [file join $work_dir design_timing_$corner.csv] [file join $work_dir model_top.v]
puts "views: $corner done in [expr { [clock seconds] - $load_start }] s"
