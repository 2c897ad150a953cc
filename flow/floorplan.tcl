# Floorplan
source flow/open.tcl

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_names { read_lef build/kit/$macro.lef }
foreach block $blackboxes { read_lef build/$block/views/$block.lef }
read_verilog $build/synth.v
link_design $design
set sdc_mode flow
source constraints/$design.sdc

# Add up the area to place, with every plain flop at its scan twin's size
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
puts "flow: cell area [format %.1f $cell_area] um2 with scan, macro area [format %.1f $macro_area] um2"

source flow/floorplan_$level.tcl

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo

write_stage floorplan
report_stage floorplan
