# Demotion engine, 16 banks, scan shift mode

# The derivative has the engine's ports, clocks and budgets.
source [file join [file dirname [info script]] demotion_engine_shift.sdc]
