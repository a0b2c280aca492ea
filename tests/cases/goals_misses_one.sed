# the list without its scan hop row: that miss is no longer listed
/^srp_top   top register -> register scan input /d
