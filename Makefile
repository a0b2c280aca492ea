# Oudh-SRP: bench, layout and sign-off targets
#
#   make ci        what CI runs on every landing (about 20 minutes)
#   make signoff   every level from a clean checkout to GDS, then the sign-off command

PROJECT_ROOT := $(CURDIR)
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include flow/srp_part/flow.mk
include flow/srp_top/flow.mk

.PHONY: ci ci-function ci-layout ci-early ci-floorplan bench

# function: lock, design and bench of both levels, mutants at the partition and the top
ci-function:
	$(SIGNOFF) run signoff/srp_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
	  --out build/signoff_ci/srp_top_function
	$(SIGNOFF) run signoff/srp_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out build/signoff_ci/srp_part_function

bench:
	$(SIGNOFF) run signoff/srp_top.toml -j $(SIGNOFF_JOBS) --only design,bench \
	  --out build/signoff_ci/srp_top_bench

# layout: the partition through placement with its checks, eqcheck and early sign-off, and
# early sign-off of the top on its synthesized netlist
ci-layout: srp_part-ci
	$(SIGNOFF) run signoff/srp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

ci: ci-function ci-layout
