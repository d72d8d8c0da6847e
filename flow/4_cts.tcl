# Clock tree

source flow/platform.tcl
source flow/settings.tcl
read_db $flow_dir/3_place.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $flow_sdc
set_wire_rc -clock -layer M5
set_dont_use $flow_dont_use
set block [ord::get_db_block]

# Build the tree
# The tree is built to the kit's 60 ps clock-pin slew at the slow corner,
# which leaves margin at the typical corner where sign-off reads it. Every
# gated branch, the divided AXI4-Lite clock and its port included, is balanced
# against the core tree. Options that only one tool takes come from CTS_ARGS.
set_max_transition 60 -clock_path [all_clocks]
set cts_args {-root_buf BUFx16f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels -apply_ndr none}
if {[info exists ::env(CTS_ARGS)]} {
  lappend cts_args {*}$::env(CTS_ARGS)
}
lappend cts_args {*}$flow_cts_args
clock_tree_synthesis {*}$cts_args

# Legalize the tree
detailed_placement
global_connect

# Time with the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Check that the SRAMs hang on the register tree
# The SRAM clock pins stay on the net through the build and must come out
# within the registers' latency range, widened by the port skew window. A
# separate macro tree, clocked ahead of the registers, fails here.
set register_latencies {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} continue
  lappend register_latencies [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
}
set earliest [tcl::mathfunc::min {*}$register_latencies]
set latest [tcl::mathfunc::max {*}$register_latencies]
puts [format "cts: register clock arrival %.1f to %.1f ps at ss" $earliest $latest]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [get_property [sta::find_pin "[$inst getName]/clk"] arrival_max_rise]
  puts [format "cts: %s clock arrival %.1f ps" [$inst getName] $arrival]
  if {$arrival < $earliest - 30 || $arrival > $latest + 30} {
    error "cts: [$inst getName] is clocked off the register tree"
  }
}

# Give the forwarded clock port a leaf of its own
# The tree builder drives the output port s_axil_aclk from high up in the
# divided branch, about 100 ps ahead of the AXI4-Lite registers. The AXI4-Lite
# port budgets count from that port, so it is driven from beside the leaf of
# its own registers that lies nearest to it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue

    # Walk back over the tree buffers to the branch root
    set root [$bterm getNet]
    while {[set driver [net_driver $root]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set root [[[$driver getInst] findITerm A] getNet]
    }

    # Find the register leaf nearest the port
    set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pending [list $root]
    set best_net ""
    set best_distance -1
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master_name]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match SDF* $master_name]} {
          set leaf 1
        }
      }
      if {!$leaf || [set driver [net_driver $net]] eq ""} continue
      set location [[$driver getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - [$port_box xMin]) + abs([lindex $location 1] - [$port_box yMin])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
    if {$best_net eq ""} {
      error "cts: no register leaf below the root of port [$bterm getName]"
    }

    # Drop the port's old buffer
    set old_net [$bterm getNet]
    $bterm disconnect
    set old_driver [[lindex [$old_net getITerms] 0] getInst]
    if {[llength [$old_net getITerms]] == 1 && [string match BUF* [[$old_driver getMaster] getName]]} {
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    } elseif {[$old_net getName] eq [$bterm getName]} {
      $old_net rename "[$bterm getName]_root"
    }

    # Drive the port from a twin of the leaf buffer
    # The twin hangs on the leaf buffer's input, so the port's edge comes
    # with the registers' edge. The port must not sit on the registers' own
    # net, because a timing model written from such a layout counts the
    # forwarded clock's latency into those registers a second time.
    set leaf [[net_driver $best_net] getInst]
    set port_name [$bterm getName]
    set twin [odb::dbInst_create $block [$leaf getMaster] "${port_name}_buffer"]
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    set port_net [odb::dbNet_create $block $port_name]
    $port_net setSigType CLOCK
    [$twin findITerm Y] connect $port_net
    $bterm connect $port_net
    $twin setLocation {*}[$leaf getLocation]
    $twin setPlacementStatus PLACED
    puts "cts: port $port_name driven by [$twin getName] beside [$leaf getName] of [$best_net getName]"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock [all_clocks] -digits 1

# Order the chains by clock leaf
if {$flow_scan_reorder} {
  set report_dir $flow_dir/reports
  source flow/scan_reorder.tcl
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 10
repair_hold 25
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $flow_dir/reports/4_cts_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $flow_dir/reports/4_cts_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $flow_dir/4_cts.odb
