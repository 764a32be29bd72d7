# third pass of the sign-off view ECO, on sign-off's view of the second pass's layout
set ::env(FLOW_SIGNOFF_VIEW) $::env(FLOW_SIGNOFF_VIEW)_3
set eco_stages {16_signoff_eco_2 16_signoff_eco_3}
source flow/sds/16_signoff_eco.tcl
