# Clusters of pins by location

# Halve a list of {item x y} across its wider side until each part holds at most size
proc split_by_location { sinks size } {
  if { [llength $sinks] <= $size } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# Load pins of a net as {pin x y}, in microns
proc net_loads { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
  }
  return $loads
}

# Build a buffer tree under a net, level by level, until the net drives at most size loads
proc build_fanout_tree { net cells size name } {
  set level 0
  while { [llength [net_loads $net]] > $size } {
    set cell [lindex $cells [expr { min($level, [llength $cells] - 1) }]]
    foreach cluster [split_by_location [net_loads $net] $size] {
      set x [expr { [tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / [llength $cluster] }]
      set y [expr { [tcl::mathop::+ {*}[lmap load $cluster { lindex $load 2 }]] / [llength $cluster] }]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $cluster { lindex $load 0 }] \
        -location [list $x $y] -buffer_name $name -net_name $name
    }
    incr level
  }
  return $level
}
