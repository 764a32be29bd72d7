# second pass of the sign-off view ECO, on sign-off's view of the first pass's layout
set ::env(FLOW_SIGNOFF_VIEW) $::env(FLOW_SIGNOFF_VIEW)_2
set eco_stages {16_signoff_eco 16_signoff_eco_2}
source flow/sds/16_signoff_eco.tcl
