# Setup timing at the slow corner

# Load the slow views and the stage
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(TIMING_SDC)
source $::env(SET_RC_TCL)

# Estimate wires from the placement
estimate_parasitics -placement

# Report the worst paths and totals
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 1 -to [all_outputs] -digits 1
report_checks -path_delay max -group_path_count 1 -from [all_inputs] -digits 1
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
