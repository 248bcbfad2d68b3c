# The grade's shift mode is release 1.2's: the 10 ns shift clock does not follow the core period.

# CLOCKS
# In test mode the select at the root of the APB tree passes clk, so clk clocks every register.
# apb_pclk reaches only the select's unselected input, and keeps its declaration on the pin.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester owns both resets past their synchronizers, holds every clock gate open and selects clk
# for the APB registers.
set_case_analysis 1 [get_ports test_mode]

# PORT GROUPS
set stream_inputs [get_ports {act_tdata[*] act_tvalid act_tlast wgt_tdata[*] wgt_tvalid wgt_tlast res_tdata[*] res_tvalid res_tlast out_tready}]
set inputs [get_ports {act_tdata[*] act_tvalid act_tlast wgt_tdata[*] wgt_tvalid wgt_tlast res_tdata[*] res_tvalid res_tlast out_tready
  rst_n scan_en test_mode scan_in[*] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_presetn}]
set outputs [get_ports {act_tready wgt_tready res_tready out_tdata[*] out_tvalid out_tlast busy scan_out[*]
  apb_pready apb_prdata[*] apb_pslverr}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stream_inputs
set_load 10 [all_outputs]
set_load 3 [get_ports {act_tready wgt_tready res_tready out_tdata[*] out_tvalid out_tlast}]

# PORT BUDGETS
# Every port has 40% of the shift period outside. The APB ports are sampled and driven by clk, which
# clocks their registers in this mode.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 4000 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 4000 $outputs
set_output_delay {*}$core_edge -min 0 $outputs

# ASYNCHRONOUS INPUTS
# Both resets assert asynchronously and gate the port handshakes directly. Each path is bounded to
# one shift period beyond the port's input delay, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] [expr {4000 + 10000}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]
