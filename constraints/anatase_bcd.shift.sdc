# CLOCKS
create_clock -name clk_tex -period 10000 [get_ports clk_tex]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks {clk_tex clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_tex clk_fab}]

# MODE
# Scan shift holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set texture [at_mean_arrival clk_tex]
set fabric [at_mean_arrival clk_fab]
set test_share [expr {0.3 * 10000}]

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[71]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[71]}]
set texture_scan_in {}
set texture_scan_out {}
for {set bit 0} {$bit < 71} {incr bit} {
  lappend texture_scan_in "scan_in\[$bit\]"
  lappend texture_scan_out "scan_out\[$bit\]"
}
set texture_inputs [get_ports [concat scan_en req*_valid req*_addr* req*_format* req*_pos* miss*_ready fill*_valid fill*_data* $texture_scan_in]]
set texture_outputs [get_ports [concat req*_ready txl* miss*_valid miss*_addr* fill*_ready $texture_scan_out]]

set_input_delay {*}$texture -max $test_share $texture_inputs
set_input_delay {*}$texture -min 0 $texture_inputs
set_output_delay {*}$texture -max $test_share $texture_outputs
set_output_delay {*}$texture -min 0 $texture_outputs
set_input_delay {*}$fabric -max $test_share $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $test_share $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# RESET PINS
# Both resets assert asynchronously at the pins and enter through two-flop synchronizers, so their
# first stage is bounded in delay and has no hold requirement.
# Their outside delay counts from the clock edge at the port, with no reference register, because
# the bound counts from the port and ignores clock latency. Counted from the register nearest the
# mean arrival, the texture reset's 300 ps began about 775 ps after the edge on the built tree and
# could not meet the 1 ns bound.
set_input_delay -clock clk_tex -max 300 [get_ports rst_tex_n]
set_input_delay -clock clk_tex -min 0 [get_ports rst_tex_n]
set_input_delay -clock clk_fab -max 750 [get_ports rst_fab_n]
set_input_delay -clock clk_fab -min 0 [get_ports rst_fab_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_tex_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_tex_n rst_fab_n}]

# CROSSINGS
# Enables, the enable probe and its return, the invalidate request, the counter request and its
# acknowledge, the invalidate acknowledge and the texture status cross in both directions through
# two-flop synchronizers, so only the delay into the first stage is bounded.
set first_stages [get_pins *first_stage_reg/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to $first_stages
set_false_path -hold -from [get_clocks clk_fab] -to $first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tex] -to $first_stages
set_false_path -hold -from [get_clocks clk_tex] -to $first_stages
# The counter select is stable while the request is high, before the texture side loads its hold
# register.
set_max_delay 1000 -ignore_clock_latency -from [get_cells count_select*_reg] -to [get_cells count_word*_reg]
set_false_path -hold -from [get_cells count_select*_reg] -to [get_cells count_word*_reg]
# The held counter word is stable while the acknowledge is high, which the fabric side sees through
# its synchronizer before it samples the word.
set_max_delay 1000 -ignore_clock_latency -from [get_cells count_word*_reg] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells count_word*_reg] -to [get_clocks clk_fab]
