# srp_part constraints of every mode (ps, fF); the mode's file sets core_period and ring_period

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The LLR buffer macros have a typical view only, so they take twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# outside drivers and loads
# The partition's timing views are written without the driver (PORT_DRIVERS_OFF), since the model
# would count its delay into every arc and the top drives these pins with cells of its own.
if {![info exists ::env(PORT_DRIVERS_OFF)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port is registered here and in the top's slice beside it. The top's side (its register's
# clock to output and the wire to our pin, or our pin to its register's setup) gets 45% of the
# period, and our side gets the rest less the uncertainty: 500 and 578 ps on clk.
set core_outside [expr {round(0.45 * $core_period)}]

# The sense streams leave the top's two-place skid slices in the spine, whose read pointer fans
# out to every data bit, and cross up to 100 um to the south partitions: their top side took
# 558 ps in the routed top, while our side kept 244 ps of its 578. They get 55% outside, and
# 467 ps here, in all four placements.
set sense_outside [expr {round(0.55 * $core_period)}]

# The ring and the scan chains pass between partitions, and between a partition and the top's
# pins, with no register of the top's in between. Two partitions' sides and the top's wire must
# then fit in one period, so each partition keeps only 30% of a ring cycle and 25% of a scan path.
set ring_outside [expr {round(0.70 * $ring_period)}]
set scan_outside [expr {round(0.75 * $core_period)}]

# core inputs
set core_in [get_ports {rst_n scan_en agg_data* agg_phase* pass_valid pass_index* pass_nbr llr_ready}]
set_input_delay {*}$core -max $core_outside $core_in
set_input_delay {*}$core -min 0 $core_in
set sense_in [get_ports {sense0_data* sense0_valid sense1_data* sense1_valid}]
set_input_delay {*}$core -max $sense_outside $sense_in
set_input_delay {*}$core -min 0 $sense_in

# part_id is tied to a constant at each of the top's partition instances and never switches, so
# it takes no share of the period. Like an asynchronous input it keeps a bound of one core period
# on every path, into either clock's registers, and hold does not apply to it.
set_input_delay 0 -clock clk [get_ports part_id*]
set_max_delay -ignore_clock_latency 1111 -from [get_ports part_id*]
set_false_path -hold -from [get_ports part_id*]

# core outputs
set core_out [get_ports {agg_req_valid agg_req_addr* pass_done llr_data* llr_valid llr_last}]
set_output_delay {*}$core -max $core_outside $core_out
set_output_delay {*}$core -min 0 $core_out
set sense_out [get_ports {sense0_ready sense1_ready}]
set_output_delay {*}$core -max $sense_outside $sense_out
set_output_delay {*}$core -min 0 $sense_out

# ring inputs and outputs
set ring_rst [get_ports ring_rst_n]
set_input_delay {*}$ring -max [expr {round(0.45 * $ring_period)}] $ring_rst
set_input_delay {*}$ring -min 0 $ring_rst
set ring_in [get_ports ring_in*]
set_input_delay {*}$ring -max $ring_outside $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports ring_out*]
set_output_delay {*}$ring -max $ring_outside $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan chains, three on clk and one on ring_clk
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max $scan_outside $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max $scan_outside $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set scan_ring_outside [expr {round(0.75 * $ring_period)}]
set_input_delay {*}$ring -max $scan_ring_outside [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max $scan_ring_outside [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# ring node crossings
# The only functional paths between the clocks are the ring node's four-phase handshake.
# Request and acknowledge pass two-flop synchronizers, and the access fields and read data are
# held stable while they are high, so each is sampled two or more cycles after it settles. One
# core period bounds every crossing wire well inside that margin, and hold does not apply
# between asynchronous clocks.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
