# hagfish_chr scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds test_mode and scan_en high, so scan_clk drives both clock domains through
# the test clock muxes and every clock gate stays open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clocks low
# With test_mode high, each test clock mux (one AO22 cell) blocks the functional clock's arc.
set_case_analysis 0 [get_ports clk_mc]
set_case_analysis 0 [get_ports pclk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# Every port against scan_clk
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
