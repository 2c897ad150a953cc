# Power grid
source flow/open.tcl
read_stage floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 and M6 straps of the cell area
# A partition's M6 straps run to its edges and are its supply pins.
if {$level eq "ssb_part"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.504 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Land on the SRAM supply pins
# The banks' M4 supply pins run across their whole width, so M5 straps over
# each bank pick them up and join the cell grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

if {$level eq "ssb_top"} { source flow/pdn_ssb_top.tcl }

pdngen
write_stage pdn

# Write the bumps' feed points for sign-off
if {$level eq "ssb_top"} {
    source flow/bumps.tcl
    set block [ord::get_db_block]
    set quarter [expr {[[$block getDieArea] dx] / 2.0 / [$block getDbUnitsPerMicron]}]
    save_bumps [write_bumps $block $quarter $bump_pitch $pad_size] $build
}
