# lzms_engine constraints (ps, fF); SIGNOFF_MODE is func or shift

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "lzms_engine.sdc: unknown mode $mode"
}

# core clock: release 1.0's 1,176 ps in func, unless a speed grade's
# configuration sets LZMS_CLK_PERIOD_PS (g1000: 1,000 ps; specification,
# Speed grade g1000)
if {[info exists ::env(LZMS_CLK_PERIOD_PS)]} {
  set func_period $::env(LZMS_CLK_PERIOD_PS)
} else {
  set func_period 1176
}
if {$mode eq "func"} {
  set clk_period $func_period
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
if {$mode eq "func"} {
  # Functional mode: scan_en is low, as in use. Its switching is timed in
  # neither mode, since shift mode holds it at 1: the test program leaves the
  # settle time that the integration notes (Test) give after it changes.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: every flop takes its scan input and the clock gates are held open.
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros
# The window and hash macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_load 5 [all_outputs]
# A timing view for the top is written without drivers, which would be counted into its arcs.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
}

# engine boundary
# Every port is registered on both sides, so the top and the engine take half the period each.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {0.5 * $clk_period}]
set_input_delay {*}$outside -max $half $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
