# The scan ordering's guard for loads on a scan-out driver, on a copy of a placed database with a
# case that plants the fault
set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.tcl
source flow/scan.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SCAN_ORDER_CASE)
