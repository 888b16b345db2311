# Kalyke-IFS8 scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Tester clocks
# The tester drives clk and pclk at 100 MHz in phase, so the two are timed together in this mode.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift enable
# The shift value is applied at the scan flops' own SE pins and not at scan_en. An ICG whose test enable is held
# at 1 passes no clock edge in OpenSTA, so the clock gates' SE pins stay on the free scan_en port, every flop
# behind a gate keeps its clock, and its scan-in setup and hold are timed.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
    error "no SDFH scan flops: this mode needs a netlist from after the scan swap"
}
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
# In shift the scan flops take SI, so D is not captured. The kit's Liberty keeps an unconditional setup and hold
# arc on D beside those conditioned on !SE, so they are switched off here.
set_disable_timing -from CLK -to D $scan_flops
# test_mode = 1 hands both resets to the tester through the synchronizers' bypass.
set_case_analysis 1 [get_ports test_mode]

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

# Every port at 40% of the tester period
set shift_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set core [at_mean_arrival clk]
set core_inputs [get_ports {ref_valid ref_last ref_data* ref_desc* src_valid src_last src_data* res_ready
                            scan_en test_mode rst_n}]
set core_outputs [get_ports {ref_ready src_ready res_valid res_data*}]
set_input_delay {*}$core -max $shift_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $shift_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports on the tester's pclk
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $shift_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $shift_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports on the clock of the register at their end of the chain
# The APB flops form the tail of one chain, so that chain's scan_out is launched by pclk.
set pclk_registers [lmap register [all_registers -clock pclk -cells] {get_full_name $register}]
foreach port [get_ports {scan_in* scan_out*}] {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
        set registers [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
        set registers [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    set arrival $core
    foreach register $registers {
        if {[get_full_name $register] in $pclk_registers} {
            set arrival $apb
        }
    }
    if {$input} {
        set_input_delay {*}$arrival -max $shift_budget $port
        set_input_delay {*}$arrival -min 0 $port
    } else {
        set_output_delay {*}$arrival -max $shift_budget $port
        set_output_delay {*}$arrival -min 0 $port
    }
}
