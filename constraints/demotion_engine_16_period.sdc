# Demotion engine, 16 banks, core period

# Keep this equal to the clock period in the block's design description, in ps.
set core_period 893
