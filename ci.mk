# Continuous integration checks

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_ROUTED_CHECKS ?= sdc,constrained,exceptions,macros,grid,routing,slack

.PHONY: ci ci-function ci-layout ci-routed

# bench-16 runs the testbench at 16 banks beside the sign-off command's bench at 32
ci: ci-function bench-16 ci-layout ci-routed verify verify-cases

# lock, design rules, the testbench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/$(DESIGN).function

# the flow at full size, its own checks and the early sign-off on the placed layout
ci-layout: place check-floorplan check-floorplan-case early

# constraints, macros, supplies, routing and slack of the routed layout; what fails must be pending
ci-routed: route
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ROUTED_CHECKS) -j $(THREADS) --out build/signoff/$(DESIGN).routed
