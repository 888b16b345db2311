# Kalyke-IFS8 implementation constraints, synthesis to routing (ps, fF)

source /opt/signoff/sdc.tcl

# Core period and port budgets
# The core ports get 65% of the period outside the block for ref_, 45% for src_, 40% for res_ and the scan
# ports. Crossings and resets are bounded by one core period.
set core_period 889
set ref_budget 578
set src_budget 400
set res_budget 356
set scan_budget 355.6

# Clocks
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get 10% each way instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Reference window, west edge
set core [at_mean_arrival clk]
set ref_inputs [get_ports {ref_valid ref_last ref_data* ref_desc*}]
set_input_delay {*}$core -max $ref_budget $ref_inputs
set_input_delay {*}$core -min 0 $ref_inputs
set_output_delay {*}$core -max $ref_budget [get_ports ref_ready]
set_output_delay {*}$core -min 0 [get_ports ref_ready]

# Source block, north edge
set src_inputs [get_ports {src_valid src_last src_data*}]
set_input_delay {*}$core -max $src_budget $src_inputs
set_input_delay {*}$core -min 0 $src_inputs
set_output_delay {*}$core -max $src_budget [get_ports src_ready]
set_output_delay {*}$core -min 0 [get_ports src_ready]

# Result, east edge
set res_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$core -max $res_budget [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max $res_budget $res_outputs
set_output_delay {*}$core -min 0 $res_outputs

# APB, south edge
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Test controls
# scan_en and test_mode stay free here, so that hold repair after stitching also sees the shift paths.
set test_controls [get_ports {scan_en test_mode}]
if {[info exists test_controls_as_shift] && $test_controls_as_shift} {
    # Both are constant in the func mode and change only under the tester's 10 ns clock, so the flow gives their
    # setup the shift mode's bound (4 ns outside the block in a 10 ns period). A core period would only build a
    # faster scan-enable tree and chase its paths into the pclk registers. No sign-off mode reads this branch.
    set_input_delay {*}$core -max 4000 $test_controls
    set_max_delay 10000 -from $test_controls
} else {
    # 40% of the core period, as for the scan ports
    set_input_delay {*}$core -max $scan_budget $test_controls
}
set_input_delay {*}$core -min 0 $test_controls

# Scan ports, 40% of their own clock's period
# A scan port is timed against the clock of the register at its end of the chain. The APB flops form the tail
# of one chain, so that chain's scan_out is launched by pclk; before stitching every scan port goes with clk.
set pclk_registers [lmap register [all_registers -clock pclk -cells] {get_full_name $register}]
foreach port [get_ports {scan_in* scan_out*}] {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
        set registers [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
        set registers [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    set arrival $core
    set budget $scan_budget
    foreach register $registers {
        if {[get_full_name $register] in $pclk_registers} {
            set arrival $apb
            set budget 4000
        }
    }
    if {$input} {
        set_input_delay {*}$arrival -max $budget $port
        set_input_delay {*}$arrival -min 0 $port
    } else {
        set_output_delay {*}$arrival -max $budget $port
        set_output_delay {*}$arrival -min 0 $port
    }
}

# Crossings between clk and pclk
# clk and pclk are asynchronous. Each path between them ends in a two-flop synchronizer or in a register that a
# synchronized handshake qualifies, so it is bounded to one core period instead of timed against either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against; the bound above keeps the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold from pclk into clk is dropped for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Reset inputs
# rst_n and presetn are asynchronous. The zero input delays only give each pin its domain's clock, so that the
# bounds below reach the first synchronizer stage, which has no other fan-in.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Each reset is sampled by its own synchronizer, so its pin is bounded to one core period instead of timed
# against a clock edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset has no edge to hold against; the bound above keeps the setup side.
set_false_path -hold -from [get_ports {rst_n presetn}]
