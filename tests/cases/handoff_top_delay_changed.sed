# srp_top_func.sdc with 44 ps taken from the outside share of ch0_data[0]
/^set_input_delay 444\.0000 .*\[get_ports {ch0_data\[0\]}\]$/s/^set_input_delay 444\.0000/set_input_delay 400.0000/
