# CLOCKS
# The 1.60 GHz grade: a 625 ps core clock, a quarter of the 6.4 Gb/s pin rate of the memory that it
# pairs with.
create_clock -name clk -period 625 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# MODE
# Functional mode keeps scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers and the clock gates in circuit, and the test clock
# select at the root of the APB tree passes apb_pclk.
set_case_analysis 0 [get_ports test_mode]

# PORT GROUPS
set stream_inputs [get_ports {act_tdata[*] act_tvalid act_tlast wgt_tdata[*] wgt_tvalid wgt_tlast res_tdata[*] res_tvalid res_tlast out_tready}]
set stream_outputs [get_ports {act_tready wgt_tready res_tready out_tdata[*] out_tvalid out_tlast busy}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stream_inputs
set_load 10 [all_outputs]
set_load 3 [get_ports {act_tready wgt_tready res_tready out_tdata[*] out_tvalid out_tlast}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]

# streams and busy
set_input_delay {*}$core_edge -max 286 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 286 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# apb
set_input_delay {*}$apb_edge -max 2500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# reset, test and scan ports: 40% of the core period outside
set_input_delay {*}$core_edge -max 250 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 250 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$apb_edge -max 2000 [get_ports apb_presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports apb_presetn]

# CROSSINGS
# clk and apb_pclk are asynchronous. Every crossing goes through a two-flop synchronizer or is
# held data qualified by one, so only its delay is bounded, to one core period, and it has no hold
# check. The bound follows the grade's period of 625 ps, so that every crossing still settles within
# one period of the faster clock, as it did at 714 ps.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] 625
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# The same bound of one core period for the busy, ready and acknowledge bits that go back to the
# APB side.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] 625
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The scan inputs reach apb_pclk flip-flops only at the heads of chains 3 and 4, whose scan input is
# selected in shift mode alone. A path that a port launches starts at the port's input delay, which
# counts from the clk registers' mean arrival, so under the crossing bound it would have only what
# the 250 ps input delay leaves of one period. It is bounded to one core period of 625 ps beyond
# the port's 250 ps input delay, as the resets are below.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks apb_pclk] [expr {250 + 625}]

# ASYNCHRONOUS INPUTS
# Both resets assert asynchronously and release through their own synchronizer, and they also gate
# the port handshakes directly. Each path has no hold check and is bounded beyond the port's input
# delay: rst_n to two core periods of 625 ps beyond its 250 ps input delay, as it reaches the core's
# port gates through the synchronizer's clear and the whole core reset tree, and apb_presetn to one
# APB period, which the grade does not change.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {250 + 2 * 625}]
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] [expr {2000 + 5000}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]
