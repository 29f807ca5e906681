# Constraints as the timer reads them after the tree

source [file join [file dirname [info script]] load_layout.tcl]
require_env {OUT_DIR SDC_FILE MODE}
require_file $::env(SDC_FILE)
file mkdir $::env(OUT_DIR)
set sdc_file [file join $::env(OUT_DIR) $::env(MODE)_propagated.sdc]

# Read the mode's constraints with the clocks propagated
# The port budgets then refer to the register nearest the mean arrival at this corner.
puts "sdc: reading $::env(SDC_FILE) after the tree"
read_sdc $::env(SDC_FILE)
write_sdc -digits 3 $sdc_file
require_file $sdc_file
set channel [open $sdc_file]
set references [regexp -all -- {-reference_pin} [read $channel]]
close $channel
puts "sdc: $sdc_file written, $references port delays with a reference pin"
if { $references == 0 } {
  puts "FAIL  no port delay refers to a register"
  exit 1
}

# Report the mode's slack at this corner
foreach {label command} {setup {report_worst_slack -max -digits 1} tns {report_tns -digits 1} hold {report_worst_slack -min -digits 1}} {
  with_output_to_variable text $command
  puts "sdc: $::env(MODE) at $corner, $label: [string trim $text]"
}
