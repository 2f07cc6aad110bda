# Othrys-HSR constraints for the func and shift modes, in ps and fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "othrys_hsr.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set clk_period 952
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
if {$mode eq "func"} {
  # Scan is off in functional mode. The clock gates' test enables and the
  # scan flops' SE pins are held, so only the functional data paths are timed.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so its own arcs take twice the
# derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Rasterizer
set_input_delay {*}$core -max 620 [get_ports {rast_valid rast_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rast_valid rast_data[*]}]
set_output_delay {*}$core -max 620 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# Shading
set_input_delay {*}$core -max 430 [get_ports shd_ready]
set_input_delay {*}$core -min 0 [get_ports shd_ready]
set_output_delay {*}$core -max 430 [get_ports {shd_valid shd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {shd_valid shd_data[*]}]

# Release
set_input_delay {*}$core -max 380 [get_ports rel_ready]
set_input_delay {*}$core -min 0 [get_ports rel_ready]
set_output_delay {*}$core -max 380 [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rel_valid rel_data[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan
# Chain 15 holds the pclk flops, chains 0 to 14 the clk flops. In func the
# scan ports carry no data, so they get a token 100 ps, which keeps their
# paths timed within one cycle without an exception.
if {$mode eq "shift"} {
  set scan_delay 3000
} else {
  set scan_delay 100
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max $scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
if {$mode eq "shift"} {
  set_input_delay {*}$core -max $scan_delay [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$apb -max $scan_delay [get_ports scan_en] -add_delay
  set_input_delay {*}$apb -min 0 [get_ports scan_en] -add_delay
}

# Clock crossing
# The bounds name the crossing registers, not the clocks: scan_en carries an
# input delay on both clocks while shifting, and a clock-wide bound would
# hold its pclk-referenced paths into clk registers to one core period. Those
# are timed against the shift period like any other scan_en path.
set pclk_crossing [get_cells {u_back.u_apb_regs.request$* u_back.u_apb_regs.held_word* \
  u_back.u_apb_regs.core_write$* u_back.u_apb_regs.core_wdata*}]
set clk_crossing [get_cells {u_back.u_apb_regs.acknowledge$* u_back.u_apb_regs.read_hold* \
  u_core_reset.stage2$*}]
if {[llength $pclk_crossing] != 44 || [llength $clk_crossing] != 34} {
  error "othrys_hsr.sdc: crossing registers not found\
    ([llength $pclk_crossing] of 44 from pclk, [llength $clk_crossing] of 34 from clk)"
}
# The request level, the address and the write data cross from pclk to clk
# through a two-flop synchronizer and held registers, so they keep a bound of
# one core period on their wire and logic.
set_max_delay 952 -ignore_clock_latency -from $pclk_crossing -to [get_clocks clk]
# The acknowledge level, the read data and the core's reset state cross from
# clk to pclk the same way, under the same bound.
set_max_delay 952 -ignore_clock_latency -from $clk_crossing -to [get_clocks pclk]
# pclk and clk are asynchronous, so the pclk to clk paths have no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Likewise the clk to pclk paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Reset inputs
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n is asynchronous and sampled by its own two-flop synchronizer, so it
# keeps a bound of one core period to the first stage.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
# presetn is asynchronous and sampled by its own two-flop synchronizer, so it
# keeps a bound of one core period to the first stage.
set_max_delay 952 -ignore_clock_latency -from [get_ports presetn]
# An asynchronous reset pin has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports {rst_n presetn}]
