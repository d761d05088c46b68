# Stage setup

# Read technology, cells and slow-corner timing
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_slow_corner
}

proc read_slow_corner {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Read the constraints and the wire values of the kit
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)

  # Leave scan_en free, so that shift paths are timed and get hold repair once the chains exist.
  # Sign-off holds it per mode.
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

  source $::env(SET_RC_TCL)

  # Clock nets are routed on M5, far below the platform's mean clock resistance.
  set_wire_rc -clock -layer M5

  set_dont_use [concat $::env(DONT_USE_CELLS) $::env(NO_SCAN_TWIN_CELLS)]
}

# Keep signals and clocks between the level's lowest and highest routing layers
proc set_layer_range {} {
  set range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $range -clock $range
}

# Open the database of an earlier stage
proc load_stage {stage} {
  puts "== loading $stage"
  read_db [file join $::env(BUILD_DIR) $stage.odb]
  read_slow_corner
  read_constraints
  set_layer_range
}

proc stage_file {name} {
  return [file join $::env(BUILD_DIR) $name]
}
