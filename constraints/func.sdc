# hagfish_chr functional mode

source /opt/signoff/sdc.tcl

# clk_mc
create_clock -name clk_mc -period 937 [get_ports clk_mc]
set_clock_uncertainty -setup 28 [get_clocks clk_mc]
set_clock_uncertainty -hold 8 [get_clocks clk_mc]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds test_mode and scan_en low, so both test clock muxes pass the
# functional clocks and the clock gates obey their enables alone.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the idle scan_clk low
# With test_mode low, each test clock mux (one AO22 cell) blocks scan_clk's arc anyway.
set_case_analysis 0 [get_ports scan_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [get_ports -filter "direction == output" axi*]
set_load 4 [get_ports -filter "direction == output" ch*]
set_load 6 [get_ports -filter "direction == output" apb_*]
set_load 6 [get_ports scan_out*]

# AXI ports
set mc_outside [at_mean_arrival clk_mc]
set_input_delay {*}$mc_outside -max 420 [get_ports -filter "direction == input" axi*]
set_input_delay {*}$mc_outside -min 0 [get_ports -filter "direction == input" axi*]
set_output_delay {*}$mc_outside -max 420 [get_ports -filter "direction == output" axi*]
set_output_delay {*}$mc_outside -min 0 [get_ports -filter "direction == output" axi*]

# Channel ports
set_input_delay {*}$mc_outside -max 375 [get_ports -filter "direction == input" ch*]
set_input_delay {*}$mc_outside -min 0 [get_ports -filter "direction == input" ch*]
set_output_delay {*}$mc_outside -max 375 [get_ports -filter "direction == output" ch*]
set_output_delay {*}$mc_outside -min 0 [get_ports -filter "direction == output" ch*]

# APB port
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_outside -max 5000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -min 0 [get_ports -filter "direction == output" apb_*]

# Resets
# The reset pins are asynchronous and enter through two-flop synchronizers in their own
# domains, so each is bounded by one clk_mc period and has no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_ports mc_rst_n] -to [get_cells u_mc_reset.capture*]
set_false_path -hold -from [get_ports mc_rst_n] -to [get_cells u_mc_reset.capture*]
set_max_delay 937 -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_apb_reset.capture*]
set_false_path -hold -from [get_ports presetn] -to [get_cells u_apb_reset.capture*]

# APB to clk_mc
# The apply request enters clk_mc through a two-flop synchronizer. Bound it by one clk_mc
# period and drop its hold check, because the clocks are asynchronous.
set_max_delay 937 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_cfg.u_request_sync.capture*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_cfg.u_request_sync.capture*]

# The staging register holds still from the request until the acknowledge has fallen, and
# clk_mc loads it only on the synchronized request. Bound it like the request.
set_max_delay 937 -ignore_clock_latency -from [get_cells u_apb.stage_*] -to [get_clocks clk_mc]
set_false_path -hold -from [get_cells u_apb.stage_*] -to [get_clocks clk_mc]

# clk_mc to APB
# The acknowledge and LOADED return through two-flop synchronizers in the APB domain.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_cells {u_cfg.u_acknowledge_sync.capture* u_cfg.u_loaded_sync.capture*}]
set_false_path -hold -from [get_clocks clk_mc] -to [get_cells {u_cfg.u_acknowledge_sync.capture* u_cfg.u_loaded_sync.capture*}]

# Scan ports
# scan_in and scan_out carry shift data alone, and scan_en keeps them from the registers
# in this mode. Once the chains are stitched, bound them by one clk_mc period like
# asynchronous pins, with no hold check, because the pclk chain shares them with the
# clk_mc chains. Before stitching they reach nothing, and nothing is set.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]
if {$stitched} {
    set_max_delay 937 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay 937 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}
