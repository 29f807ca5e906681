# Port timing of the model check

set check_clocks {axi clk_mc ch clk_mc apb pclk}
set check_loads {axi 6 ch 4 apb 6}
set check_count 12

# Time one port from or to an ideal clock edge at the block's pin
# With zero port delays and no uncertainty, the slack of an input is the period less its
# setup margin (or the negative of its hold margin), and that of an output is the period
# less its clock to output (or its shortest clock to output).
proc port_slacks { port direction } {
  set slacks {}
  foreach side {max min} {
    if { $direction eq "input" } {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    }
    set slack ""
    foreach path $paths {
      set value [get_property $path slack]
      if { [string is double -strict $value] && ($slack eq "" || $value < $slack) } {
        set slack $value
      }
    }
    lappend slacks $slack
  }
  return $slacks
}

proc constrain_sample { sample } {
  global check_clocks check_loads
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  foreach row $sample {
    lassign $row group port direction
    set clock [dict get $check_clocks $group]
    if { $direction eq "input" } {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load [dict get $check_loads $group] [get_ports $port]
    }
  }
}

# Pick the sample from the routed design and time it
# Each group gives evenly spaced inputs and outputs in name order. The ports of the model's
# wrapper are written in the same pass, so that both sessions see the same names.
proc write_design_sample { sample_file wrapper_file } {
  global check_clocks check_count corner
  set block [ord::get_db_block]
  set buses [dict create]
  set names {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    lappend names [list $name $direction]
    if { [regexp {^(.+)\[([0-9]+)\]$} $name -> base index] } {
      if { [dict exists $buses $base] } {
        lassign [dict get $buses $base] low high
        dict set buses $base [list [expr { min($low, $index) }] [expr { max($high, $index) }] $direction]
      } else {
        dict set buses $base [list $index $index $direction]
      }
    } else {
      dict set buses $name [list "" "" $direction]
    }
  }

  set wrapper [open $wrapper_file w]
  puts $wrapper "module hagfish_chr_check ([join [dict keys $buses] {, }]);"
  dict for {base range} $buses {
    lassign $range low high direction
    if { $low eq "" } {
      puts $wrapper "  $direction $base;"
    } else {
      puts $wrapper "  $direction \[$high:$low\] $base;"
    }
  }
  set connections [lmap base [dict keys $buses] { string cat ".$base" "($base)" }]
  puts $wrapper "  hagfish_chr u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  set sample {}
  foreach {group pattern} {axi {^axi[0-7]_} ch {^ch[0-7]_} apb {^apb_}} {
    foreach direction {input output} {
      set members {}
      foreach entry $names {
        lassign $entry name port_direction
        if { [regexp $pattern $name] && $port_direction eq $direction } {
          lappend members $name
        }
      }
      set members [lsort -dictionary $members]
      set count [llength $members]
      set picks [expr { min($check_count, $count) }]
      for { set i 0 } { $i < $picks } { incr i } {
        set index [expr { $picks > 1 ? round($i * ($count - 1) / double($picks - 1)) : 0 }]
        lappend sample [list $group [lindex $members $index] $direction]
      }
    }
  }

  constrain_sample $sample
  set channel [open $sample_file w]
  puts $channel "group,port,direction,clock,late_slack_ps,early_slack_ps"
  foreach row $sample {
    lassign $row group port direction
    lassign [port_slacks $port $direction] late early
    puts $channel "$group,$port,$direction,[dict get $check_clocks $group],$late,$early"
  }
  close $channel
  puts "sample_timing: [llength $sample] ports of the routed design at $corner timed into $sample_file"
}
