# ssb_part constraints

# Times in ps and capacitances in fF, whichever Liberty was read first
set_units -time ps -capacitance fF

if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture bist flow}} { error "ssb_part.sdc: unknown mode $sdc_mode" }
if {![info exists sdc_views]} { set sdc_views 0 }

# Core clock
set period [expr {$sdc_mode eq "shift" ? 10000.0 : 937.5}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so they get twice the
# margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
# A timing model counts the clock port's driver into every arc, so the views
# are written without it.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
if {!$sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 $outputs

# Test mode and scan enable
# The flow times the functional clocks with the test inputs free, so that
# repair buffers the scan enable and sees the shift paths.
# Functional and BIST runs keep both low. Shift raises both, and capture
# keeps the clock gates open and the reset bypass on with the chains closed.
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

# Memory BIST ownership
# The collars own the macros only in a BIST run, and bist_en is static in
# each mode, so each mode times only the macro pins that its side drives.
switch $sdc_mode {
    func - capture {
        # Functional side owns the macros
        set_case_analysis 0 [get_ports bist_en]
    }
    bist {
        # BIST side owns the macros
        set_case_analysis 1 [get_ports bist_en]
    }
}

# Partition ports
# Every port is on its own flop. The partition keeps 35% of the period on each
# side, so the outside takes the other 65%: the top's flop and the 30% flight.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.65 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
