# Shared steps of the ECO stages after the repair rounds (flow/eco_hold.tcl,
# flow/eco_port_skew.tcl).
source $::env(JBD_ROOT)/flow/congested_guides.tcl

# The routed database with the flow's constraints, as the repair rounds
# leave it
proc eco_load {} {
  load_design 5_2_route.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  return [ord::get_db_block]
}

# Extraction of a copy, with sign-off's corner factors
# (flow/extract_routes.tcl). Returns the copy and its slow and fast SPEF.
proc eco_extract {stem} {
  set odb [file join $::env(RESULTS_DIR) ${stem}_extract.odb]
  set slow [file join $::env(RESULTS_DIR) ${stem}_slow.spef]
  set fast [file join $::env(RESULTS_DIR) ${stem}_fast.spef]
  write_db $odb
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF_SLOW) $slow
  set ::env(ECO_EXTRACT_SPEF_FAST) $fast
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::env(JBD_ROOT)/flow/extract_routes.tcl >& [file join $::env(LOG_DIR) 5_2_${stem}_extract.log]
  return [list $odb $slow $fast]
}

# A timing session of its own, from the project's root, where the mode
# constraints find the files they source.
proc eco_session {script log} {
  set here [pwd]
  cd $::env(JBD_ROOT)
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $log} message]
  cd $here
  if {$failed} {
    error "$script failed (see $log): $message"
  }
}

# The changed nets lose their wires after the incremental global route, and
# the detailed router routes them, with up to three rounds of diodes.
proc eco_route_nets {nets report} {
  global_route -end_incremental -allow_congestion
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set detail_args {}
  append_env_var detail_args dbProcessNode -db_process_node 1
  append_env_var detail_args OR_SEED -or_seed 1
  append_env_var detail_args OR_K -or_k 1
  append_env_var detail_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var detail_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var detail_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var detail_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var detail_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$detail_args -output_drc $report
  for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    unmark_congested_guides [ord::get_db_block]
    detailed_route {*}$detail_args -output_drc $report
  }
  global_connect
}
