# Metal-only reroute with held wiring

# Time each step
set run_start [clock milliseconds]
set step_start $run_start
set step_times {}

proc end_step {label} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  lappend ::step_times $label $seconds
  puts [format "metal_route: %s took %.1f s" $label $seconds]
  set ::step_start $now
}

# Read the libraries
source flow/platform.tcl
end_step libraries

# Read the run settings
foreach name {ROUTE_DEF ROUTE_NETS ROUTE_OUT} {
  if {![info exists ::env($name)]} {
    error "metal_route: $name is not set"
  }
}
set route_out $::env(ROUTE_OUT)
set report_dir [file dirname $route_out]
if {[info exists ::env(ROUTE_REPORT)]} {
  set report_dir $::env(ROUTE_REPORT)
}
file mkdir $report_dir
file delete $route_out [file rootname $route_out]_failed.def

# Read the patched layout
# The session reads the same DEF that the splice edits, so that both see the
# same connections.
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
end_step read

# Find the listed nets
set listed [dict create]
set stream [open $::env(ROUTE_NETS)]
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_route: listed net $name is not in $::env(ROUTE_DEF)"
  }
  if {[$net isSpecial]} {
    error "metal_route: listed net $name is a special net"
  }
  dict set listed $name $net
}
close $stream
if {[dict size $listed] == 0} {
  error "metal_route: $::env(ROUTE_NETS) lists no net"
}
puts "metal_route: [dict size $listed] nets to route"

# Remove their old wiring
set stale 0
dict for {name net} $listed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stale
  }
}
puts "metal_route: removed the old wiring of $stale listed nets"

# Keep the spacing of a non-default rule around its wires
# A special wire has no rule, so the router would space new wires from a held
# clock wire by the layer's own spacing. Each segment laid under the rule gets
# a blockage grown by the extra spacing, with the wire's width for the rule
# lookup. Tapered segments next to pins keep the layer's spacing, as before.
proc keep_rule_spacing {block net} {
  set count 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set rule NULL
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set rule NULL
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set rule NULL
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      if {$rule ne "NULL"} {
        set rule [[$rule getNonDefaultRule] getLayerRule $layer]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$rule ne "NULL" && [llength $previous] == 2} {
        set margin [expr {[$rule getSpacing] - [$layer getSpacing]}]
        if {$margin > 0} {
          set grow [expr {[$rule getWidth] / 2 + $margin}]
          lassign $previous x1 y1
          lassign $point x2 y2
          set obstruction [odb::dbObstruction_create $block $layer \
            [expr {min($x1, $x2) - $grow}] [expr {min($y1, $y2) - $grow}] \
            [expr {max($x1, $x2) + $grow}] [expr {max($y1, $y2) + $grow}]]
          $obstruction setEffectiveWidth [$rule getWidth]
          incr count
        }
      }
      set previous $point
    }
  }
  return $count
}

# Hold every other net as special wiring
# Each shape of a wire becomes a special box of its own, segments and patches
# as rectangles and vias at their origin, so that the router takes them as
# fixed. The router moves regular wires of any type to make way.
set rule_blockages 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held [dict create]
set held_shapes 0
set unwired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $listed $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      error "metal_route: net $name has [expr {[$net getITermCount] + [$net getBTermCount]}] pins, no wiring, and is not listed"
    }
    $net setSpecial
    incr unwired
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr count
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  set boxes [llength [$swire getWires]]
  if {$boxes != $count} {
    error "metal_route: net $name has $count wire shapes but $boxes special boxes"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr rule_blockages [keep_rule_spacing $block $net]
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  dict set held $name $count
  incr held_shapes $count
}
puts "metal_route: held [dict size $held] nets with $held_shapes shapes as special wiring, $unwired single-pin nets without wiring"
puts "metal_route: $rule_blockages blockages keep the spacing of non-default rules"
end_step hold

# Route the listed nets on M2 to M4
# The held wiring fills most gcells, so global routing may end with overflow
# that detailed routing still clears. The checks below judge the result.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion -congestion_report_file $report_dir/metal_route_congestion.rpt
end_step global_route
set drc_report $report_dir/metal_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M4
set router_count [drt::detailed_route_num_drvs]
end_step detailed_route

# Sort the violations left
# A held wire overlaps the blockage grown around it, which the router reports
# as a short. Violations between a blockage and held wiring alone are counted
# apart, and every other one fails the run.
set violations 0
set blockage_overlaps 0
set stream [open $drc_report]
set text [read $stream]
close $stream
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  if {![regexp {srcs:([^\n]*)} $entry -> sources]} {
    error "metal_route: violation without sources in $drc_report"
  }
  set touches_listed 0
  foreach source $sources {
    if {[string match net:* $source] && [dict exists $listed [string range $source 4 end]]} {
      set touches_listed 1
    }
  }
  if {!$touches_listed && [string match *obstruction:* $sources]} {
    incr blockage_overlaps
  } else {
    incr violations
  }
}
if {$violations + $blockage_overlaps != $router_count} {
  error "metal_route: the router counts $router_count violations but $drc_report lists [expr {$violations + $blockage_overlaps}]"
}

# Count the held shapes again
set moved {}
dict for {name count} $held {
  set boxes 0
  foreach swire [[$block findNet $name] getSWires] {
    incr boxes [llength [$swire getWires]]
  }
  if {$boxes != $count} {
    lappend moved $name
  }
}

# Collect the metal of a net by layer
# Returns a list of {layer x1 y1 x2 y2 piece}, where shapes of one via or one
# pin share a piece number. Cut shapes are left out, since a via joins its
# metals by itself.
proc net_metal {net} {
  set metal {}
  set piece 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend metal [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $piece]
    }
    incr piece
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend metal [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $piece]
      }
    }
    incr piece
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $piece $metal]
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend metal [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $piece]
      }
    } else {
      lappend metal [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $piece]
    }
    incr piece
  }
  return [list $piece $metal]
}

# Count the connected groups of a net
# Pieces that touch or overlap on one layer are joined. A fully connected net
# gives one group, with every pin and every wire shape in it.
proc find_root {piece} {
  while {$::parent($piece) != $piece} {
    set ::parent($piece) $::parent($::parent($piece))
    set piece $::parent($piece)
  }
  return $piece
}

proc net_groups {net} {
  lassign [net_metal $net] pieces metal
  array unset ::parent
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set ::parent($piece) $piece
  }
  set count [llength $metal]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $metal $i] layer ax1 ay1 ax2 ay2 a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $metal $j] other bx1 by1 bx2 by2 b
      if {$layer ne $other || $ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} {
        continue
      }
      set ::parent([find_root $a]) [find_root $b]
    }
  }
  set roots {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    lappend roots [find_root $piece]
  }
  return [llength [lsort -unique $roots]]
}

# Check the listed nets
set top_level [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
set open {}
set above {}
set lengths [dict create]
set vias [dict create]
dict for {name net} $listed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open $name
    }
    continue
  }
  $shapes begin $wire
  set high 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
        set high 1
      }
      dict incr vias [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
    } else {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set high 1
      }
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set short [expr {min([$shape getDX], [$shape getDY])}]
      dict incr lengths [$layer getName] [expr {$long - $short}]
    }
  }
  if {$high} {
    lappend above $name
  }
  set groups [net_groups $net]
  if {$groups != 1} {
    puts "metal_route: net $name falls into $groups groups"
    lappend open $name
  }
}
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
end_step check

# Write the report
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set stream [open $report_dir/metal_route.txt w]
puts $stream "figure\tvalue"
puts $stream "nets_routed\t[dict size $listed]"
puts $stream "nets_held\t[dict size $held]"
puts $stream "shapes_held\t$held_shapes"
puts $stream "rule_blockages\t$rule_blockages"
puts $stream "held_nets_changed\t[llength $moved]"
puts $stream "router_violations\t$violations"
puts $stream "blockage_overlaps\t$blockage_overlaps"
puts $stream "open_nets\t[llength $open]"
puts $stream "nets_above_M4\t[llength $above]"
puts $stream "cells_added\t$cells_added"
puts $stream ""
puts $stream "layer\twirelength_um"
foreach layer [lsort [dict keys $lengths]] {
  puts $stream [format "%s\t%.2f" $layer [expr {double([dict get $lengths $layer]) / $units}]]
}
puts $stream ""
puts $stream "via\tcount"
foreach pair [lsort [dict keys $vias]] {
  puts $stream "$pair\t[dict get $vias $pair]"
}
puts $stream ""
puts $stream "step\tseconds"
foreach {label seconds} $step_times {
  puts $stream [format "%s\t%.1f" $label $seconds]
}
foreach {label names} [list open $open above_M4 $above held_changed $moved] {
  if {[llength $names] > 0} {
    puts $stream ""
    puts $stream "$label: [join $names { }]"
  }
}
close $stream

# Write the scratch layout
# A failed run writes its layout beside the target for inspection, so that no
# later step takes it for a good one.
set faults [expr {$violations + [llength $open] + [llength $above] + [llength $moved] + abs($cells_added)}]
if {$faults > 0} {
  write_def [file rootname $route_out]_failed.def
  error "metal_route: $violations router violations, [llength $open] open nets, [llength $above] nets above M4, [llength $moved] held nets changed, $cells_added cells added (see $report_dir/metal_route.txt)"
}
write_def $route_out
end_step write
puts [format "metal_route: routed %d nets with no violation in %.1f s" [dict size $listed] [expr {([clock milliseconds] - $run_start) / 1000.0}]]
