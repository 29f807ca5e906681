# Floorplan of hagfish_chr

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set columns 8

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# Sum cell and macro areas
# Every flip-flop becomes a scan flop after this step, so the utilization counts the scan
# version of each one.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  if { [regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge tail] } {
    set scan_master [$db findMaster SDF${edge}${tail}]
    set scan_growth [expr { $scan_growth + [master_area $scan_master] - [master_area $master] }]
  }
}
puts [format "Floorplan: cells %.0f um2, scan flops %.0f um2 more, macros %.0f um2" \
  $cell_area $scan_growth $macro_area]

# Size the core
# The outline was fixed at RTL freeze from the frozen netlist at 47% utilization and a 2:1
# aspect (Specification, Floorplan), so that a later change of the netlist keeps it. The
# height is a whole number of row pairs, so both supply rails end the core, and each column
# is a whole number of 0.432 um steps, where the sites and the M5 tracks line up.
set column_step 0.432
set core_height [expr { 331 * 2 * $row_height }]
set column_width [expr { 103 * $column_step }]
set core_width [expr { $columns * $column_width }]
set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "Floorplan: core %.3f x %.3f um, columns of %.3f um, utilization %.1f%%" \
  $core_width $core_height $column_width \
  [expr { 100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height) }]]

# Replace the first outline
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]] \
  -site $::env(PLACE_SITE)
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

set core_left $margin
set core_bottom $margin
set core_top [expr { $margin + $core_height }]

# Size the register bands
# The north band holds the AXI registers of one port under its pins, and the south band the
# link registers of one channel. Each is deep enough for one scan flop a pin at the placement
# density, rounded up to the 2.16 um step on which macro pins meet the M4 tracks.
set macro_step 2.16
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set flop_area [master_area $scan_flop]
set north_pins [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^axi0_}]]
set south_pins [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^ch0_}]]
set north_band [expr { $north_pins * $flop_area / ($column_width * $::env(PLACE_DENSITY)) }]
set south_band [expr { $south_pins * $flop_area / ($column_width * $::env(PLACE_DENSITY)) }]
set north_band [expr { ceil($north_band / $macro_step) * $macro_step }]
set south_band [expr { ceil($south_band / $macro_step) * $macro_step }]
puts [format "Floorplan: north band %.2f um for %d pins a column, south band %.2f um for %d" \
  $north_band $north_pins $south_band $south_pins]

# Find the macros
# Reorder buffers sit under the north band, the low half at the left edge of the port's
# column and the high half at its right edge. Queues sit on the south band, paired back to
# back across the boundaries after even columns.
set reorder_macros {}
set queue_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master_name == "fakeregfile_128x64" } {
    if { ![regexp {g_port\\?\[([0-9]+)\\?\][./]u_port[./]u_rob[./]u_ram_(low|high)[./]} $name -> port half] } {
      utl::error FLW 1 "Reorder macro $name is outside the expected hierarchy."
    }
    lappend reorder_macros [list $inst $port $half]
  } elseif { $master_name == "fakeregfile_64x64" } {
    if { ![regexp {g_channel\\?\[([0-9]+)\\?\][./]u_channel[./]u_queue_ram[./]} $name -> channel] } {
      utl::error FLW 2 "Queue macro $name is outside the expected hierarchy."
    }
    lappend queue_macros [list $inst $channel]
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 3 "Macro $name of $master_name has no place in the floorplan."
  }
}
if { [llength $reorder_macros] != 2 * $columns || [llength $queue_macros] != $columns } {
  utl::error FLW 4 "Found [llength $reorder_macros] reorder and [llength $queue_macros] queue macros."
}

# Place a macro with its pin edge facing left or right
# The kit's macros have every pin on their left edge, so MY turns the pins to the right.
proc place_facing { inst x y facing } {
  set orient [expr { $facing == "left" ? "R0" : "MY" }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place the reorder macros
set reorder_height [expr { [[[lindex $reorder_macros 0 0] getMaster] getHeight] / double($dbu) }]
set reorder_width [expr { [[[lindex $reorder_macros 0 0] getMaster] getWidth] / double($dbu) }]
set reorder_y [expr { $core_top - $north_band - $reorder_height }]
set reorder_y [expr { $core_bottom + floor(($reorder_y - $core_bottom) / $macro_step) * $macro_step }]
foreach entry $reorder_macros {
  lassign $entry inst port half
  set column_left [expr { $core_left + $port * $column_width }]
  if { $half == "low" } {
    place_facing $inst $column_left $reorder_y right
  } else {
    place_facing $inst [expr { $column_left + $column_width - $reorder_width }] $reorder_y left
  }
}

# Place the queue macros
set queue_width [expr { [[[lindex $queue_macros 0 0] getMaster] getWidth] / double($dbu) }]
set queue_y [expr { $core_bottom + $south_band }]
foreach entry $queue_macros {
  lassign $entry inst channel
  set column_left [expr { $core_left + $channel * $column_width }]
  if { $channel % 2 == 0 } {
    place_facing $inst [expr { $column_left + $column_width - $queue_width }] $queue_y left
  } else {
    place_facing $inst $column_left $queue_y right
  }
}

# Keep the pin edges free for hold buffers
# Each macro input is expected to need about five hold buffers. A soft blockage beside the
# pin edge holds that area at the placement density, so global placement leaves it empty
# and timing repair can still legalize buffers into it.
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach inst [concat [lmap entry $reorder_macros {lindex $entry 0}] [lmap entry $queue_macros {lindex $entry 0}]] {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr { ([$box yMax] - [$box yMin]) / double($dbu) }]
  set keepout [expr { 5 * $inputs * [master_area $hold_buffer] / ($height * $::env(PLACE_DENSITY)) }]
  set keepout [expr { ceil($keepout / $site_width) * $site_width }]
  if { [$inst getOrient] == "R0" } {
    set x_outer [expr { [$box xMin] - [to_dbu [expr { $halo_x + $keepout }]] }]
    set x_inner [expr { [$box xMin] - [to_dbu $halo_x] }]
  } else {
    set x_inner [expr { [$box xMax] + [to_dbu $halo_x] }]
    set x_outer [expr { [$box xMax] + [to_dbu [expr { $halo_x + $keepout }]] }]
  }
  set x_low [expr { min($x_inner, $x_outer) }]
  set x_high [expr { max($x_inner, $x_outer) }]
  set blockage [odb::dbBlockage_create $block $x_low [expr { [$box yMin] - [to_dbu $halo_y] }] \
    $x_high [expr { [$box yMax] + [to_dbu $halo_y] }]]
  $blockage setSoft
}
puts [format "Floorplan: reorder row at y %.2f um, queue row at y %.2f um, pin-edge keep-out %.2f um" \
  $reorder_y $queue_y $keepout]

# Place a list of pins along one edge
# The slots are every second track of each layer within the span, so pins on one layer
# stay two tracks apart. The pins take slots spread evenly over all of them, in order.
proc place_edge_pins { names edge start end layers } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr { $edge == "west" ? [$grid getGridY] : [$grid getGridX] }]
    set index 0
    foreach track $tracks {
      if { $track >= round($start * $dbu) && $track <= round($end * $dbu) } {
        if { $index % 2 == 0 } {
          lappend slots [list $track $layer]
        }
        incr index
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if { [llength $slots] < $count } {
    utl::error FLW 5 "$count pins do not fit the [llength $slots] track slots of $layers on the $edge edge\
      between $start and $end um."
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr { int(($index + 0.5) * [llength $slots] / $count) }]] track layer
    set width [expr { [$layer getWidth] / double($dbu) }]
    set length 0.192
    set coordinate [expr { $track / double($dbu) }]
    switch $edge {
      north {
        set location [list $coordinate [expr { [$die yMax] / double($dbu) }]]
        set size [list $width $length]
      }
      south {
        set location [list $coordinate [expr { [$die yMin] / double($dbu) }]]
        set size [list $width $length]
      }
      west {
        set location [list [expr { [$die xMin] / double($dbu) }] $coordinate]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  return [expr { ($end - $start) / $count }]
}

# List the bits of a bus, or a single pin, of a prefix
proc bus_pins { prefix signal { low -1 } { high -1 } } {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name == "$prefix$signal" } {
      lappend names [list $name 0]
    } elseif { [regexp "^$prefix$signal\\\[(\\d+)\\\]\$" $name -> bit] } {
      if { $low < 0 || ($bit >= $low && $bit <= $high) } {
        lappend names [list $name $bit]
      }
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] {lindex $entry 0}]
}

# Place the AXI pins
# Read data sits at both ends of the column, each half over the reorder macro that holds
# it, and the address, write and response channels lie between them.
set north_groups {
  {rdata 0 63} rresp rid rlast rvalid rready
  arvalid arready arid araddr arlen arsize arburst
  awvalid awready awid awaddr awlen awsize awburst
  wvalid wready wlast wstrb wdata
  bvalid bready bid bresp {rdata 64 127}
}
set margin_x 0.5
for { set port 0 } { $port < $columns } { incr port } {
  set names {}
  foreach group $north_groups {
    lappend names {*}[bus_pins axi${port}_ {*}$group]
  }
  set column_left [expr { $core_left + $port * $column_width }]
  set north_step [place_edge_pins $names north [expr { $column_left + $margin_x }] \
    [expr { $column_left + $column_width - $margin_x }] {M5 M7}]
}

# Place the channel pins
# The command pins sit at the column's queue macro, and the data pins lie beyond them.
set south_groups {
  {cmd_valid cmd_write cmd_addr cmd_len cmd_tag cmd_credit}
  {wvalid wdata wstrb wlast wtag wcredit}
  {bvalid bresp btag}
  {rvalid rdata rresp rtag rcredit}
}
for { set channel 0 } { $channel < $columns } { incr channel } {
  set names {}
  foreach group $south_groups {
    foreach signal $group {
      lappend names {*}[bus_pins ch${channel}_ $signal]
    }
  }
  if { $channel % 2 == 0 } {
    set names [lreverse $names]
  }
  set column_left [expr { $core_left + $channel * $column_width }]
  set south_step [place_edge_pins $names south [expr { $column_left + $margin_x }] \
    [expr { $column_left + $column_width - $margin_x }] {M5 M7}]
}

# Place the scan pins
# Each pair lies at the height of the band of registers that its chain will cover.
set chain_count $::env(SCAN_CHAINS)
set band_height [expr { $core_height / $chain_count }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set band_middle [expr { $core_top - ($chain + 0.5) * $band_height }]
  place_edge_pins [list scan_out\[$chain\] scan_in\[$chain\]] west \
    [expr { $band_middle - 0.2 }] [expr { $band_middle + 0.2 }] {M6}
}

# Place the remaining west pins
# The clk_mc pin sits at the middle of the edge, where its trunk starts, and the APB pins
# and the other clocks, resets and test controls sit above and below it.
set west_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(axi[0-9]|ch[0-9]|scan_in|scan_out)} $name] || $name == "clk_mc" } {
    continue
  }
  lappend west_names $name
}
set west_names [lsort -dictionary $west_names]
set west_step 0.2
set above [lrange $west_names 0 [expr { [llength $west_names] / 2 - 1 }]]
set below [lrange $west_names [expr { [llength $west_names] / 2 }] end]
set middle [expr { $core_bottom + $core_height / 2.0 }]
place_edge_pins [list clk_mc] west [expr { $middle - $west_step / 2 }] [expr { $middle + $west_step / 2 }] {M4}
place_edge_pins [lreverse $above] west [expr { $middle + $west_step / 2 }] \
  [expr { $middle + $west_step / 2 + [llength $above] * $west_step }] {M4}
place_edge_pins $below west [expr { $middle - $west_step / 2 - [llength $below] * $west_step }] \
  [expr { $middle - $west_step / 2 }] {M4}

puts [format "Floorplan: pin steps %.3f um north, %.3f um south, %.3f um west" \
  $north_step $south_step $west_step]
