# -----------------------------------------------------------------------------
# eco2.tcl : ECO 2, missing descriptor, on the routed base
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join $project_dir scripts scan_reorder.tcl]
set_thread_count $thread_count

# Registers whose next state the patch changes: the footprint's status and
# piece bits, the lookup's ack and column-valid bits, and the lane map's
# count and index with the first stage's valid, which a command to a slot
# without a descriptor leaves alone. The footprint and lookup registers are
# named as whole families, so that a proof decides each bit. Simulation and
# SAT sweeping find the changes; one outside these names stops the stage.
# Registers that only the patched netlist has (the sticky flag, the slot's
# enable bit down the front end) are found by name.
set eco::prefix eco2
set changed_registers {
  {u_cmd.fp[*]*} {u_split.lk[*]*}
  {u_split.map_count[*]*} {u_split.alloc_idx[*]*} {u_split.stage1_valid*}
}

read_kit_scenes
read_db $::env(BASE_ODB)
read_constraints_scenes
reread_constraints_scenes

# Repair buffers need no SLVT; its share is capped at 35% of cells.
set_dont_use *_ASAP7_75t_SL

eco::run_stage $changed_registers
