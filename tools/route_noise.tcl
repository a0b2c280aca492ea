# Hook before global routing: laypnr's repair leaves out its crosstalk cures, and hold padding
# No limit of the project asks for them, and at the top they put in 22,000 buffers after global
# routing (8,051 nets with slews too close for coupling, 11,748 nets over the partitions) and
# overflowed every layer. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0

# laypnr pads every end that meets hold by less than the margin, at the global route's estimate:
# with 10 ps it put in 1,381 hold buffers for 180 ends, most of them 30 ps over once routed. Just
# under 0 it mends only real misses (302 buffers), and the ECO stage after routing brings hold
# to its margin on extracted parasitics.
set ::env(HOLD_SLACK_MARGIN) -0.5
