# -----------------------------------------------------------------------------
# check_frozen_macros.tcl : ECO macros where the base has them
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

# Requirements, ECOs: macros are frozen. Every macro of the base DEF
# (BASE_DEF) stands in the ECO's DEF (DEF) with the same master, origin,
# orientation and fixed status, and the ECO has no other macro.
if {![info exists ::env(BASE_DEF)] || ![file exists $::env(BASE_DEF)]} {
  puts "FAIL no base DEF: set BASE_DEF to the base's final DEF"
  exit 1
}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46}

# Base macros from the DEF's components: name, master, status, origin, orient
set base [dict create]
set channel [open $::env(BASE_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line \
                    -> name master status x y orient]
      && $master in $macro_masters} {
    dict set base [string map {\\ ""} $name] [list $master $status $x $y $orient]
  }
}
close $channel
if {[dict size $base] == 0} {
  check_fail "no macro in the components of $::env(BASE_DEF)"
  check_end check_frozen_macros
}

# DEF orientations as the database names them
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}

set seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  lappend seen $name
  if {![dict exists $base $name]} {
    check_fail "$name ([[$inst getMaster] getName]) is a macro that the base lacks"
    continue
  }
  lassign [dict get $base $name] master status x y orient
  lassign [$inst getLocation] now_x now_y
  set now_orient [$inst getOrient]
  set now_status [$inst getPlacementStatus]
  if {[[$inst getMaster] getName] ne $master} {
    check_fail "$name is [[$inst getMaster] getName], $master in the base"
  } elseif {$now_x != $x || $now_y != $y} {
    check_fail [format "%s at (%.3f, %.3f) um, (%.3f, %.3f) in the base" $name \
      [um $now_x] [um $now_y] [um $x] [um $y]]
  } elseif {$now_orient ne [dict get $orients $orient]} {
    check_fail "$name turned to $now_orient, [dict get $orients $orient] in the base"
  } elseif {$now_status ni {FIRM LOCKED COVER}} {
    check_fail "$name is $now_status, no longer fixed"
  } else {
    check_pass "$name $master at ([um $x], [um $y]) $orient, as in the base"
  }
}
dict for {name entry} $base {
  if {$name ni $seen} {
    check_fail "$name ([lindex $entry 0]) of the base is missing"
  }
}

check_end check_frozen_macros
