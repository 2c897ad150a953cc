# Bump sources

# Bumps stand on a square grid over the L only, VDD and VSS alternating in a
# checkerboard. Each bump feeds its net at points along every M9 strap of
# that net under its pad, which is how the signoff drop check is fed too.
# Writes build/ssb_top/bumps.txt (net, x, y of each point) and the same
# points as signoff's power.sources.
proc write_bumps {block quarter bump_pitch pad_size} {
    set dbu [$block getDbUnitsPerMicron]
    set side [expr {2 * $quarter}]
    set half [expr {$pad_size / 2}]

    # Collect the M9 straps of each net
    foreach name {VDD VSS} {
        set straps($name) {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                           [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }

    # Place pads on the grid where the whole pad lies on the L
    set points {}
    set bumps 0
    set count [expr {int($side / $bump_pitch)}]
    for {set column 0} {$column < $count} {incr column} {
        for {set row 0} {$row < $count} {incr row} {
            set x [expr {($column + 0.5) * $bump_pitch}]
            set y [expr {($row + 0.5) * $bump_pitch}]
            if {$x + $half > $side || $y + $half > $side} continue
            if {$x + $half > $quarter && $y + $half > $quarter} continue
            set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            incr bumps
            foreach strap $straps($net) {
                lassign $strap strap_x bottom top
                if {abs($strap_x - $x) > $half} continue
                for {set point_y [expr {$y - $half + 1.0}]} {$point_y < $y + $half} {set point_y [expr {$point_y + 2.0}]} {
                    if {$point_y < $bottom || $point_y > $top} continue
                    lappend points [list $net $strap_x $point_y]
                }
            }
        }
    }
    puts "bumps: $bumps pads, [llength $points] source points"
    return $points
}

proc save_bumps {points folder} {
    set channel [open $folder/bumps.txt w]
    foreach point $points { puts $channel [join $point " "] }
    close $channel
    set channel [open $folder/bump_sources.toml w]
    puts $channel "# Bump feed points of the top's supply nets"
    puts $channel "# Written by flow/bumps.tcl from the outline and the M9 straps (make top-pdn);"
    puts $channel "# the committed copy must equal the built one."
    puts $channel "\[power\]"
    foreach net {VDD VSS} {
        set entries {}
        foreach point $points {
            lassign $point name x y
            if {$name eq $net} { lappend entries [format {["M9", %.3f, %.3f]} $x $y] }
        }
        puts $channel "sources.$net = \[[join $entries {, }]\]"
    }
    close $channel
    puts "bumps: wrote $folder/bumps.txt and $folder/bump_sources.toml"
}
