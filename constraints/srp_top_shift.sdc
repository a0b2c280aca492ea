# srp_top, scan shift mode (ps, fF)

# clocks
# Both clocks shift at 100 MHz and stay asynchronous, since chains never mix them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank macros have a typical view only, so they take twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built. Flat
# timing links the partitions' registers in, which would move that mean, so it brings a
# reference of its own that counts the top's registers alone, as in mode func.
source /opt/signoff/sdc.tcl
if {[llength [info procs ::top_port_reference]]} {
  set core [::top_port_reference clk]
  set ring [::top_port_reference ring_clk]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

# every port, 40% of the period
# Chain 3 of every level and the ring ports are on ring_clk, all other ports on clk. scan_en is
# among the inputs rather than held high, because it falls before the capture edge and rises after
# it, so its tree into the slices and all four partitions must settle within one shift cycle.
set ring_in [get_ports {ring_in* scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[19]}]
set ring_out [get_ports {ring_out* scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[19]}]
set core_in [get_ports {ch*_data* ch*_valid cmd*_ready llr*_ready syn*_valid syn*_weight*
  fill_valid fill_addr* fill_data* fill_last scan_en scan_in[0] scan_in[1] scan_in[2]
  scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13]
  scan_in[14] scan_in[16] scan_in[17] scan_in[18]}]
set core_out [get_ports {ch*_ready cmd*_valid cmd*_op* cmd*_pass* llr*_data* llr*_valid
  llr*_last syn*_ready dec*_valid dec*_code* fill_ready scan_out[0] scan_out[1] scan_out[2]
  scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[12]
  scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first stage of their
# synchronizers. Each is given a clock so that the endpoint counts as constrained, the bound keeps
# that wire short, and hold does not apply to an asynchronous edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# scan_en into the ring chains
# scan_en's input delay counts from clk, so its paths into the flops of every level that shift on
# ring_clk would fall under the one core period that bounds the crossings below. ring_clk shifts at
# 10 ns too, so one shift cycle bounds them instead.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]

# ring node crossings
# The only paths between the clocks are the four-phase handshake of ring node 0. The request and
# the acknowledge go through two-flop synchronizers, and the access fields and read data are held
# stable while the request (or the acknowledge) is high, so they are sampled at least two cycles
# after they settle. One core period bounds every crossing wire well inside that margin, and hold
# does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
