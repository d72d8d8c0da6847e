# Build settings

# Read a setting from the environment
proc flow_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Build folder and layout constraints
# Release 1.0 builds in build/flow at 800 MHz. The 900 MHz grade gives its own
# folder and constraints.
set flow_dir [flow_setting FLOW_DIR build/flow]
set flow_sdc [flow_setting FLOW_SDC constraints/corbina_ht_flow.sdc]

# Levers of one level
# A level that recovers power or area names a file of its own settings in
# FLOW_LEVERS. Every other level builds with the values below, which are
# those of releases 1.0 to 1.3.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set flow_hold_dont_use $flow_dont_use
set flow_cts_args {}
set flow_scan_reorder 0
set flow_levers [flow_setting FLOW_LEVERS ""]
if {$flow_levers ne ""} {
  source $flow_levers
  puts "settings: levers from $flow_levers"
}

# Switch the cell choices for hold repair
# Only a level whose hold list differs from its main list changes anything.
proc hold_repair_cells {on} {
  if {$::flow_hold_dont_use eq $::flow_dont_use} {
    return
  }
  if {$on} {
    unset_dont_use $::flow_dont_use
    set_dont_use $::flow_hold_dont_use
  } else {
    unset_dont_use $::flow_hold_dont_use
    set_dont_use $::flow_dont_use
  }
}
