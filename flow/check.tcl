# Timing check of one mode on the routed database
# Sign-off's own set-up: every corner, the parasitics, then the mode's
# constraints.
source flow/open.tcl
set ::clock_tree_built 1
set mode $::env(CHECK_MODE)
set check_input $::env(CHECK_INPUT)
read_routed $check_input $check_input $mode [info exists ::env(CHECK_EXTRACT)]
report_corners ${check_input}_check_$mode
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build/${check_input}_paths_$mode.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build/${check_input}_hold_paths_$mode.rpt
