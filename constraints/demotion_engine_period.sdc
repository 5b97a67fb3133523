# Demotion engine, core period

# Keep this equal to the clock period in the block's design description, in ps.
set core_period 800
