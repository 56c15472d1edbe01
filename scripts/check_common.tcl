# -----------------------------------------------------------------------------
# check_common.tcl : layout views and verdicts for the placement checks
# -----------------------------------------------------------------------------

# Each check runs as 'openroad -exit scripts/check_NAME.tcl' on the DEF named
# by env DEF (default build/layout/place.def), prints one line per item and
# exits 1 on any miss, and also when it cannot run.
set check_dir   [file dirname [info script]]
set project_dir [file normalize [file join $check_dir ..]]
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
} else {
  set def_file [file join $project_dir build layout place.def]
}
set misses 0

proc check_fail {message} {
  puts "FAIL $message"
  incr ::misses
}

proc check_pass {message} {
  puts "PASS $message"
}

proc check_end {name} {
  if {$::misses > 0} {
    puts "$name: $::misses misses in $::def_file"
    exit 1
  }
  puts "$name: clean in $::def_file"
  exit 0
}

if {![file exists $def_file]} {
  puts "FAIL no layout at $def_file"
  exit 1
}

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a
              asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x32
              fakeregfile_32x46} {
  read_lef [file join $lef_dir $name.lef]
}
read_def $def_file
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Physical-only cells: taps, fill and decaps
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}
