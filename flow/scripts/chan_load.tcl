# Libraries, a stage database and the partition's functional constraints
proc load_stage { database } {
  source $::env(PLATFORM_TCL)

  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }

  read_db $::env(RESULTS_DIR)/$database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# The repair stages leave scan_en and test_mode free, so that the scan enable's fanout is
# buffered and shift paths are repaired as well; sign-off holds each mode by its own case
# analysis.
proc free_test_inputs { } {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
