# Port register latency at both corners

foreach name {WORK_DIR OUT_DIR} {
  if { ![info exists ::env($name)] } {
    puts "FAIL  $name is not set"
    exit 1
  }
}

# Read each corner's table
# A port bit that loads several registers, such as the beats of a W buffer, has a row
# for each of them there.
set latency [dict create]
set times [dict create]
set ports {}
foreach corner {SS FF} {
  set path [file join $::env(WORK_DIR) port_latency_$corner.csv]
  if { ![file exists $path] } {
    puts "FAIL  no file at $path"
    exit 1
  }
  set channel [open $path]
  gets $channel
  while { [gets $channel line] >= 0 } {
    lassign [split $line ,] port direction clock register time
    if { $corner eq "SS" && ![dict exists $latency $port] } {
      lappend ports $port
    }
    dict set latency $port info [list $direction $clock]
    if { $register eq "" } {
      dict set latency $port registers {}
      continue
    }
    if { $time eq "" } {
      puts "FAIL  $register of $port has no $corner latency"
      exit 1
    }
    dict set latency $port registers $register 1
    dict lappend times $port,$corner $time
  }
  close $channel
}
if { [llength $ports] != [dict size $latency] } {
  puts "FAIL  the FF table has ports that SS lacks"
  exit 1
}

# Write one row per port bit
set table [file join $::env(OUT_DIR) port_latency.csv]
set channel [open $table w]
puts $channel "port,direction,clock,registers,ss_min_ps,ss_max_ps,ff_min_ps,ff_max_ps,register_names"
set windows [dict create]
set rows 0
set bare 0
foreach port $ports {
  lassign [dict get $latency $port info] direction clock
  set registers [dict keys [dict get $latency $port registers]]
  set line "$port,$direction,$clock,[llength $registers]"
  if { [llength $registers] == 0 } {
    puts $channel "$line,,,,,"
    incr bare
    continue
  }
  regexp {^(axi[0-7]|ch[0-7]|apb)_} $port -> interface
  foreach corner {SS FF} {
    set values [dict get $times $port,$corner]
    if { [llength $values] != [llength $registers] } {
      puts "FAIL  $port has [llength $registers] registers and [llength $values] latencies at $corner"
      exit 1
    }
    append line ",[tcl::mathfunc::min {*}$values],[tcl::mathfunc::max {*}$values]"
    dict lappend windows $interface,$corner {*}$values
  }
  dict lappend windows $interface,count [llength $registers]
  puts $channel "$line,[join $registers { }]"
  incr rows
}
close $channel
puts "join_latency: $rows port bits with their registers written to $table, $bare port bits reach no register"

# Summarize each interface
set summary [file join $::env(OUT_DIR) port_latency_summary.csv]
set channel [open $summary w]
puts $channel "interface,port_bits,registers,ss_min_ps,ss_max_ps,ff_min_ps,ff_max_ps"
set interfaces [lsort -unique -dictionary [lmap key [dict keys $windows] { lindex [split $key ,] 0 }]]
foreach interface $interfaces {
  set counts [dict get $windows $interface,count]
  set line "$interface,[llength $counts],[tcl::mathop::+ {*}$counts]"
  foreach corner {SS FF} {
    set values [dict get $windows $interface,$corner]
    append line ",[tcl::mathfunc::min {*}$values],[tcl::mathfunc::max {*}$values]"
  }
  puts $channel $line
  puts "join_latency: $line"
}
close $channel
