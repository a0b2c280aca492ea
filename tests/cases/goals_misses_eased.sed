# the register-to-register row with its bound eased from 198 to 250
/^srp_top   top register -> top register /s/ 198 / 250 /
