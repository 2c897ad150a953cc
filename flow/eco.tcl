# Timing repair on the routed database
source flow/open.tcl
set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]

# Time with the routed wires at both corners
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach lib_corner $corners { read_spef -corner $lib_corner $build/eco_before.spef }
source constraints/$design.sdc
report_stage eco_before

# Note every instance's place before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

# Tell whether an instance is new, resized or moved since then
proc changed {inst} {
    set name [$inst getName]
    if {![dict exists $::before $name]} { return 1 }
    expr {[dict get $::before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}
}

# Buffer the ports, repair hold, then setup, and legalize the new cells
# around the old ones
global_route -start_incremental
buffer_logic_ports $port_buffer
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin 0
foreach inst [$block getInsts] {
    if {![changed $inst]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Reroute every net on a new, resized or moved instance
set touched {}
foreach inst [$block getInsts] {
    if {![changed $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flow: [dict size $touched] nets rerouted"
global_connect
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_stage eco

# Report at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach lib_corner $corners { read_spef -corner $lib_corner $build/eco.spef }
report_stage eco
report_worst_slack -min -digits 1 > $build/eco_hold.rpt
