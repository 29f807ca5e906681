# Timing repair on the routed design

# Time both modes on extracted wires
source [file join [file dirname [info script]] modes.tcl]
set_extraction_rules_file $::env(RCX_RULES)

# Repair slew, setup and hold, then route the changes
# Global-route estimates left a few slew misses on rebuffered nets, and the shift mode's
# hold moves a little once the wires are extracted.
repair_routed_timing -rounds 3 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
check_placement -verbose
