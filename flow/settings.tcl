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
