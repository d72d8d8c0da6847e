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
set flow_leaf_hold_margin ""
set flow_recover_power ""
set flow_recover_margin 0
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

# Scan flops whose chain predecessor hangs on the same clock leaf
proc same_leaf_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set source [scan_hop_source [$scan_in getNet]]
    if {$source eq ""} continue
    set source_clock [$source findITerm CLK]
    if {$source_clock ne "NULL" && [$source_clock getNet] eq [$clock getNet]} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}

# Cell that launches a scan hop, through the hold cells of earlier stages
proc scan_hop_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {hold*} [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Repair hold to a margin
# A level that sets flow_leaf_hold_margin repairs the scan hops inside one
# clock leaf to that margin alone. The chip cannot skew one leaf against
# itself, so those hops need no share of the block's reserve for the chip.
proc repair_hold {margin args} {
  hold_repair_cells 1
  if {$::flow_leaf_hold_margin eq ""} {
    repair_timing -hold -hold_margin $margin {*}$args
  } else {
    set flops [get_cells [same_leaf_scan_flops]]
    puts "settings: [llength $flops] scan hops inside one clock leaf repaired to $::flow_leaf_hold_margin ps"
    set_disable_timing -from CLK -to SI $flops
    repair_timing -hold -hold_margin $margin {*}$args
    unset_disable_timing -from CLK -to SI $flops
    repair_timing -hold -hold_margin $::flow_leaf_hold_margin {*}$args
  }
  hold_repair_cells 0
}
