# hagfish_chr synthesis

set top hagfish_chr
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir/reports
set_thread_count 8

# Read the slow-corner cells, LVT first for the units and the flops
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}

# Read the register files last, as black boxes with their typical views
read_liberty $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

# Read the layers and cell outlines for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_64x64.lef $lef_dir/fakeregfile_128x64.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar the cells that the layout flow bars, and every flop without a scan twin
# Only rising-edge DFFHQN flops in LVT are left, because the layout swaps each of them
# for the SDFH flop of the same size. DFFHQx4 has a true output and no such twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top $sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Synthesize
synthesize -effort high -provable -stages $out_dir/stages

# Write the netlist and the register record
write_netlist $out_dir/$top.v
write_register_record $out_dir/reports/registers.tsv

# Report results, cells and paths
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_check_types > $out_dir/reports/design_rules.txt

# Count logic cells, flops, threshold flavors and area
set logic 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeregfile* $master]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[get_property $cell is_buffer] || [string match TIE* $master]} {
        continue
    }
    incr logic
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set summary [open $out_dir/reports/summary.txt w]
puts $summary "logic_cells $logic"
puts $summary "flops $flops"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $logic}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary
puts "logic cells $logic, flops $flops, SLVT $slvt, cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
