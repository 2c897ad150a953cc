# Hold trim by threshold voltage on the routed database
# A repair route that stopped on a pin without an access point routes every
# net again from its global route, and the new wires can take a few ps from
# a hold path that the repair by mode left at its margin: in the port
# repairs' second build mem_rdata[461] to u_deal/hold_data[333] read -7.6 ps
# at SS after it. New buffers would need another route, so here the data
# cells of such a path take a higher threshold voltage of the same cell
# instead, whose layout differs only in its implant layers. One corner and
# one mode are timed in a session, as sign-off times them.
source flow/open.tcl
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
set hold_input $::env(HOLD_INPUT)
set hold_spef $::env(HOLD_SPEF)
if {[llength $corners] != 1} { error "flow: the hold trim times one corner in a session" }
read_routed $hold_input $hold_spef $mode

# Next higher threshold voltage of a cell, or none
proc slower_twin {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} { return "" }
    return [dict get [list SL ${stem}L L ${stem}R R ""] $vt]
}

# A cell that drives a net of the clock tree
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Worst setup slack at a cell's signal pins
proc setup_through {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Data cells of the worst hold path to each endpoint under the margin
# The paths are read out before any swap, since a swap leaves them stale.
# Registers, macros and the clock tree are left alone.
set targets {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_trim_margin] {
    set cells {}
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [clock_cell $inst]} continue
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    lappend targets [list [get_property $path endpoint] [lreverse $cells]]
}
puts "flow: $mode $corner: [llength $targets] endpoints under $hold_trim_margin ps of hold slack"

# Slow each path, nearest the endpoint first
# A swap is kept where the endpoint's hold slack gains and every pin of the
# cell keeps the setup margin.
set swaps 0
foreach target $targets {
    lassign $target endpoint cells
    set start [get_property $endpoint slack_min]
    set count 0
    foreach inst $cells {
        while {[set slack [get_property $endpoint slack_min]] < $hold_trim_margin} {
            set master [[$inst getMaster] getName]
            set twin [slower_twin $master]
            if {$twin eq ""} break
            $inst swapMaster [[ord::get_db] findMaster $twin]
            if {[get_property $endpoint slack_min] < $slack + 0.1 || [setup_through $inst] < $hold_trim_setup_margin} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                break
            }
            incr count
        }
    }
    incr swaps $count
    puts [format "flow: hold %s from %.1f to %.1f ps, %d swaps over %d cells" \
              [get_full_name $endpoint] $start [get_property $endpoint slack_min] $count [llength $cells]]
}
puts "flow: $mode $corner: $swaps cells to higher threshold voltage"

write_stage $::env(HOLD_OUTPUT)
report_corners $::env(HOLD_OUTPUT)_${mode}_$corner
