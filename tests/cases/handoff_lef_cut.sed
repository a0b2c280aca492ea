# srp_part.lef cut off in the middle of its pin list, with no end of macro or library
/^  PIN pass_done$/,$d
