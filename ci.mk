# Continuous integration checks

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# The routed constraint audit (sdc, constrained, exceptions) runs on one core for about an hour here,
# so CI leaves it to make signoff. The early run audits the same constraints on the placed layout in
# every mode and corner, and the routing changes no port, clock or exception.
CI_ROUTED_CHECKS ?= macros,grid,routing,slack

.PHONY: ci ci-block ci-bench ci-bench-marked ci-function ci-layout ci-routed

# Both blocks side by side, each line marked with its block: the sign-off command's function checks,
# the flow at full size with its own checks, and the checks of the routed layout. The engine also
# runs the metal-only change of release 1.1. Beside them run the testbench's own runs of both blocks
# at their own period and at the next release's, the walk over the whole table on both blocks, the
# bench's bad case (a wrong ID), and the faults its tests must catch at both periods.
ci:
	@$(MAKE) --no-print-directory -j$(words $(BLOCKS) bench) $(foreach block,$(BLOCKS),ci-block@$(block)) ci-bench-marked

ci-bench: bench-periods bench-walk bench-id-case bench-faults

ci-bench-marked:
	@bash -o pipefail -c '$(MAKE) --no-print-directory ci-bench 2>&1 | sed -u "s/^/bench: /"'

ci-block: ci-function ci-layout ci-routed check-spares check-spares-case verify verify-cases \
  $(if $(filter demotion_engine,$(DESIGN)),eco-case)

# lock, design rules, the testbench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/$(DESIGN).function

# the flow at full size, its own checks and the early sign-off on the placed layout
ci-layout: place check-floorplan check-floorplan-case early

# macros, supplies, routing and slack of the routed layout; what fails must be pending
ci-routed: route
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ROUTED_CHECKS) -j $(THREADS) --out build/signoff/$(DESIGN).routed
