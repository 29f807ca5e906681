# Parasitics of the routed design at one corner

source [file join [file dirname [info script]] load_layout.tcl]
require_env {OUT_DIR}
file mkdir $::env(OUT_DIR)
set spef_file [file join $::env(OUT_DIR) hagfish_chr_$corner.spef]
set rules [file join $platform rcx_patterns.rules]
require_file $rules

# Extract with the kit's rules
# The rules hold one model, which the flow also took for its own extraction.
puts "spef: extracting with $rules"
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef_file
require_file $spef_file
puts "spef: $spef_file written in [expr { [clock seconds] - $start }] s"
