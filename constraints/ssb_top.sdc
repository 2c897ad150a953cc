# ssb_top constraints

# Times in ps and capacitances in fF, whichever Liberty was read first
set_units -time ps -capacitance fF

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture bist flow}} { error "ssb_top.sdc: unknown mode $sdc_mode" }
if {![info exists sdc_views]} { set sdc_views 0 }
set shift [expr {$sdc_mode eq "shift"}]

# Core clock
create_clock -name clk -period [expr {$shift ? 10000.0 : 937.5}] [get_ports clk]

# Ingest clock
create_clock -name ingest_clk -period [expr {$shift ? 10000.0 : 1600.0}] [get_ports ingest_clk]

# Test clock
# In shift every clock, TCK too, runs at the 100 MHz shift rate.
create_clock -name tck -period [expr {$shift ? 10000.0 : 20000.0}] [get_ports jtag_tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold across the partitions' edge
# Flat timing of the second layout read hold at FF up to 17 ps worse across
# the partitions' edge than the top did on the partition views, so in the flow
# the top's registers that the partitions feed get 20 ps more hold margin.
if {$sdc_mode eq "flow"} {
    set fed_clock_pins {}
    set frontier [get_pins -quiet -filter "direction==output" u_part*/*]
    # Through up to six levels of logic to the first flops, found by their
    # clock pin in the netlist. With all_registers here, the placement stage
    # found 49 constant output ports unconstrained.
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach pin $frontier {
            foreach load [get_pins -quiet -filter "direction==input" -of_objects [get_nets -quiet -of_objects $pin]] {
                set cell [get_cells -of_objects $load]
                set clock_pin [get_pins -quiet -filter "name==CLK" -of_objects $cell]
                if {[llength $clock_pin] && ![string match ICG* [get_property $cell ref_name]]} {
                    lappend fed_clock_pins {*}$clock_pin
                } else {
                    lappend next {*}[get_pins -quiet -filter "direction==output" -of_objects $cell]
                }
            }
        }
        set frontier $next
    }
    if {[llength $fed_clock_pins]} { set_clock_uncertainty -hold 28 $fed_clock_pins }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The partition's views give each arc one table, taken from the partition's
# late, derated delays. For hold their delay arcs are therefore taken at
# 0.95 / 1.05, which gives the partition's early delays: without this the
# top read hold on a partition's output 21 ps better than flat timing did in
# the seventh layout. For setup the top's own 5% stays on them, since
# sign-off wants at least 5% on every late delay, so setup through a
# partition's outputs is read 5% of the arc pessimistic.
if {[llength [get_lib_cells -quiet */ssb_part]]} {
    set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] [get_lib_cells */ssb_part]
}

# The SRAM views exist at the typical corner only, so they get twice the
# margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
# A timing model counts a clock port's driver into every arc, so the views
# are written without it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {!$sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ingest_clk jtag_tck}]
}
set_load 10 [all_outputs]
set_load 20 [get_ports det_tready]

# Test mode and scan enable
# The flow times the functional clocks with the test inputs free, so that
# repair buffers the scan enable and sees the shift paths.
switch $sdc_mode {
    func - bist {
        # Held low outside test
        set_case_analysis 0 [get_ports scan_en]
        # Held low outside test
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Held high while the chains shift
        set_case_analysis 1 [get_ports scan_en]
        # Held high through every test pattern
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Held low while the capture edges run
        set_case_analysis 0 [get_ports scan_en]
        # Held high through every test pattern
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # Both settle over slow cycles before any capture edge, so only their
        # fanout and hold are repaired here
        set_false_path -setup -from [get_ports {scan_en test_mode}]
    }
}

# Budgets count from each clock's mean arrival at its registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ingest [at_mean_arrival ingest_clk]
set test [at_mean_arrival tck]

# Detector stream
set det_in [get_ports {det_tdata[*] det_tvalid det_tlast det_tuser}]
set budget [expr {$shift ? 4000.0 : 800.0}]
set_input_delay {*}$ingest -max $budget $det_in
set_input_delay {*}$ingest -min 0 $det_in
set_output_delay {*}$ingest -max $budget [get_ports det_tready]
set_output_delay {*}$ingest -min 0 [get_ports det_tready]

# Memory port
set mem_in [get_ports {mem_awready mem_wready mem_bid[*] mem_bresp[*] mem_bvalid mem_arready
                       mem_rid[*] mem_rdata[*] mem_rresp[*] mem_rlast mem_rvalid}]
set mem_out [get_ports {mem_awid[*] mem_awaddr[*] mem_awlen[*] mem_awvalid mem_wdata[*] mem_wstrb[*]
                        mem_wlast mem_wvalid mem_bready mem_arid[*] mem_araddr[*] mem_arlen[*]
                        mem_arvalid mem_rready}]
set budget [expr {$shift ? 4000.0 : 375.0}]
set_input_delay {*}$core -max $budget $mem_in
set_input_delay {*}$core -min 0 $mem_in
set_output_delay {*}$core -max $budget $mem_out
set_output_delay {*}$core -min 0 $mem_out

# Status stream
set budget [expr {$shift ? 4000.0 : 470.0}]
set_input_delay {*}$core -max $budget [get_ports sts_tready]
set_input_delay {*}$core -min 0 [get_ports sts_tready]
set_output_delay {*}$core -max $budget [get_ports {sts_tdata[*] sts_tvalid sts_tlast}]
set_output_delay {*}$core -min 0 [get_ports {sts_tdata[*] sts_tvalid sts_tlast}]

# TAP
set test_budget [expr {0.4 * ($shift ? 10000.0 : 20000.0)}]
set_input_delay {*}$test -max $test_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$test -max $test_budget [get_ports jtag_tdo]
set_output_delay {*}$test -min 0 [get_ports jtag_tdo]

# Test ports
# Chains 0 to 4 hold the top's core flops, 5 and 6 its ingest flops and 7 its
# TCK flops. The partitions' chains 8 to 39 are on the core clock.
set core_budget [expr {0.4 * ($shift ? 10000.0 : 937.5)}]
set_input_delay {*}$core -max $core_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain == 5 || $chain == 6} {
        set arrival $ingest
        set budget [expr {0.4 * ($shift ? 10000.0 : 1600.0)}]
    } elseif {$chain == 7} {
        set arrival $test
        set budget $test_budget
    } else {
        set arrival $core
        set budget $core_budget
    }
    set_input_delay {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan data outside shift
# With scan_en held low every scan flop takes D, so scan_in reaches no
# register, and the tester samples scan_out only while the chains shift, at
# the shift period. The flow keeps the hold checks of both.
switch $sdc_mode {
    func - capture - bist {
        # scan_in is not selected while scan_en is low
        set_false_path -from [get_ports scan_in*]
        # scan_out is sampled only in shift mode
        set_false_path -to [get_ports scan_out*]
    }
    flow {
        # Timed at the shift period in sign-off, so only hold is repaired here
        set_false_path -setup -from [get_ports scan_in*]
        # Timed at the shift period in sign-off, so only hold is repaired here
        set_false_path -setup -to [get_ports scan_out*]
    }
}

# Asynchronous resets
# Each reset is asserted at once and released through its own synchronizer
# (and, in test, used directly), so it has no clock of its own. A bound of
# one core period keeps the release within the synchronizer's first cycle,
# and its hold is left to the synchronizer.
set resets [get_ports {rst_n ingest_rst_n jtag_trst_n}]
set_max_delay 937.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Ingest and core crossings
# Only the Gray pointers of ingest_fifo, the reset handshakes, the tile start
# toggle and the static BIST enable cross, each into a two-stage synchronizer,
# so the bound is one core period and hold is the synchronizer's.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ingest_clk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ingest_clk]
set_false_path -hold -from [get_clocks ingest_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ingest_clk]

# TCK and core crossings
# The BIST enable and the start toggle each cross into a synchronizer. The
# pause is copied into the core only when the synchronized toggle is
# accepted, at least three core cycles after the update that wrote both, and
# MBIST_STATUS is stable while done crosses back. So the bound is one core
# period and hold is left to the synchronizers.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
