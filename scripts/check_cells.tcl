# Hold-fix, threshold voltage and utilization check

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

# Read the layout
foreach name {DEF_FILE FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "FAIL  $name is not set"
    exit 1
  }
}
if { ![file exists $::env(DEF_FILE)] } {
  puts "FAIL  no layout at $::env(DEF_FILE)"
  exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
puts "check_cells: reading $::env(DEF_FILE)"
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef [file join $platform lef $macro.lef]
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cells by kind
# Hold-fix cells are the buffers and delay cells that hold repair named. Fill, decap and
# tap cells take no part in the standard-cell area.
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_count
  }
  if { [regexp {^hold[0-9]} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
}
if { $cell_count == 0 } {
  puts "FAIL  the layout has no standard cells"
  exit 1
}
puts [format "check_cells: %d standard cells, %.0f um2" $cell_count $cell_area]

# Check the shares
set hold_share [expr { 100.0 * $hold_area / $cell_area }]
result [expr { $hold_share < 10.0 }] [format "hold-fix cells %d, %.0f um2, %.1f%% of cell area (limit 10%%)" \
  $hold_count $hold_area $hold_share]
set slvt_share [expr { 100.0 * $slvt_count / $cell_count }]
result [expr { $slvt_share <= 35.0 }] [format "SLVT cells %d, %.1f%% of cells (limit 35%%)" $slvt_count $slvt_share]

# Report the core utilization
# The floorplan sizes the core for 47% of cells and macros, and routing needs some of the
# rest. Above 70% the rows leave no room for repair.
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
result [expr { $utilization <= 70.0 }] [format "core utilization %.1f%% of %.0f um2 (limit 70%%)" $utilization $core_area]

if { $failures } {
  puts "check_cells: $failures checks failed"
  exit 1
}
puts "check_cells: all checks passed"
exit 0
