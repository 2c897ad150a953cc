# Scan flop swap

# OpenROAD's scan_replace crashes on ASAP7, so every plain flop is replaced
# by its scan twin here. The twin takes the flop's name and its CLK, D and QN
# nets, and its scan enable joins the scan_en port. odb swaps masters only
# between cells with equal pins, so each twin is a new instance.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        if {[[$inst getMaster] isSequential]} { incr kept }
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name.scan_twin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept sequential cells without a twin"
