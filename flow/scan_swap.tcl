# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Replace every plain flop by its scan twin
# Both hold the inverted state and drive QN, so the twin takes over the pins
# of the plain flop one for one.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DH|DL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }

  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data_net
  [$scan findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$scan findITerm QN] connect $output_net
  }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
if {[llength $kept] > 0} {
  error "scan_swap: [llength $kept] flops or latches without a scan twin, such as [join [lrange $kept 0 4] {, }]"
}
