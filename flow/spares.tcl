# Spare cells

source flow/platform.tcl
source flow/settings.tcl

# Take the layout from the settings
# The 900 MHz grade's final layout is the default. Another level names its own
# final database, layout constraints and output folder.
set spares_database [flow_setting SPARES_DB build/g900/flow/7_eco.odb]
set spares_sdc [flow_setting SPARES_SDC constraints/corbina_ht_900_flow.sdc]
read_db $spares_database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $spares_sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set out_dir [flow_setting SPARES_DIR build/spares/flow]
set report_dir $out_dir/reports
file mkdir $report_dir
set start_time [clock seconds]

# Extract the routed wires for each corner
proc extract_corners {spef_file} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef_file
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
}

# Report slack and limits
proc report_state {label} {
  set setup_ss [worst_slack -corner ss -max]
  set hold_ss [worst_slack -corner ss -min]
  set hold_ff [worst_slack -corner ff -min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "spares: %s setup %.1f ps at ss, hold %.1f ps at ss and %.1f ps at ff, slew %d, capacitance %d, fanout %d" \
    $label $setup_ss $hold_ss $hold_ff $slew $capacitance $fanout]
  return [list [format %.1f $setup_ss] [format %.1f $hold_ss] [format %.1f $hold_ff] $slew $capacitance $fanout]
}

# Record each cell's master and place
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Sum up each net's wiring
# Length, via count and extent are compared, so that a net the router only
# wrote back in other pieces does not count as rerouted.
proc wire_signatures {} {
  set signatures [dict create]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
      continue
    }
    set vias 0
    set box {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        incr vias
      }
      if {$box eq {}} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
          [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
      }
    }
    dict set signatures [$net getName] [list [$wire getLength] $vias {*}$box]
  }
  return $signatures
}

# Remove the wiring of some nets
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Time the released layout
extract_corners $out_dir/spares_before.spef
set before [report_state before]
set cells_before [cell_state]

# Find the clock-tree cells
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
puts "spares: [llength $clock_cells] clock-tree cells"

# Index the row pieces by their lower edge
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [$row getSpacing]
}
foreach y [dict keys $row_pieces] {
  dict set row_pieces $y [lsort -integer -index 0 [dict get $row_pieces $y]]
}
set row_ys [lsort -integer [dict keys $row_pieces]]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Find the macros and their halos
# The floorplan cuts the rows around each macro, so a macro's halo is the
# smallest gap between it and a row piece beside, above or below it.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo ""
  dict for {y pieces} $row_pieces {
    foreach piece $pieces {
      lassign $piece piece_x0 piece_x1
      if {$y < $y1 && $y + $row_height > $y0} {
        if {$piece_x1 <= $x0} {
          set gap [expr {$x0 - $piece_x1}]
        } elseif {$piece_x0 >= $x1} {
          set gap [expr {$piece_x0 - $x1}]
        } else {
          error "spares: row piece at [um $piece_x0] [um $y] runs under macro [$inst getName]"
        }
      } elseif {$piece_x0 < $x1 && $piece_x1 > $x0} {
        set gap [expr {$y >= $y1 ? $y - $y1 : $y0 - $y - $row_height}]
      } else {
        continue
      }
      if {$halo eq "" || $gap < $halo} {
        set halo $gap
      }
    }
  }
  if {$halo eq ""} {
    error "spares: no row next to macro [$inst getName]"
  }
  lappend macros [list [$inst getName] $x0 $y0 $x1 $y1 $halo]
  puts "spares: macro [$inst getName] at [um $x0] [um $y0] to [um $x1] [um $y1], halo [um $halo] um"
}

# Find the PLL keep-out
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "spares: placement blockage at [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
}
if {[llength $keepouts] == 0} {
  error "spares: no hard placement blockage for the PLL keep-out"
}

# Name the parts of the core
# The macros that stand on the core's south edge form the error-line row.
# Above their top lies the north band, west of the keep-out's east edge the
# west column, and between the keep-out and the row macros the channels,
# counted from the west, the last one being the east margin. A gap between
# two macros narrower than their halos holds no rows and is no channel.
set row_macros {}
set band_bottom [$core yMin]
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1 halo
  if {$y0 - [$core yMin] < $row_height} {
    lappend row_macros [list $x0 $x1 $halo]
    set band_bottom [expr {max($band_bottom, $y1)}]
  }
}
set row_macros [lsort -integer -index 0 $row_macros]
set west_edge [$core xMin]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  if {$y0 <= [$core yMin]} {
    set west_edge [expr {max($west_edge, $x1)}]
  }
}
set channels {}
set channel_x0 $west_edge
set channel_halo 0
foreach span $row_macros {
  lassign $span x0 x1 halo
  if {$x0 - $channel_x0 > $channel_halo + $halo} {
    lappend channels [list $channel_x0 $x0]
  }
  set channel_x0 $x1
  set channel_halo $halo
}
lappend channels [list $channel_x0 [$core xMax]]
puts "spares: north band above [um $band_bottom] um, west column west of [um $west_edge] um, [llength $channels] channels"
foreach span $channels {
  puts "spares: channel from [um [lindex $span 0]] to [um [lindex $span 1]] um"
}
proc region_of {x y} {
  if {$y >= $::band_bottom} {
    return "north band"
  }
  if {$x < $::west_edge} {
    return "west column"
  }
  set index 1
  foreach span $::channels {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return "channel $index"
    }
    incr index
  }
  return "macro row"
}

# Collect the logic cells
# Every placed standard cell counts but fill and taps, clock-tree, hold and
# repair buffers included. Centres are kept in database units.
set logic_names {}
set logic_x {}
set logic_y {}
set region_cells [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {![$inst isPlaced]} {
    error "spares: logic cell [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend logic_names [$inst getName]
  lappend logic_x $x
  lappend logic_y $y
  dict incr region_cells [region_of $x $y]
}
puts "spares: [llength $logic_names] logic cells"
foreach region [lsort -dictionary [dict keys $region_cells]] {
  puts "spares: [dict get $region_cells $region] logic cells in the $region"
}

# Bin the logic cells
# Bins are a little wider than the reach, so the groups within reach of a
# cell lie in its own bin and the eight around it.
set reach [expr {30 * $dbu}]
set bin_size [expr {32 * $dbu}]
set logic_bins [dict create]
set index 0
foreach x $logic_x y $logic_y {
  dict lappend logic_bins [list [expr {int($x) / $bin_size}] [expr {int($y) / $bin_size}]] $index
  incr index
}

# Choose the cells of a group
# The tie cell is placed first and the others around it, largest first, so
# that the flop still finds a gap of its width close to the tie.
set group_cells {
  tielo TIELOx1_ASAP7_75t_R flop DFFHQNx1_ASAP7_75t_R aoi AOI22xp5_ASAP7_75t_R oai OAI22xp5_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R nand0 NAND2xp5_ASAP7_75t_R nand1 NAND2xp5_ASAP7_75t_R nor0 NOR2xp33_ASAP7_75t_R
  nor1 NOR2xp33_ASAP7_75t_R inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
}
set template {}
set group_width 0
foreach {role master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend template [list $role $master]
  set group_width [expr {$group_width + [$master getWidth]}]
}

# Derive the pitch
# Packed into two rows, a group's farthest cell centre lies at most a quarter
# of its total width plus half a row from its middle. That extent and 2 um to
# find free sites in part-filled rows make the allowance within which a
# group's cells stand around their grid node. On a square grid of pitch P
# every point lies within P of a node, Manhattan (half a pitch in each axis),
# so P plus the allowance must stay within the reach. P is rounded down to
# whole row pairs.
set extent [expr {$group_width / 4.0 + $row_height / 2.0}]
set allowance [expr {$extent + 2 * $dbu}]
set pair [expr {2 * $row_height}]
set pitch [expr {int(($reach - $allowance) / $pair) * $pair}]
puts "spares: group of [llength $template] cells, [um $group_width] um of sites, extent [um $extent] um, allowance [um $allowance] um"
puts "spares: pitch [um $pitch] um for a reach of [um $reach] um"

# Give the reach of a group as four bounds
# The Manhattan distance from a point to the farthest cell centre is the
# largest of sx*x + sy*y less the least of sx*cx + sy*cy over the four sign pairs.
proc reach_bounds {centres} {
  set bounds {}
  foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
    set least ""
    foreach centre $centres {
      lassign $centre cx cy
      set value [expr {$sx * $cx + $sy * $cy}]
      if {$least eq "" || $value < $least} {
        set least $value
      }
    }
    lappend bounds $sx $sy $least
  }
  return $bounds
}

proc group_reach {bounds x y} {
  set worst 0
  foreach {sx sy least} $bounds {
    set worst [expr {max($worst, $sx * $x + $sy * $y - $least)}]
  }
  return $worst
}

# List the logic cells within reach of a group
# Such a cell lies within the reach of every cell centre in each axis, which
# bounds the bins to search.
proc covered_cells {bounds centres} {
  set xs [lmap centre $centres {lindex $centre 0}]
  set ys [lmap centre $centres {lindex $centre 1}]
  set bin_x0 [expr {int(max(0, [tcl::mathfunc::max {*}$xs] - $::reach)) / $::bin_size}]
  set bin_x1 [expr {int([tcl::mathfunc::min {*}$xs] + $::reach) / $::bin_size}]
  set bin_y0 [expr {int(max(0, [tcl::mathfunc::max {*}$ys] - $::reach)) / $::bin_size}]
  set bin_y1 [expr {int([tcl::mathfunc::min {*}$ys] + $::reach) / $::bin_size}]
  set covered {}
  for {set bin_x $bin_x0} {$bin_x <= $bin_x1} {incr bin_x} {
    for {set bin_y $bin_y0} {$bin_y <= $bin_y1} {incr bin_y} {
      set key [list $bin_x $bin_y]
      if {![dict exists $::logic_bins $key]} continue
      foreach index [dict get $::logic_bins $key] {
        if {[group_reach $bounds [lindex $::logic_x $index] [lindex $::logic_y $index]] <= $::reach} {
          lappend covered $index
        }
      }
    }
  }
  return $covered
}

# Mark what a spare can't stand on
# Every placed cell but fill blocks its sites, and the macros with their halos
# and the keep-out block theirs. M1 and V1 shapes of signal nets block their
# sites too, widened by the M1 spacing, so that a spare does not land under
# another net's pin access, which the router would then have to move.
proc add_block {blocks_name x0 y0 x1 y1} {
  upvar $blocks_name blocks
  set base [lindex $::row_ys 0]
  set first [expr {max(0, int(floor(double($y0 - $base) / $::row_height)))}]
  set last [expr {int(ceil(double($y1 - $base) / $::row_height)) - 1}]
  for {set step $first} {$step <= $last} {incr step} {
    set y [expr {$base + $step * $::row_height}]
    if {$y < $y1 && $y + $::row_height > $y0 && [dict exists $::row_pieces $y]} {
      dict lappend blocks $y [list $x0 $x1]
    }
  }
}

proc merge_blocks {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Give the layers of a wire shape
proc shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [$shape getTechLayer]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

set cell_blocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  add_block cell_blocks [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1 halo
  add_block cell_blocks [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}
foreach keepout $keepouts {
  add_block cell_blocks {*}$keepout
}
set wire_blocks [dict create]
set shape [odb::dbShape]
set lowest [$tech findLayer M1]
set clearance [$lowest getSpacing]
puts "spares: M1 and V1 shapes keep spares [um $clearance] um away"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[lindex [shape_layers $shape] 0] ne $lowest} continue
    add_block wire_blocks [expr {[$shape xMin] - $clearance}] [$shape yMin] [expr {[$shape xMax] + $clearance}] [$shape yMax]
  }
}
foreach y $row_ys {
  set cells {}
  set wires {}
  if {[dict exists $cell_blocks $y]} {
    set cells [dict get $cell_blocks $y]
  }
  if {[dict exists $wire_blocks $y]} {
    set wires [dict get $wire_blocks $y]
  }
  dict set cell_blocks $y [merge_blocks $cells]
  dict set wire_blocks $y [merge_blocks [concat $cells $wires]]
}

# Find the free site nearest to a point for a cell of some width
# Rows are tried outward from the point, and the search ends once a row lies
# farther away than the best site found. Returns the cell's lower-left corner
# and the Manhattan distance of its centre, or nothing within the limit.
proc free_site {centre_x centre_y width use_wires limit} {
  if {$use_wires} {
    upvar #0 wire_blocks blocks
  } else {
    upvar #0 cell_blocks blocks
  }
  set best {}
  set best_distance $limit
  set target_x [expr {$centre_x - $width / 2.0}]
  set order {}
  foreach y $::row_ys {
    lappend order [list [expr {abs($y + $::row_height / 2.0 - $centre_y)}] $y]
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry rise y
    if {$rise >= $best_distance} break
    set window_x0 [expr {$target_x - ($best_distance - $rise)}]
    set window_x1 [expr {$target_x + ($best_distance - $rise) + $width}]
    foreach piece [dict get $::row_pieces $y] {
      lassign $piece origin piece_x1
      set x0 [expr {max($origin, $window_x0)}]
      set x1 [expr {min($piece_x1, $window_x1)}]
      if {$x1 - $x0 < $width} continue
      set free_x0 $x0
      foreach span [concat [dict get $blocks $y] [list [list $x1 $x1]]] {
        lassign $span block_x0 block_x1
        if {$block_x1 <= $free_x0} continue
        set free_x1 [expr {min($block_x0, $x1)}]
        set first [expr {int(ceil(double($free_x0 - $origin) / $::site_width))}]
        set last [expr {int(floor(double($free_x1 - $width - $origin) / $::site_width))}]
        if {$first <= $last} {
          set step [expr {min(max(round(($target_x - $origin) / $::site_width), $first), $last)}]
          set x [expr {$origin + $step * $::site_width}]
          set distance [expr {abs($x - $target_x) + $rise}]
          if {$distance < $best_distance} {
            set best [list $x $y $distance]
            set best_distance $distance
          }
        }
        set free_x0 [expr {max($free_x0, $block_x1)}]
        if {$free_x0 >= $x1} break
      }
    }
  }
  return $best
}

# Find a site for one spare
# A site clear of M1 and V1 wiring within the allowance comes first, then one
# within twice the allowance. A site by such wiring is taken only where no
# clear one lies that close.
proc spare_site {centre_x centre_y width} {
  set tries [list 1 $::allowance 1 [expr {2 * $::allowance}] 0 $::allowance 1 $::search_limit 0 $::search_limit]
  foreach {use_wires limit} $tries {
    set site [free_site $centre_x $centre_y $width $use_wires $limit]
    if {$site ne {}} {
      return [list {*}$site [expr {!$use_wires}]]
    }
  }
  return {}
}

proc take_site {x y width} {
  foreach kind {cell_blocks wire_blocks} {
    upvar #0 $kind blocks
    dict set blocks $y [merge_blocks [concat [dict get $blocks $y] [list [list $x [expr {$x + $width}]]]]]
  }
}

# Place one group around a point
# The tie cell takes the free site nearest to the point, which moves a group
# whose node falls on a macro, its halo or the keep-out into the nearest free
# rows, and the other cells take the free sites nearest to the tie.
set search_limit $pitch
proc place_group {node_x node_y} {
  set anchor_x $node_x
  set anchor_y $node_y
  set cells {}
  set centres {}
  set under_wiring 0
  foreach cell $::template {
    lassign $cell role master
    set width [$master getWidth]
    set site [spare_site $anchor_x $anchor_y $width]
    if {$site eq {}} {
      return {}
    }
    lassign $site x y distance wired
    take_site $x $y $width
    incr under_wiring $wired
    set centre_x [expr {$x + $width / 2.0}]
    set centre_y [expr {$y + $::row_height / 2.0}]
    lappend cells [list $role $master $x $y]
    lappend centres [list $centre_x $centre_y]
    if {$role eq "tielo"} {
      set anchor_x $centre_x
      set anchor_y $centre_y
    }
  }
  set xs [lmap centre $centres {lindex $centre 0}]
  set ys [lmap centre $centres {lindex $centre 1}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set bounds [reach_bounds $centres]
  return [dict create cells $cells x $middle_x y $middle_y bounds $bounds \
    covered [covered_cells $bounds $centres] under_wiring $under_wiring \
    moved [expr {abs($middle_x - $node_x) + abs($middle_y - $node_y)}]]
}

# Place a group at every grid node
# The grid is centred on the core, so no edge lies more than half a pitch
# beyond the outer nodes.
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set candidate [place_group [expr {$first_x + $column * $pitch}] [expr {$first_y + $line * $pitch}]]
    if {$candidate ne {}} {
      lappend candidates $candidate
    }
  }
}
puts "spares: grid of $columns by $lines nodes from [um $first_x] [um $first_y] um"
puts "spares: [llength $candidates] nodes have free sites within [um $search_limit] um"

# Drop the groups that no logic cell needs
# A group goes when every logic cell within its reach has another group
# within reach. Groups that cover the fewest cells are tried first, and of
# those the ones moved farthest from their node.
set cover_count [lrepeat [llength $logic_names] 0]
foreach candidate $candidates {
  foreach index [dict get $candidate covered] {
    lset cover_count $index [expr {[lindex $cover_count $index] + 1}]
  }
}
set order {}
set position 0
foreach candidate $candidates {
  lappend order [list $position [llength [dict get $candidate covered]] [dict get $candidate moved]]
  incr position
}
set order [lsort -integer -index 1 [lsort -real -decreasing -index 2 $order]]
set kept {}
foreach entry $order {
  set candidate [lindex $candidates [lindex $entry 0]]
  set needed 0
  foreach index [dict get $candidate covered] {
    if {[lindex $cover_count $index] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $candidate
  } else {
    foreach index [dict get $candidate covered] {
      lset cover_count $index [expr {[lindex $cover_count $index] - 1}]
    }
  }
}
puts "spares: [llength $kept] grid groups kept, [expr {[llength $candidates] - [llength $kept]}] dropped"

# Add a group beside every logic cell still out of reach
# A grid node moved far off a macro or the keep-out can leave such cells.
set added_groups 0
foreach index [lsearch -all -exact $cover_count 0] {
  if {[lindex $cover_count $index] > 0} continue
  set x [lindex $logic_x $index]
  set y [lindex $logic_y $index]
  set candidate [place_group $x $y]
  if {$candidate eq {} || [lsearch -exact [dict get $candidate covered] $index] < 0} {
    error "spares: no free sites for a group within reach of [lindex $logic_names $index]"
  }
  foreach covered [dict get $candidate covered] {
    lset cover_count $covered [expr {[lindex $cover_count $covered] + 1}]
  }
  lappend kept $candidate
  incr added_groups
  puts "spares: group added for [lindex $logic_names $index] at [um $x] [um $y]"
}
set groups_over_wiring 0
foreach candidate $kept {
  if {[dict get $candidate under_wiring] > 0} {
    incr groups_over_wiring
  }
}
puts "spares: [llength $kept] groups, $added_groups of them added off the grid, $groups_over_wiring with cells over M1 or V1 wiring"

# Number the groups from south-west to north-east
set groups {}
foreach candidate $kept {
  lappend groups [list [expr {round([dict get $candidate y] / $pitch)}] [dict get $candidate x] $candidate]
}
set groups [lsort -integer -index 0 [lsort -real -index 1 $groups]]
set digits [expr {max(2, [string length [llength $groups]])}]

# Remove the fill in the way
set spare_spans [dict create]
foreach group $groups {
  foreach cell [dict get [lindex $group 2] cells] {
    lassign $cell role master x y
    dict lappend spare_spans $y [list $x [expr {$x + [$master getWidth]}]]
  }
}
set removed_fill_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {![dict exists $spare_spans [$box yMin]]} continue
  foreach span [dict get $spare_spans [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend removed_fill_names [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "spares: [llength $removed_fill_names] fill cells removed"

# Create the groups and their tie nets
# The flop's clock and data are tied low like every other input, so the flop
# never loads and stays out of the clock tree and the scan chains.
global_route -start_incremental
set spare_cells {}
set tie_nets {}
set planned [dict create]
set group_table {}
set group_number 0
foreach group $groups {
  set candidate [lindex $group 2]
  set id [format %0${digits}d $group_number]
  set net [odb::dbNet_create $block spare_${id}_tie]
  $net setSigType SIGNAL
  lappend tie_nets $net
  set names {}
  set inputs 0
  foreach cell [dict get $candidate cells] {
    lassign $cell role master x y
    set name spare_${id}_$role
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex [dict get $row_pieces $y] 0 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set planned $name [list $x $y]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
        incr inputs
      } elseif {[$master getType] eq "CORE_TIELOW"} {
        $iterm connect $net
      }
    }
    lappend spare_cells $inst
    lappend names $name
  }
  if {[llength [$net getITerms]] != $inputs + 1} {
    error "spares: tie net [$net getName] has [llength [$net getITerms]] pins for $inputs inputs and one tie cell"
  }
  set x [dict get $candidate x]
  set y [dict get $candidate y]
  lappend group_table [list $id $x $y [region_of $x $y] $names]
  incr group_number
}
puts "spares: [llength $spare_cells] cells in [llength $groups] groups, [llength $tie_nets] tie nets"

# Legalize the spares around the locked released cells
# The legalizer warns that fill is still in place. Only the fill in the way
# was removed, and the rest is locked with the other released cells.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $planned [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved_spares 0
foreach inst $spare_cells {
  if {[$inst getLocation] ne [dict get $planned [$inst getName]]} {
    incr moved_spares
    puts "spares: legalization moved [$inst getName] from [dict get $planned [$inst getName]] to [$inst getLocation]"
  }
}
puts "spares: $moved_spares spares moved by legalization"

# Connect the supplies and keep the spares as they are
# dont_touch refuses any later connection to a pin, so it is set once the
# tie nets and supplies are connected.
global_connect
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName] pin [[$iterm getMTerm] getName] has no supply"
    }
  }
  $inst setDoNotTouch 1
}

# Route the tie nets on M2 to M4
# The layer limit is in force only while the incremental global route lays
# the new nets' guides. The detailed route keeps the flow's range, because a
# lower top layer there would route every net with wiring above it again.
set wires_before [wire_signatures]
set_routing_layers -signal M2-M4
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/spares_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

# Reroute the nets next to faults in full
# Tie nets among them get their guides on M2 to M4 again, in a session of
# their own.
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  set stream [open $report_dir/spares_drc.rpt]
  set faulty_ties {}
  set faulty_other {}
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[lsearch -exact $tie_nets $net] >= 0} {
      lappend faulty_ties $net
    } else {
      lappend faulty_other $net
    }
  }
  close $stream
  puts "spares: $violations violations after the first route, [llength $faulty_ties] tie nets and [llength $faulty_other] other nets rerouted in full"
  global_route -start_incremental
  destroy_wires $faulty_other
  global_route -end_incremental
  global_route -start_incremental
  destroy_wires $faulty_ties
  set_routing_layers -signal M2-M4
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $report_dir/spares_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
  set violations [drt::detailed_route_num_drvs]
}
puts "spares: $violations router violations left"
if {$violations > 0} {
  error "spares: $violations router violations, listed in $report_dir/spares_drc.rpt"
}

# Check the tie nets' layers
set top_level [[$tech findLayer M4] getRoutingLevel]
set tie_layers [dict create]
set high_shapes 0
foreach net $tie_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "spares: tie net [$net getName] is not routed"
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layers [shape_layers $shape]
    if {[llength $layers] == 2} {
      dict incr tie_layers V[[lindex $layers 0] getRoutingLevel]
    } else {
      dict incr tie_layers [[lindex $layers 0] getName]
    }
    foreach layer $layers {
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
        puts "spares: tie net [$net getName] has a shape on [$layer getName]"
      }
    }
  }
}
puts "spares: tie-net shapes by layer: $tie_layers"
if {$high_shapes > 0} {
  error "spares: $high_shapes tie-net shapes above M4"
}

# Count the rerouted nets
set wires_after [wire_signatures]
set rerouted_ties 0
set rerouted_other {}
set rerouted_clock {}
dict for {name signature} $wires_after {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $signature} continue
  set net [$block findNet $name]
  if {[lsearch -exact $tie_nets $net] >= 0} {
    incr rerouted_ties
  } else {
    lappend rerouted_other $name
    if {[$net getSigType] eq "CLOCK"} {
      lappend rerouted_clock $name
    }
  }
}
puts "spares: $rerouted_ties tie nets routed, [llength $rerouted_other] other nets rerouted, [llength $rerouted_clock] of them clock nets"
foreach name $rerouted_other {
  puts "spares: rerouted $name"
}

# Fill the gaps again
# New fill takes a prefix of its own, so the untouched fill keeps its names.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_SPARES_ $fillers
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_SPARES_* [$inst getName]]} {
    incr new_fill
  }
}
puts "spares: $new_fill fill cells added"
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Compare with the released cells
set cells_after [cell_state]
set removed_fill_set [dict create]
foreach name $removed_fill_names {
  dict set removed_fill_set $name 1
}
set moved 0
set changed 0
set removed 0
dict for {name state} $cells_before {
  if {[dict exists $removed_fill_set $name]} continue
  if {![dict exists $cells_after $name]} {
    incr removed
    puts "spares: released cell $name removed"
    continue
  }
  set now [dict get $cells_after $name]
  if {[lindex $now 0] ne [lindex $state 0]} {
    incr changed
    puts "spares: released cell $name changed from [lindex $state 0] to [lindex $now 0]"
  } elseif {$now ne $state} {
    incr moved
    puts "spares: released cell $name moved from [lrange $state 1 end] to [lrange $now 1 end]"
  }
}
set clock_changed 0
foreach name $clock_cells {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne [dict get $cells_before $name]} {
    incr clock_changed
  }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before] + [llength $removed_fill_names] - $new_fill}]
puts "spares: released cells moved $moved, changed $changed, removed $removed, clock-tree cells changed $clock_changed, cells added $added"
if {$moved + $changed + $removed + $clock_changed > 0} {
  error "spares: $moved released cells moved, $changed changed, $removed removed, $clock_changed clock-tree cells changed"
}
if {$added != [llength $spare_cells]} {
  error "spares: $added cells added for [llength $spare_cells] spares"
}

# Check the reach of the placed groups
# The groups are measured where the cells now stand.
set group_bounds {}
set group_bins [dict create]
set index 0
foreach row $group_table {
  set centres {}
  foreach name [lindex $row 4] {
    set box [[$block findInst $name] getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  lappend group_bounds [reach_bounds $centres]
  dict lappend group_bins [list [expr {int([lindex $row 1]) / $bin_size}] [expr {int([lindex $row 2]) / $bin_size}]] $index
  incr index
}
set worst_reach 0
set worst_cell ""
set worst_group ""
set out_of_reach {}
foreach name $logic_names x $logic_x y $logic_y {
  set best ""
  set best_group ""
  set bin_x [expr {int($x) / $bin_size}]
  set bin_y [expr {int($y) / $bin_size}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {![dict exists $group_bins $key]} continue
      foreach index [dict get $group_bins $key] {
        set distance [group_reach [lindex $group_bounds $index] $x $y]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_group [lindex $group_table $index 0]
        }
      }
    }
  }
  if {$best eq "" || $best > $reach} {
    lappend out_of_reach $name
    continue
  }
  if {$best > $worst_reach} {
    set worst_reach $best
    set worst_cell $name
    set worst_group $best_group
  }
}
puts "spares: worst reach [um $worst_reach] um, from $worst_cell to group $worst_group"
if {[llength $out_of_reach] > 0} {
  error "spares: [llength $out_of_reach] logic cells have no whole group within [um $reach] um, such as [lrange $out_of_reach 0 4]"
}

# Time the layout with the spares
extract_corners $out_dir/spares.spef
set after [report_state after]
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/spares_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/spares_hold.rpt

# Write the group table
set stream [open $report_dir/spare_groups.tsv w]
puts $stream "group\tx_um\ty_um\tcells"
foreach row $group_table {
  lassign $row id x y region names
  puts $stream [format "%s\t%.3f\t%.3f\t%s" $id [expr {$x / $dbu}] [expr {$y / $dbu}] [join $names ,]]
}
close $stream

# Write the summary
set region_groups [dict create]
foreach row $group_table {
  dict incr region_groups [lindex $row 3]
}
set stream [open $report_dir/spares_summary.txt w]
puts $stream "figure\tbefore\tafter"
foreach label {setup_ss_ps hold_ss_ps hold_ff_ps slew_violations capacitance_violations fanout_violations} old $before new $after {
  puts $stream [format "%s\t%s\t%s" $label $old $new]
}
puts $stream "logic_cells\t\t[llength $logic_names]"
puts $stream "groups\t\t[llength $groups]"
puts $stream "groups_off_grid\t\t$added_groups"
puts $stream "groups_over_m1_v1_wiring\t\t$groups_over_wiring"
foreach region [lsort -dictionary [dict keys $region_groups]] {
  puts $stream "groups_in_[string map {{ } _} $region]\t\t[dict get $region_groups $region]"
}
puts $stream "spares\t\t[expr {[llength $spare_cells] - [llength $tie_nets]}]"
puts $stream "ties\t\t[llength $tie_nets]"
puts $stream "cells_added\t\t$added"
puts $stream "pitch_um\t\t[um $pitch]"
puts $stream "group_extent_um\t\t[um $extent]"
puts $stream "allowance_um\t\t[um $allowance]"
puts $stream "worst_reach_um\t\t[um $worst_reach]"
puts $stream "worst_reach_cell\t\t$worst_cell"
puts $stream "worst_reach_group\t\t$worst_group"
puts $stream "released_cells_moved\t\t$moved"
puts $stream "released_cells_changed\t\t$changed"
puts $stream "released_cells_removed\t\t$removed"
puts $stream "clock_tree_cells_changed\t\t$clock_changed"
puts $stream "spares_moved_by_legalization\t\t$moved_spares"
puts $stream "fill_removed\t\t[llength $removed_fill_names]"
puts $stream "fill_added\t\t$new_fill"
puts $stream "nets_rerouted\t\t[expr {$rerouted_ties + [llength $rerouted_other]}]"
puts $stream "tie_nets_routed\t\t$rerouted_ties"
puts $stream "other_nets_rerouted\t\t[llength $rerouted_other]"
puts $stream "clock_nets_rerouted\t\t[llength $rerouted_clock]"
puts $stream "tie_net_layers\t\t[join [lsort [dict keys $tie_layers]] ,]"
puts $stream "router_violations\t\t$violations"
close $stream

# Write the views
write_db $out_dir/spares.odb
write_def $out_dir/spares.def
write_verilog -remove_cells [concat $fillers {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}] $out_dir/spares.v

# Merge the GDS
exec python3 flow/merge_gds.py --def $out_dir/spares.def --out $out_dir/spares.gds >@ stdout 2>@ stderr
puts "spares: done in [expr {[clock seconds] - $start_time}] s"
