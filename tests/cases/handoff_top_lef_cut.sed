# srp_top.lef cut off in the middle of its pin list, with no end of macro or library
/^  PIN dec0_valid$/,$d
