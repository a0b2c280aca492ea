# the register-to-register row with its level misspelt, which the check must not skip
/^srp_top   top register -> top register /s/^srp_top /srp_tp  /
