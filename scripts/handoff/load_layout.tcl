# Routed layout at one corner

proc require_env { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      puts "FAIL  $name is not set"
      exit 1
    }
  }
}

proc require_file { path } {
  if { ![file exists $path] || [file size $path] == 0 } {
    puts "FAIL  no file at $path"
    exit 1
  }
}

require_env {DEF_FILE FLOW_HOME CORNER}
require_file $::env(DEF_FILE)
set corner $::env(CORNER)
if { $corner ni {SS TT FF} } {
  puts "FAIL  unknown corner $corner"
  exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set step [file rootname [file tail [info script]]]
set load_start [clock seconds]
suppress_message STA 1212

# Read the kit and the macros
# The libraries are named one by one, because the kit holds a second, newer SIMPLE RVT
# file at FF that the flow does not read.
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach vt {LVT RVT SLVT} {
  foreach {group issue suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    set library [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib$suffix]
    require_file $library
    read_liberty $library
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef [file join $platform lef $macro.lef]
  read_liberty [file join $platform lib NLDM $macro.lib]
}

# Read the layout and its parasitics
puts "$step: reading $::env(DEF_FILE) at $corner"
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  require_file $::env(SPEF_FILE)
  source [file join $platform setRC.tcl]
  puts "$step: parasitics from $::env(SPEF_FILE)"
  read_spef $::env(SPEF_FILE)
}
puts "$step: layout read in [expr { [clock seconds] - $load_start }] s"
