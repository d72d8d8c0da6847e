# Supply pins of every placed cell
# Each supply pin of a cell must be on a net, or the cell has no power in the
# GDS while the grid's shapes still check as connected. A layout read from DEF
# brings its cells' supply connections but no rules for global_connect, so
# cells added after it (new gates, fill) would otherwise be left off the grid.

proc supply_rules {block} {
  if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    puts "supply_rules: the layout had no global connection rules; VDD and VSS pins are tied by name"
  }
}

proc check_supply_pins {block} {
  set missing 0
  set example ""
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr missing
        if {$example eq ""} {
          set example "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$missing > 0} {
    error "check_supply_pins: $missing supply pins are on no net, such as $example"
  }
  puts "check_supply_pins: every supply pin of [llength [$block getInsts]] cells is on a net"
}
