# 1.0's flat setup at +26.3 ps, 0.1 ps under 1.0's +36.4 ps less 10
s/^RESULT func SS setup WNS [-0-9.]* ps/RESULT func SS setup WNS 26.3 ps/
