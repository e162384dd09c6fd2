# lzms_top constraints (ps, fF); SIGNOFF_MODE is func or shift

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "lzms_top.sdc: unknown mode $mode"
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

# APB clock
set apb_period 10000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# test modes
if {$mode eq "func"} {
  # Functional mode: scan_en and scan_mode are low, as in use, so the reset
  # synchronizer is in use. Their switching is timed in neither mode, since
  # shift mode holds both at 1: the test program sets scan_mode before a test
  # and leaves the settle time that the integration notes (Test) give after
  # scan_en changes.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode: every flop takes its scan input, the clock gates are held open
  # and the reset synchronizer is held inactive.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros
# The staging and sequence buffers have only a typical view, so they take
# twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port groups
set stream_inputs [get_ports {raw_tvalid raw_tdata* raw_tkeep* raw_tlast raw_tuser raw_tdest* seq_tready}]
set stream_outputs [get_ports {raw_tready seq_tvalid seq_tdata* seq_tkeep* seq_tlast seq_tid*}]
set apb_inputs [get_ports {apb_presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
# The flow gives chains 0 to 6 to the core clock and chain 7 to the APB clock.
set test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_test_input [get_ports {scan_in[7]}]
set apb_test_output [get_ports {scan_out[7]}]

# drivers and loads
set_load 5 $stream_outputs
set_load 5 $test_outputs
set_load 5 $apb_test_output
set_load 10 $apb_outputs
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk apb_pclk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $stream_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $apb_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $test_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $apb_test_input
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports rst_n]
}

# port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# raw and sequence streams: the entropy-coding block
if {$mode eq "func"} {
  set stream_budget 470
} else {
  set stream_budget [expr {0.5 * $clk_period}]
}
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# APB3
set apb_budget [expr {0.5 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports, each on its chain's clock
set test_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$apb_outside -max $apb_budget $apb_test_input
set_input_delay {*}$apb_outside -min 0 $apb_test_input
set_output_delay {*}$apb_outside -max $apb_budget $apb_test_output
set_output_delay {*}$apb_outside -min 0 $apb_test_output

# core reset
# rst_n is asynchronous to clk and only enters its two-stage synchronizer, so
# it has no input delay: its paths are bounded to one functional core period
# in both modes and have no hold check.
set crossing_bound $func_period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $crossing_bound
set_false_path -hold -from [get_ports rst_n]

# APB crossing
# The request and acknowledge pass two-stage synchronizers and the address,
# write data and read data are held while they do. Each direction is bounded
# to one functional core period, so a held word has settled before its
# qualifier is seen, and hold between the unrelated clocks is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $crossing_bound
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
