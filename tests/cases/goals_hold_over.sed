# the top's 1.0 hold table with the scan hops at a fifth of 1.0's (200) and register to register
# at 201, two more than the planted list's 199
s/^Hold buffers at 6_final: 2078,/Hold buffers at 6_final: 1295,/
/^top register -> register scan input /s/ 1004 / 200 /
/^top register -> top register /s/ 180 / 201 /
