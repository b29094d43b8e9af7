# times in ps, loads in fF
# sdc_mode is func or shift at sign-off; the flow leaves it unset, so scan_en stays free and shift paths get hold repair
if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}
if {$::sdc_mode ni {flow func shift}} {
    error "sdc_mode $::sdc_mode is none of flow, func or shift"
}

# speed grade of the core clock: 1.4 GHz, or the 1.2 GHz grade of the same layout; the flow times the faster one
if {![info exists ::core_grade]} {
    set ::core_grade 1.4
}
set grade_periods {1.4 714.29 1.2 833.33}
if {![dict exists $grade_periods $::core_grade]} {
    error "core_grade $::core_grade is neither 1.4 nor 1.2"
}

# clocks
set grade_period [dict get $grade_periods $::core_grade]
set core_period $grade_period
if {$::sdc_mode eq "shift"} {
    set core_period 5000.0
}
set ring_period 5000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_ring}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram and sensor views are characterized at one corner only, so they take twice the derate
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x21 */hornet_sensor}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan enable held in each mode
if {$::sdc_mode eq "func"} {
    # functional mode: scan shift and the clock gates' test enable are off
    set_case_analysis 0 [get_ports scan_en]
} elseif {$::sdc_mode eq "shift"} {
    # shift mode: every scan flop takes its scan input and the clock gates stay open
    set_case_analysis 1 [get_ports scan_en]
}

# scan_en changes only under the 200 MHz shift clock, so in the flow its paths get six core periods for setup
if {$::sdc_mode eq "flow"} {
    set_multicycle_path -setup 6 -from [get_ports scan_en]
    set_multicycle_path -hold 5 -from [get_ports scan_en]
}

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]
set core_half [expr {0.5 * $core_period}]
set ring_half [expr {0.5 * $ring_period}]

# core port delays are shares of the grade's period, rounded up to 0.1 ps
proc period_share {percent period} {
    return [expr {ceil($percent * $period / 10.0) / 10.0}]
}

# lookup interface
set lookup_inputs [get_ports {lkp_req_valid lkp_req_key[*]}]
set lookup_outputs [get_ports {lkp_rsp_valid lkp_rsp_hit lkp_rsp_next_hop[*] lkp_rsp_length[*]}]
set lookup_in [period_share 45.0 $grade_period]
set lookup_out [period_share 49.8 $grade_period]
if {$::sdc_mode eq "shift"} {
    set lookup_in $core_half
    set lookup_out $core_half
}
set_input_delay {*}$core_clock -max $lookup_in $lookup_inputs
set_input_delay {*}$core_clock -min 0 $lookup_inputs
set_output_delay {*}$core_clock -max $lookup_out $lookup_outputs
set_output_delay {*}$core_clock -min 0 $lookup_outputs

# update interface
set update_inputs [get_ports {upd_cmd_valid upd_cmd_data[*]}]
set update_outputs [get_ports {upd_cmd_ready upd_cpl_valid upd_cpl_data[*]}]
set update_in [period_share 36.0 $grade_period]
set update_out [period_share 36.0 $grade_period]
if {$::sdc_mode eq "shift"} {
    set update_in $core_half
    set update_out $core_half
}
set_input_delay {*}$core_clock -max $update_in $update_inputs
set_input_delay {*}$core_clock -min 0 $update_inputs
set_output_delay {*}$core_clock -max $update_out $update_outputs
set_output_delay {*}$core_clock -min 0 $update_outputs

# register ring
set ring_inputs [get_ports {ring_in_frame ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_frame ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 2500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan: chains 0 to 14 on clk_core, chain 15 on clk_ring
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $core_half $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_half $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max $ring_half [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max $ring_half [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# crossings between the two clocks, bounded by one period of the faster clock
set crossing_bound $grade_period

# core to ring: handshake acknowledge and ready, read data held while the acknowledge is high, and the core reset seen
# by the ring node
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $crossing_bound
# core to ring: asynchronous clocks, so hold has no meaning across them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ring to core: handshake request, with address, write data and direction held while it is high, the echo of ready,
# and the ring reset seen by the core side
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $crossing_bound
# ring to core: asynchronous clocks, so hold has no meaning across them
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# resets
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]

# asynchronous reset inputs reach only two-flop synchronizers, within one core period
set_max_delay -ignore_clock_latency -from $reset_inputs $crossing_bound
# asynchronous reset inputs: no hold relation to either clock
set_false_path -hold -from $reset_inputs
