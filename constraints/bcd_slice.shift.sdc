# CLOCK
create_clock -name clk_tex -period 10000 [get_ports clk_tex]
set_clock_uncertainty -setup 30 [get_clocks clk_tex]
set_clock_uncertainty -hold 8 [get_clocks clk_tex]

# MODE
# Scan shift holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set period 10000
set test_share [expr {0.3 * $period}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $test_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $test_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
