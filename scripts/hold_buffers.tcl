# Hold buffer census

set database $::env(HOLD_DATABASE)
set report_file $::env(HOLD_REPORT)
source flow/platform.tcl
read_db $database
set block [ord::get_db_block]
puts "hold_buffers: reading $database"

# Name the clock leaf of a register
proc clock_leaf {inst} {
  foreach pin {CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk each chain of hold buffers from its source to its loads
# A chain starts at a buffer whose input is not driven by another hold buffer.
set chains 0
set buffers 0
set kinds [dict create]
set leaves [dict create same 0 other 0 unknown 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
  set input_net [[$inst findITerm A] getNet]
  set driver [net_driver $input_net]
  if {$driver ne "" && [string match hold* [[$driver getInst] getName]]} continue
  incr chains

  # Collect the loads behind this chain
  set pending [list [[$inst findITerm Y] getNet]]
  set loads {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend loads port
    }
  }

  # Sort the chain by what it feeds
  set source_inst ""
  if {$driver ne ""} {
    set source_inst [$driver getInst]
  }
  foreach load $loads {
    if {$load eq "port"} {
      set kind "output port"
    } else {
      set pin [[$load getMTerm] getName]
      set master [[[$load getInst] getMaster] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        set kind "scan input of a flop"
        if {$source_inst ne "" && [string match SDF* [[$source_inst getMaster] getName]]} {
          if {[clock_leaf $source_inst] eq [clock_leaf [$load getInst]]} {
            dict incr leaves same
          } else {
            dict incr leaves other
          }
        } else {
          dict incr leaves unknown
        }
      } elseif {[string match SDF* $master] && $pin eq "D"} {
        set kind "data input of a flop"
      } elseif {[string match SDF* $master] && $pin eq "SE"} {
        set kind "scan enable of a flop"
      } elseif {[[[$load getInst] getMaster] isBlock]} {
        set kind "memory input"
      } elseif {[string match ICG* $master]} {
        set kind "clock gate input"
      } else {
        set kind "logic input"
      }
    }
    dict incr kinds $kind
  }
}

# Write the census
set stream [open $report_file w]
puts $stream "figure\tcount"
puts $stream "hold buffers\t$buffers"
puts $stream "buffer chains\t$chains"
dict for {kind count} $kinds {
  puts $stream "loads: $kind\t$count"
}
puts $stream "scan hops with both flops on one clock leaf\t[dict get $leaves same]"
puts $stream "scan hops between two clock leaves\t[dict get $leaves other]"
puts $stream "scan hops from a cell other than a flop\t[dict get $leaves unknown]"
close $stream
puts "hold_buffers: $buffers buffers in $chains chains, written to $report_file"
