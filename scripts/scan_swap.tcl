# -----------------------------------------------------------------------------
# scan_swap.tcl : every flop becomes its scan twin
# -----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same Vt, with the same name and nets, SE on
# scan_en and SI open until the chains are stitched. Both have QN only, so
# the function is kept. A flop without a scan twin (Q output, negative edge,
# asynchronous set or reset) or a latch stops the stage. Returns the count.
proc swap_scan_flops {block} {
  set db      [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set count   0
  set misfits {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      continue
    }
    if {![regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} twin_name]} {
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
        lappend misfits "[$inst getName] ($master_name)"
      }
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_en
    incr count
  }

  if {[llength $misfits] > 0} {
    puts "Error: [llength $misfits] sequential cells have no scan twin, such as [lrange $misfits 0 4]"
    exit 1
  }
  return $count
}
