# srp_top.lef with the shape of dec0_valid moved to y 180 um on the east edge
/^  PIN dec0_valid$/,/^  END dec0_valid$/s/RECT .*;/RECT  339.931 180 340 180.032 ;/
