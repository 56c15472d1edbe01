# -----------------------------------------------------------------------------
# path_split.tcl : worst setup paths by endpoint class
# -----------------------------------------------------------------------------

# Each path's data arrival is split into the launch (clock-to-output of the
# start register or macro, or the port's input delay), cells, wires and hold
# pads (cells that the hold repair named hold*). Classes come from the start
# and end of each path: port, register or macro.

proc path_point_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::macro_masters} {
    return macro
  }
  return register
}

proc path_split {path_end} {
  set points [$path_end points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [[lindex $points end] pin]
  set split [dict create cells 0.0 wires 0.0 pads 0.0 launch 0.0]
  set previous ""
  foreach point $points {
    set arrival [expr {[$point arrival] * 1e12}]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set pin [$point pin]
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        dict set split wires [expr {[dict get $split wires] + $step}]
      } elseif {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
        dict set split pads [expr {[dict get $split pads] + $step}]
      } else {
        dict set split cells [expr {[dict get $split cells] + $step}]
      }
    } else {
      dict set split launch $arrival
    }
    set previous $arrival
  }
  dict set split class "[path_point_kind $start_pin]-[path_point_kind $end_pin]"
  dict set split start [get_full_name $start_pin]
  dict set split end [get_full_name $end_pin]
  dict set split slack [expr {[$path_end slack] * 1e12}]
  return $split
}

# The worst COUNT paths of each class among the worst endpoints of SCENE
proc report_path_split {file scene count {endpoints 5000}} {
  set channel [open $file w]
  puts $channel [format "%-16s %8s %7s %7s %7s %6s  %s" class slack_ps launch cells wires pads "start -> end"]
  set seen [dict create]
  set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set path_ends [find_timing_paths -path_delay max {*}$scene_option -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    error "no timing path found in scene '$scene'"
  }
  foreach path_end $path_ends {
    set split [path_split $path_end]
    set class [dict get $split class]
    if {[dict exists $seen $class] && [dict get $seen $class] >= $count} {
      continue
    }
    dict incr seen $class
    puts $channel [format "%-16s %8.1f %7.1f %7.1f %7.1f %6.1f  %s -> %s" $class \
      [dict get $split slack] [dict get $split launch] [dict get $split cells] \
      [dict get $split wires] [dict get $split pads] [dict get $split start] [dict get $split end]]
  }
  close $channel
}

# The worst path of each named group of SCENE, appended to FILE. GROUPS is a
# list of {name from to}, each end a list of pins or ports, or empty for any.
proc report_named_paths {file scene groups} {
  set channel [open $file a]
  puts $channel ""
  puts $channel [format "%-22s %8s %7s %7s %7s %6s  %s" group slack_ps launch cells wires pads "start -> end"]
  foreach group $groups {
    lassign $group name from to
    set options [list -path_delay max -scene $scene -group_path_count 1]
    if {[llength $from] > 0} {
      lappend options -from $from
    }
    if {[llength $to] > 0} {
      lappend options -to $to
    }
    set path_ends [find_timing_paths {*}$options]
    if {[llength $path_ends] == 0} {
      error "no timing path in group '$name' of scene '$scene'"
    }
    set split [path_split [lindex $path_ends 0]]
    puts $channel [format "%-22s %8.1f %7.1f %7.1f %7.1f %6.1f  %s -> %s" $name \
      [dict get $split slack] [dict get $split launch] [dict get $split cells] \
      [dict get $split wires] [dict get $split pads] [dict get $split start] [dict get $split end]]
  }
  close $channel
}
