# Grid-only drop of the top
source flow/open.tcl
read_stage pdn
source flow/bumps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Spread the cells evenly over the rows
# The floorplan has no placement yet, so the virus current is spread by
# area: every cell takes row length in proportion to its width, less a
# little for the ends of the rows, and any rest wraps to the first row.
set cells {}
set cell_width 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lappend cells $inst
    incr cell_width [[$inst getMaster] getWidth]
}
set rows {}
set row_length 0
foreach row [$block getRows] {
    lappend rows $row
    incr row_length [[$row getBBox] dx]
}
set scale [expr {0.95 * $row_length / $cell_width}]
set row_index 0
set row [lindex $rows 0]
set used 0.0
foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] * $scale}]
    while {$used + $width > [[$row getBBox] dx]} {
        set row_index [expr {($row_index + 1) % [llength $rows]}]
        set row [lindex $rows $row_index]
        set used 0.0
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[[$row getBBox] xMin] + int($used)}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set used [expr {$used + $width}]
}
puts "ir: spread [llength $cells] cells over [llength $rows] rows at [format %.2f $scale] times their width"

# Estimate the virus power
# Each corner-turn bank counts at 5 mW, and the rest of the estimate is
# shared by area among the cells and the partitions.
set total_mw 300.0
set bank_mw 5.0
set area 0.0
set banks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $macro_names} { incr banks; continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set spread_mw [expr {$total_mw - $banks * $bank_mw}]
set partition_mw 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $macro_names} {
        set power_mw $bank_mw
    } else {
        set power_mw [expr {$spread_mw * [$master getWidth] * [$master getHeight] / $area}]
    }
    if {[$master getName] eq "ssb_part"} { set partition_mw [expr {$partition_mw + $power_mw}] }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
}
puts "ir: $total_mw mW in all, $banks banks at $bank_mw mW, partitions [format %.1f $partition_mw] mW"

# Feed each net at its bumps
set quarter [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
set points [write_bumps $block $quarter $bump_pitch $pad_size]
save_bumps $points $build
set supply 0.7
foreach net {VDD VSS} voltage [list $supply 0.0] {
    set channel [open $build/bumps_$net.vsrc w]
    foreach point $points {
        lassign $point name x y
        if {$name eq $net} { puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $strap_width $voltage] }
    }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage $voltage
}

# Solve each net
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/bumps_$net.vsrc -voltage_file $build/ir_$net.csv \
        -error_file $build/ir_$net.errors
}
