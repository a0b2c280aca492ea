# srp_part functional constraints with a constraint that matches no port and an output port
# left without a delay

source constraints/srp_part_func.sdc
set_false_path -from [get_ports sense2_valid]
unset_output_delay -clock clk [get_ports {llr_data[7]}]
