# Clock latency at the port registers

set block [ord::get_db_block]
set latency_file [file join $::env(WORK_DIR) port_latency_$corner.csv]

# Find the clock pin of every register
# The latency is the midpoint of the early and late rising arrival, as the port budgets
# count it.
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  dict set clock_pins [get_property $cell full_name] $pin
}
puts "port_latency: [dict size $clock_pins] registers at $corner"

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Repair also buffers data with the clock inverters (CKINVDC), so they count as repeaters.
proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]]
}

# Trace each port through its buffers to its registers
proc port_registers { bterm } {
  set input [expr { [$bterm getIoType] eq "INPUT" }]
  set found {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { $input == [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        lappend found [string map {\\ ""} [$inst getName]]
      } elseif { [is_repeater $inst] } {
        foreach other [$inst getITerms] {
          if { ($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal]) } {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Write one row per port bit and register
set channel [open $latency_file w]
puts $channel "port,direction,clock,register,latency_ps"
set rows 0
set missing 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![regexp {^(axi[0-7]_|ch[0-7]_|apb_)} $port] } {
    continue
  }
  set clock [expr { [string match apb_* $port] ? "pclk" : "clk_mc" }]
  set direction [string tolower [$bterm getIoType]]
  set registers [port_registers $bterm]
  if { [llength $registers] == 0 } {
    puts $channel "$port,$direction,$clock,,"
    incr missing
    continue
  }
  foreach register $registers {
    set latency ""
    if { [dict exists $clock_pins $register] } {
      set pin [dict get $clock_pins $register]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if { [string is double -strict $early] && [string is double -strict $late] } {
        set latency [format %.1f [expr { ($early + $late) / 2.0 }]]
      }
    }
    puts $channel "$port,$direction,$clock,$register,$latency"
    incr rows
  }
}
close $channel
puts "port_latency: $rows port registers written to $latency_file, $missing port bits without a register"
if { $rows < 6000 } {
  puts "FAIL  only $rows port registers found"
  exit 1
}
