# Metal revision: reconnect the spares

source flow/platform.tcl

# Read the released layout
# METAL_DB and METAL_DIR name another layout's revision than the 900 MHz grade's.
set start_db build/spares/flow/spares.odb
if {[info exists ::env(METAL_DB)]} {
  set start_db $::env(METAL_DB)
}
set out_dir build/metal/flow
if {[info exists ::env(METAL_DIR)]} {
  set out_dir $::env(METAL_DIR)
}
read_db $start_db
set block [ord::get_db_block]

# Record each cell's master, place and orientation
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

# Find an object by its netlist name
# The database escapes brackets that are not a bus index.
proc find_object {kind name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "metal: no $kind $name"
}

# Edits written by the spare script
proc metal_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc metal_connect {inst_name pin net_name} {
  set inst [find_object Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set net [find_object Net $net_name]

  # Lift dont_touch for the edit, since it refuses any new connection
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    puts "metal: $inst_name/$pin from [$old getName] to $net_name"
  } else {
    puts "metal: $inst_name/$pin to $net_name"
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Apply the edits
set cells_before [cell_state]
source $out_dir/metal_edits.tcl

# Hold every cell, fill included
set cells_after [cell_state]
if {$cells_before ne $cells_after} {
  error "metal: the edits added, moved, resized or removed a cell"
}
puts "metal: [dict size $cells_after] cells unchanged"

# Take the wires off the nets to reroute
set stream [open $out_dir/metal_nets.txt]
set names [split [string trim [read $stream]] "\n"]
close $stream
foreach name $names {
  set net [find_object Net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [llength $names] nets unrouted"

# Write the patched DEF for the reroute session
write_def $out_dir/metal_patched.def
