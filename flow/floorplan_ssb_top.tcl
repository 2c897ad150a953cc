# Top outline, partitions, banks and pins

# Size the quarter
# The lower-right arm must hold a partition's height, its margins and the bus
# band, and the upper-left arm two partitions side by side and the band. The
# L must also hold the partitions and the top's cells at the target
# utilization. The quarter is a multiple of 4.32 um, so it lies on the rows,
# the sites and the M4 and M5 tracks.
set part_master [$db findMaster ssb_part]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set partitions {}
set banks {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "ssb_part"} { lappend partitions [$inst getName] }
    if {$master_name in $macro_names} { lappend banks [$inst getName] }
}
set partitions [lsort $partitions]
set banks [lsort -dictionary $banks]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} { error "unexpected partitions: $partitions" }
set part_area [expr {$part_width * $part_height}]
set bank_area [expr {$macro_area - 4 * $part_area}]
set quarter_arm [expr {max(2 * $outline_margin + $part_height + $band_width,
                           $outline_margin + 2 * $part_width + $partition_gap + $band_width)}]
set quarter_area [expr {sqrt((4 * $part_area + ($cell_area + $bank_area) / $utilization) / 3.0)}]
set quarter [expr {ceil(max($quarter_arm, $quarter_area) / 4.32) * 4.32}]
set side [expr {2 * $quarter}]
puts "flow: quarter [format %.2f $quarter] um (arms need [format %.1f $quarter_arm], area [format %.1f $quarter_area])"

# Draw the L with the notch in the upper-right quarter
set die [list 0 0 $side 0 $side $quarter $quarter $quarter $quarter $side 0 $side]
set inner [expr {$quarter - $core_margin}]
set far [expr {$side - $core_margin}]
set core [list $core_margin $core_margin $far $core_margin $far $inner $inner $inner $inner $far $core_margin $far]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Keep M2 and M3 off the strips between the core and the notch's edges
# The strips hold no cells. In the third and fourth layouts the router ran a
# net through one of them and left two M2 spacing violations within 13 nm
# of the notch's edge. A quarter of each strip's width stays open, for the
# wires to cells at the core's edge.
set strip_start [expr {$inner + $core_margin / 4.0}]
foreach layer_name {M2 M3} {
    set layer [[$db getTech] findLayer $layer_name]
    foreach box [list [list $strip_start $strip_start $quarter $side] [list $strip_start $strip_start $side $quarter]] {
        odb::dbObstruction_create $block $layer {*}[lmap value $box { expr {int(round($value * $dbu))} }]
    }
}

# Place the partitions
# u_part0 and u_part1 fill the upper-left arm with their pins facing south.
# u_part2 and u_part3 fill the lower-right arm mirrored top to bottom, so
# their pins face north into the band along the notch.
set top_y [expr {$side - $outline_margin - $part_height}]
place_macro -macro_name u_part0 -location [list $outline_margin $top_y] -orientation R0
place_macro -macro_name u_part1 -location [list [expr {$outline_margin + $part_width + $partition_gap}] $top_y] -orientation R0
set east_x [expr {$side - $outline_margin - $part_width}]
place_macro -macro_name u_part3 -location [list $east_x $outline_margin] -orientation MX
place_macro -macro_name u_part2 -location [list [expr {$east_x - $partition_gap - $part_width}] $outline_margin] -orientation MX

# Place the corner-turn banks at the inner corner
# Four columns of two banks, in pairs that face a shared channel for their
# collars and the read mux.
if {[llength $banks] != 8} { error "expected 8 corner-turn banks, found [llength $banks]" }
set bank_width 16.72
set bank_height 84.0
set block_width [expr {4 * $bank_width + 2 * $bank_channel + $bank_gap}]
set block_x [expr {$quarter - $corner_gap - $block_width}]
set block_y [expr {$quarter - $corner_gap - 2 * $bank_height - $bank_gap}]
set columns [list \
    [list $block_x MY] \
    [list [expr {$block_x + $bank_width + $bank_channel}] R0] \
    [list [expr {$block_x + 2 * $bank_width + $bank_channel + $bank_gap}] MY] \
    [list [expr {$block_x + 3 * $bank_width + 2 * $bank_channel + $bank_gap}] R0]]
set index 0
foreach column $columns {
    lassign $column x orientation
    foreach y [list [expr {$block_y + $bank_height + $bank_gap}] $block_y] {
        place_macro -macro_name [lindex $banks $index] -location [list $x $y] -orientation $orientation
        incr index
    }
}

# Keep logic out of the strips in front of the bank pins
foreach column $columns {
    lassign $column x orientation
    set edge [expr {$orientation eq "MY" ? $x + $bank_width : $x - $pin_strip}]
    create_blockage -soft -region [list $edge $block_y [expr {$edge + $pin_strip}] [expr {$block_y + 2 * $bank_height + $bank_gap}]]
}

# Spread a list of pins over a stretch of one edge
# Each pin stands on a track of its layer, with equal steps between pins.
proc spread_pins {names layer edge from to} {
    global quarter side
    set pitch 0.048
    set offset 0.012
    set first [expr {int(ceil(($from - $offset) / $pitch))}]
    set last [expr {int(floor(($to - $offset) / $pitch))}]
    set step [expr {($last - $first) / max([llength $names] - 1, 1)}]
    if {$step < 2} { error "[llength $names] pins do not fit between $from and $to on $layer" }
    set track $first
    foreach name $names {
        set along [expr {$offset + $track * $pitch}]
        switch $edge {
            west  { place_pin -pin_name $name -layer $layer -pin_size {0.192 0.024} -location [list 0.096 $along] }
            south { place_pin -pin_name $name -layer $layer -pin_size {0.024 0.192} -location [list $along 0.096] }
            notch_vertical { place_pin -pin_name $name -layer $layer -pin_size {0.192 0.024} -location [list [expr {$quarter - 0.096}] $along] }
            notch_horizontal { place_pin -pin_name $name -layer $layer -pin_size {0.024 0.192} -location [list $along [expr {$quarter - 0.096}]] }
        }
        incr track $step
    }
    puts "flow: [llength $names] pins on the $edge edge, one every $step tracks of $layer"
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
        lappend names {*}[lsort -dictionary -unique $group]
    }
    return $names
}

# Put the detector pins on the west edge of the lower-left quarter
spread_pins [port_names {ingest_clk det_tvalid det_tready det_tlast det_tuser det_tdata*}] M4 west \
    $outline_margin [expr {$quarter - $outline_margin}]

# Put the memory pins on the notch's vertical edge, from the inner corner up
spread_pins [port_names {clk mem_aw* mem_w* mem_b* mem_ar* mem_r*}] M4 notch_vertical \
    [expr {$quarter + $core_margin}] [expr {$side - $outline_margin}]

# Put the status pins on the notch's horizontal edge
spread_pins [port_names {sts_*}] M5 notch_horizontal \
    [expr {$quarter + $core_margin}] [expr {$side - $outline_margin}]

# Put test, TAP and reset pins on the south edge of the lower-left quarter
spread_pins [port_names {rst_n ingest_rst_n jtag_* scan_en test_mode scan_in* scan_out*}] M5 south \
    $outline_margin [expr {$quarter - $outline_margin}]
