# Hook before global routing: laypnr's repair leaves out its crosstalk cures
# No limit of the project asks for them, and at the top they put in 22,000 buffers after global
# routing (8,051 nets with slews too close for coupling, 11,748 nets over the partitions) and
# overflowed every layer. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
