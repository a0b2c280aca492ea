# the top's 1.0 hold table with the scan hops at a fifth of 1.0's (200) and every other group as in 1.0
s/^Hold buffers at 6_final: 2078,/Hold buffers at 6_final: 1274,/
/^top register -> register scan input /s/ 1004 / 200 /
