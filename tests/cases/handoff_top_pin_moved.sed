# srp_top_pin_order.txt with dec0_valid moved 4 um north along the east edge
/ dec0_valid /s/[0-9]*\.[0-9]*$/179.888/
