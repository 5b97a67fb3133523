# Continuous integration checks

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# The routed constraint audit (sdc, constrained, exceptions) runs on one core for about an hour here,
# so CI leaves it to make signoff. The early run audits the same constraints on the placed layout in
# every mode and corner, and the routing changes no port, clock or exception.
CI_ROUTED_CHECKS ?= macros,grid,routing,slack

# The ECO of release 1.1 gets the same function checks on its patched sources, and the routed
# checks with frozen, which holds its cells and places to those of release 1.0.
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
CI_ECO_FUNCTION_CHECKS ?= design,bench,coverage,mutants
CI_ECO_ROUTED_CHECKS ?= macros,grid,routing,slack,frozen

.PHONY: ci ci-function ci-layout ci-routed ci-eco ci-eco-function ci-eco-routed

# bench-16 runs the testbench at 16 banks beside the sign-off command's bench at 32
ci: ci-function bench-16 ci-layout ci-routed check-spares check-spares-case verify verify-cases ci-eco

# lock, design rules, the testbench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/$(DESIGN).function

# the flow at full size, its own checks and the early sign-off on the placed layout
ci-layout: place check-floorplan check-floorplan-case early

# macros, supplies, routing and slack of the routed layout; what fails must be pending
ci-routed: route
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ROUTED_CHECKS) -j $(THREADS) --out build/signoff/$(DESIGN).routed

# release 1.0 rebuilt byte for byte, then the ECO of release 1.1 and its own checks
ci-eco: check-release-1-0 ci-eco-function eco-bench-16 eco-bench-walk ci-eco-routed eco-check-spares eco-check-spares-case \
  eco-equivalence eco-reset-x eco-scan-shift

# design rules, the patched testbench, coverage and mutants on the patched RTL
ci-eco-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_ECO_FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/$(DESIGN)_eco.function

# macros, supplies, routing, slack and the frozen cells of the ECO layout
ci-eco-routed: eco eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_ECO_ROUTED_CHECKS) -j $(THREADS) --out build/signoff/$(DESIGN)_eco.routed
