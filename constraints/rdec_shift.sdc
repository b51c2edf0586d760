# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds every scan multiplexer on its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 4 [all_outputs]
set_load 8 [get_ports xfm_* -filter "direction == output"]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have only a typical view, so they take twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]

set shift_inputs [get_ports * -filter "direction == input && name != clk && name != scan_en"]
set_input_delay {*}$shift_edge -max 5000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 5000 [all_outputs]
set_output_delay {*}$shift_edge -min 0 [all_outputs]

# RESETS
# Both resets are held inactive through shift (specification, Resets), so the two non-scan
# stages of each reset synchronizer hold 1 and sample no edge in this mode. Each reset keeps
# the shift budget above and is bounded to one shift period; their hold checks carry no
# meaning while the input does not move.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
