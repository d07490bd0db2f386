# LAYPNR HOOKS
# The flow's scripts are plain OpenROAD Tcl. Where a step needs a command or option that only
# laypnr has, the script calls one of these procedures instead.

# Its extraction stops on the analog supply nets' type (RCX-0577) unless faults only warn.
set ::extract_options {-allow_connection_faults}

# Repair of setup and hold on extracted wires after the detailed route, with rounds of
# incremental routing and extraction. Its calls of repair_design stopped twice with an internal
# error (LPN-0009, an index out of bounds while it sited buffers), so it makes none; the flow's
# second repair, on sign-off's parasitics, mends slew and load.
proc repair_on_extracted_wires {rules} {
  repair_routed_timing -skip_design -extract_args "-ext_model_file $rules $::extract_options"
}
