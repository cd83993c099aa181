# CLOCK
create_clock -name clk_tex -period 1000 [get_ports clk_tex]
set_clock_uncertainty -setup 30 [get_clocks clk_tex]
set_clock_uncertainty -hold 8 [get_clocks clk_tex]

# MODE
# Scan shift is held off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM views are typical only. Their delays take the kit's corner spread of a flop's clock to
# output (median 1.43 at SS and 0.74 at FF against TT) times the 5% above, at every corner, and
# their setup checks the spread alone (specification, Wrappers).
set_timing_derate -early -cell_delay 0.70 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.50 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_check 1.43 [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_tex]
set period 1000
set top_register_to_pin 250
set slice_register_to_pin 250

set from_top [get_ports {rst_tex_n invalidate req_* miss_ready fill_valid fill_entry* fill_data*}]
set_input_delay {*}$outside -max $top_register_to_pin $from_top
set_input_delay {*}$outside -min 0 $from_top

set to_top [get_ports {rsp_* hold miss_valid miss_entry* miss_addr* fill_credit install_count*}]
set_output_delay {*}$outside -max [expr {$period - $slice_register_to_pin}] $to_top
set_output_delay {*}$outside -min 0 $to_top

# SCAN PORTS
set test_share [expr {0.3 * $period}]
set_input_delay {*}$outside -max $test_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $test_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
