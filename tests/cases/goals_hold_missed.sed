# the top's 1.0 hold table with one scan hop over a fifth of 1.0's and one register to register
# buffer over 1.0's and a tenth (198)
s/^Hold buffers at 6_final: 2078,/Hold buffers at 6_final: 1294,/
/^top register -> register scan input /s/ 1004 / 201 /
/^top register -> top register /s/ 180 / 199 /
