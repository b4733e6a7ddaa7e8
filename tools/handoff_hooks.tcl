# Router hooks of scripts/handoff.tcl, sourced through HANDOFF_HOOKS

# The router keeps no extraction of a layout with shorts or opens unless told (RCX-0577), and the top still
# has both. The log keeps a warning for each such net.
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
