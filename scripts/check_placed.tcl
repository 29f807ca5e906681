# Placed design check

set failures 0
set checks 0

proc result { passed message } {
  global failures checks
  incr checks
  if { $passed } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Read the layout
if { ![info exists ::env(DEF_FILE)] || ![file exists $::env(DEF_FILE)] } {
  puts "FAIL  no DEF_FILE to check"
  exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef [file join $platform lef $macro.lef]
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Check that every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
    if { $unplaced <= 5 } {
      puts "      unplaced [$inst getName]"
    }
  }
}
result [expr { $unplaced == 0 }] "$unplaced unplaced instances"

# Check the macros
# Each lies inside the core, on the 1 nm grid, and overlaps no other macro.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "      [$inst getName] leaves the core"
    incr illegal
  }
  set location [$inst getLocation]
  if { [lindex $location 0] % 1 != 0 || [lindex $location 1] % 1 != 0 } {
    incr illegal
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "      [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
}
set count [llength $macros]
for { set i 0 } { $i < $count } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "      [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}
result [expr { $count == 24 && $illegal == 0 }] "$count macros, $illegal placement faults"

# Check the supply pins
# Every supply pin of every instance, macros included, is on a supply net.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != [$mterm getSigType] } {
      incr open_supply
      if { $open_supply <= 5 } {
        puts "      [$inst getName]/[$mterm getName] is not on a [$mterm getSigType] net"
      }
    }
  }
}
result [expr { $open_supply == 0 }] "$open_supply supply pins off their nets"

# Check the cell placement
set legal [expr { [catch { check_placement -verbose } message] == 0 }]
result $legal "detailed placement is legal"

puts "$checks checks, $failures failed"
if { $failures > 0 } {
  puts "Placed design check FAILED"
  exit 1
}
puts "Placed design check passed"
exit 0
