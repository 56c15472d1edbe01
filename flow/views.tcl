# -----------------------------------------------------------------------------
# views.tcl : Liberty and SPEF of the final layout, one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Corner
# -----------------------------------------------------------------------------

# Operating conditions of each corner, as the kit's Liberty files name them
set corner_conditions {
  SS {PVT_0P63V_100C 0.63 100}
  TT {PVT_0P7V_25C   0.7  25}
  FF {PVT_0P77V_0C   0.77 0}
}

set corner [string toupper $::env(CORNER)]
if {![dict exists $corner_conditions $corner]} {
  puts "Error: corner $::env(CORNER) is none of [dict keys $corner_conditions]"
  exit 1
}
lassign [dict get $corner_conditions $corner] condition_name corner_voltage corner_temperature

set views_dir [file normalize $::env(VIEWS)]
file mkdir $views_dir
set view_name rfe_[string tolower $corner]

# -----------------------------------------------------------------------------
# Kit and layout
# -----------------------------------------------------------------------------

# This corner's Liberty alone. With a second corner loaded, the fast view
# takes the slow corner's clock-to-output, which hides hold misses at the top.
# The macros have one typical view, which stands in every corner.
set corner_libs [lmap lib $slow_libs {string map [list _SS_nldm _${corner}_nldm] $lib}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $lef_dir $master.lef]
}
foreach lib $corner_libs {
  read_liberty $lib
}

read_db [file join $build_dir finish.odb]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF carries the
# same resistance and capacitance.
set spef_file [file join $views_dir $view_name.spef]
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics
write_spef $spef_file
read_spef $spef_file

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# The base's model constraints, unless a speed grade names its own file, which
# sets its period and reads these (VIEWS_SDC).
if {[info exists ::env(VIEWS_SDC)]} {
  read_sdc [file normalize $::env(VIEWS_SDC)]
} else {
  read_sdc [file join $project_dir constraints rfe_views.sdc]
}

set model_file [file join $views_dir $view_name.lib]
write_timing_model -library_name $view_name -cell_name rfe $model_file

# The model carries the nominal conditions of the first library read. They
# must be this corner's, or the session has read the wrong files.
set channel [open $model_file r]
set model [read $channel]
close $channel

foreach {key value} [list nom_voltage $corner_voltage nom_temperature $corner_temperature] {
  if {![regexp "\n  $key : (\[-0-9.]+);" $model -> found] || $found != $value} {
    puts "Error: $model_file has no $key of $value for $corner"
    exit 1
  }
}
regexp {\n  nom_process : ([-0-9.]+);} $model -> corner_process

# The model's minimum period comes from the layout's own paths, not from the
# clock, so it is logged beside the period that the SDC gives.
set minimum_period none
regexp {minimum_period;\s+rise_constraint\(scalar\) \{\s+values\("([-0-9.]+)"\)} $model -> minimum_period
puts "views: core_clk period [get_property [get_clocks core_clk] period] ps, model minimum period $minimum_period ps"

# The model has nominal values but no operating conditions group. The kit's
# group is added, so that a reader of the view finds the corner by name.
set conditions_group [join [list \
  "  operating_conditions ($condition_name) \{" \
  "    process : $corner_process;" \
  "    temperature : $corner_temperature;" \
  "    voltage : $corner_voltage;" \
  "  \}" \
  "  default_operating_conditions : $condition_name;"] "\n"]
if {[regsub {\n  nom_voltage : [-0-9.]+;\n} $model "&$conditions_group\n" model] != 1} {
  puts "Error: no nom_voltage line in $model_file"
  exit 1
}

set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
