# Word-level netlist for the four-state run
yosys -import

set rtl_dir $::env(RTL_DIR)
set output $::env(NETLIST)
set sources [split $::env(RTL_FILES)]
set models [split $::env(MODEL_FILES)]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the clock gate cell as a blackbox
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Elaborate the RTL with the SRAM models as blackboxes, and the partition too
# when its gate netlist stands in for its RTL
set slang_args [list --top ssb_top --keep-hierarchy -I $rtl_dir]
foreach model $models {
    lappend slang_args -v $model
}
set blackboxes [concat {fakeram_256x64 fakeram_256x128} [split [string trim $::env(BLACKBOXES)]]]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top ssb_top

# Strip the parameters that the front end leaves on the blackbox instances,
# because Icarus refuses to override the models' local parameters
foreach macro $blackboxes {
    set cells [tee -q -s result.string dump */t:$macro]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name */t:$macro
    }
}

# Lower the one cell type that write_verilog cannot print
bwmuxmap
write_verilog -noattr $output
