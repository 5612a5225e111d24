# ============================================================================
# layout.tcl : laypnr options that the layout stages take
# ============================================================================

# laypnr stops an extraction at a short or an open (RCX-0577). The route
# stage extracts before the ECO stage has rerouted what the router left, so
# both keep their parasitics despite such faults.
set extraction_fault_options {-allow_connection_faults}
