# Synthesis
yosys -import

set level $::env(LEVEL)
set build build/$level
source flow/$level.cfg
file mkdir $build

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Collect the slow-corner Liberty for RVT and LVT
# RVT comes first, so flops and tie cells are RVT. Given SLVT, the mapper put
# a third of the partition's cells on it against the limit of 28%, so SLVT is
# left to timing repair, which uses it only on failing paths.
set cell_libs {}
foreach vt {R L} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [glob build/kit/fakeram_*.lib]

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates come
# only from the RTL and the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set lib_args {}
foreach lib [concat $cell_libs $macro_libs] { lappend lib_args -liberty $lib }

# Read cells and macros as blackboxes
foreach lib [concat $cell_libs $macro_libs] { read_liberty -overwrite -setattr liberty_cell -lib $lib }

# Write the package, with FFT_WIDTH from the environment if it is given
set channel [open rtl/ssb_pkg.sv]
set package [read $channel]
close $channel
if {![regexp {localparam\s+int\s+FFT_WIDTH\s*=\s*(\d+)} $package -> fft_width]} {
    error "FFT_WIDTH not found in rtl/ssb_pkg.sv"
}
if {[info exists ::env(FFT_WIDTH)] && $::env(FFT_WIDTH) ne ""} {
    set fft_width $::env(FFT_WIDTH)
    regsub {(localparam\s+int\s+FFT_WIDTH\s*=\s*)\d+} $package "\\1$fft_width" package
}
set channel [open $build/ssb_pkg.sv w]
puts -nonewline $channel $package
close $channel
puts "synth: $design with FFT_WIDTH $fft_width"

# Read the RTL
set sources {}
foreach file $rtl_files {
    lappend sources [expr {$file eq "rtl/ssb_pkg.sv" ? "$build/ssb_pkg.sv" : $file}]
}
# Every array is registers here, since the SRAMs are macros
set slang_args [list --top $design --keep-hierarchy --no-implicit-memories -I rtl -D SYNTHESIS --ignore-assertions]
foreach module $blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design

# Strip the parameters that the front end leaves on blackbox instances,
# which the timer's netlist reader can't take
foreach module $blackboxes {
    set cells [tee -q -s result.string dump */t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name */t:$module
    }
}

# Keep every module of the RTL, so cells carry their unit's name
# State machines keep their RTL encoding and no register is merged into an
# equal one, since sign-off matches every register's next state to the RTL by
# name. Registers are kept until they are mapped, and unread ones go after.
synth -booth -run :coarse -top $design
yosys proc
if {$keep_registers} { setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce }
synth -booth -nofsm -run coarse:fine -top $design
keep_hierarchy
synth -flatten -booth -nofsm -noabc -run coarse:fine -top $design \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -booth -nofsm -noabc -run fine: -top $design
chformal -remove
renames -wire
opt -purge

# Map flops and latches
techmap -map $platform/yoSys/cells_latch_R.v
dfflibmap -liberty $flop_lib {*}$dont_use_args
setattr -unset keep t:*DFF*
opt
setundef -zero

# Map logic for speed at the slow corner
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $build/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# Report and write
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
puts "synth: wrote $build/synth.v"

# Count cells without buffers and ties
set channel [open $build/synth_stat.txt]
set stat [read $channel]
close $channel
set start [string first "design hierarchy" $stat]
set stat [string range $stat [expr {max($start, 0)}] end]
array set count {all 0 buffers 0 ties 0 flops 0 slvt 0 lvt 0 macros 0}
foreach {line number cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+([A-Za-z0-9_]+)$} $stat] {
    if {[string match fakeram* $cell]} { incr count(macros) $number; continue }
    if {![string match *_ASAP7_75t_* $cell]} continue
    incr count(all) $number
    if {[regexp {^(BUF|HB)} $cell]} { incr count(buffers) $number }
    if {[string match TIE* $cell]} { incr count(ties) $number }
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $cell]} { incr count(flops) $number }
    if {[string match *_SL $cell]} { incr count(slvt) $number }
    if {[string match *_L $cell]} { incr count(lvt) $number }
}
set logic [expr {$count(all) - $count(buffers) - $count(ties)}]
set channel [open $build/synth_cells.txt w]
foreach {label value} [list design $design fft_width $fft_width cells $count(all) logic_cells $logic \
                           buffers $count(buffers) ties $count(ties) flops $count(flops) macros $count(macros) \
                           slvt_pct [format %.1f [expr {100.0 * $count(slvt) / max($count(all), 1)}]] \
                           lvt_pct [format %.1f [expr {100.0 * $count(lvt) / max($count(all), 1)}]]] {
    puts $channel [format "%-12s %s" $label $value]
    puts "synth: [format "%-12s %s" $label $value]"
}
close $channel
