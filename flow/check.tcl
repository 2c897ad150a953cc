# Timing check of one mode at one corner on the routed database
# Sign-off's own set-up: one corner in a session, the parasitics, then the
# mode's constraints. With three corners in one session the port budgets
# count from another register's clock arrival, since the mean arrival that
# sign-off's constraint helper finds takes in every corner.
source flow/open.tcl
set ::clock_tree_built 1
set mode $::env(CHECK_MODE)
set check_input $::env(CHECK_INPUT)
if {[llength $corners] != 1} { error "flow: the check times one corner in a session" }
read_routed $check_input $check_input $mode [info exists ::env(CHECK_EXTRACT)]
report_corners ${check_input}_check_${mode}_$corner
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build/${check_input}_paths_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build/${check_input}_hold_paths_${mode}_$corner.rpt
