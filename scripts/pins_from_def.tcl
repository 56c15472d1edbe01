# -----------------------------------------------------------------------------
# pins_from_def.tcl : signal pins copied from another layout's DEF
# -----------------------------------------------------------------------------

# Gives every signal port of the block the pin of the same name in DEF: the
# same layer, rectangle and status. Supply pins are left to the grid. Fails on
# a port that the DEF lacks, a pin that the block lacks, or a pin of more than
# one shape. Returns the number of pins copied.
proc copy_pins_from_def {block def_file} {
  set tech [ord::get_db_tech]
  set text [read [open $def_file]]
  if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units]} {
    error "no UNITS line in $def_file"
  }
  if {![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> pins_text]} {
    error "no PINS section in $def_file"
  }
  set scale [expr {double([$tech getDbUnitsPerMicron]) / $def_units}]

  # Pin entries, one a port
  set found [dict create]
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} "\n$pins_text"] {
    if {![regexp {^\s*- (\S+) } [string trimleft $entry] -> name]} {
      continue
    }
    if {[regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    set shapes [regexp -all -inline {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry]
    if {[llength $shapes] != 6} {
      error "pin $name of $def_file has [expr {[llength $shapes] / 6}] shapes, not one"
    }
    if {![regexp {(PLACED|FIXED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $entry -> status x y orient]} {
      error "pin $name of $def_file is not placed"
    }
    if {$orient ne "N"} {
      error "pin $name of $def_file is turned ($orient)"
    }
    lassign $shapes -> layer x0 y0 x1 y1
    dict set found $name [list $layer $status \
      [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]]
  }

  # Ports of the block
  set copied 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $found $name]} {
      error "port $name has no pin in $def_file"
    }
    lassign [dict get $found $name] layer_name status x0 y0 x1 y1
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $pin setPlacementStatus $status
    dict unset found $name
    incr copied
  }
  if {[dict size $found] > 0} {
    error "pins of $def_file that the block lacks: [dict keys $found]"
  }
  return $copied
}
