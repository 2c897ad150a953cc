# Partition outline, macros and pins

# Size the outline
# The top's upper-left arm holds two widths and an 8 um channel, and its
# lower-right arm one height and a 4 um channel, so the arms come out equal
# and every channel stays narrow when the height is twice the width plus
# 4 um. The height never drops below the accumulator column's. Mirrored
# copies at the top stay on the routing grid when the width is a multiple of
# 0.432 um (sites and M5) and the height of 2.16 um (rows and M4).
set core_size [expr {($cell_area + $macro_area) / $utilization}]
set excess [expr {2 * $core_margin + $arm_difference}]
set core_width [expr {(sqrt($excess * $excess + 8 * $core_size) - $excess) / 4}]
set die_height [expr {2 * $core_width + $excess + 2 * $core_margin}]
set die_height [expr {ceil(max($die_height, $min_die_height) / 2.16) * 2.16}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$core_size / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
puts "flow: die [format %.3f $die_width] x [format %.3f $die_height] um"
source $platform/openRoad/make_tracks.tcl

# Find the banks by master and unit
set accumulators {}
set transposes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    if {[string match $accumulator_pattern [$inst getName]]} {
        lappend accumulators [$inst getName]
    } elseif {[string match $transpose_pattern [$inst getName]]} {
        lappend transposes [$inst getName]
    } else {
        error "[$inst getName] belongs to no macro column"
    }
}
set accumulators [lsort -dictionary $accumulators]
set transposes [lsort -dictionary $transposes]
puts "flow: accumulator banks $accumulators"
puts "flow: transpose banks $transposes"
if {[llength $accumulators] != 4 || [llength $transposes] != 2} { error "expected 4 accumulator and 2 transpose banks" }

# Stack the accumulators down the west edge, pins facing east
set macro_width 16.72
set macro_height 42.0
set west_x $core_lx
set y [expr {$core_uy - $macro_height}]
foreach name $accumulators {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
    set y [expr {$y - $macro_height - $macro_gap}]
}
set west_bottom [expr {$y + $macro_height + $macro_gap}]

# Centre the transpose banks on the east edge, pins facing west
set east_x [expr {$core_ux - $macro_width}]
set y [expr {($core_ly + $core_uy) / 2 + $macro_gap / 2}]
foreach name $transposes {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    set y [expr {$y - $macro_height - $macro_gap}]
}

# Keep logic out of the strip in front of each column's pins
# Soft blockages stop global placement only, so the hold buffers that the
# pins need can still be placed there.
set west_edge [expr {$west_x + $macro_width}]
create_blockage -soft -region [list $west_edge $west_bottom [expr {$west_edge + $pin_strip}] $core_uy]
set east_top [expr {($core_ly + $core_uy) / 2 + $macro_gap / 2 + $macro_height}]
create_blockage -soft -region [list [expr {$east_x - $pin_strip}] [expr {$east_top - 2 * $macro_height - $macro_gap}] $east_x $east_top]

# Put every signal pin on the south edge, grouped by interface
# Pins stand on every few M5 tracks between the accumulator column and the
# east corner, in the order of the groups below.
set pins {}
foreach pattern {stk_* tile_* cfg_* red_* bist_* {clk rst_n scan_en test_mode scan_in* scan_out*}} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    lappend pins {*}[lsort -dictionary -unique $names]
}
set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil(($west_edge + $pin_strip - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($die_width - $core_margin - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / max([llength $pins] - 1, 1)}]
if {$step < 2} { error "[llength $pins] pins do not fit on the south edge" }
set track $first_track
foreach name $pins {
    place_pin -pin_name $name -layer $pin_layer -pin_size {0.024 0.192} -force_to_die_boundary \
        -location [list [expr {$track_offset + $track * $track_pitch}] 0.096]
    incr track $step
}
puts "flow: [llength $pins] pins on the south edge, one every $step tracks"
