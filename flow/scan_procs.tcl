# Scan netlist helpers

proc micron {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
