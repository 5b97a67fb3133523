# Deliberate fault for the power analysis: the core clock's activity loses its duty, so that line
# can't be parsed and the script must fail.
/^set "::so::activity(clk)" /s/ [0-9.e+-]*}$/}/
