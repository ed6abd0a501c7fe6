# The top's shift constraints take their port budgets from the sign-off helper again
/^set_units /a source /opt/signoff/sdc.tcl
