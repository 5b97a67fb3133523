# Deliberate test bug for the scan shift check: the first flop of chain 5 is listed as not
# inverting, so the chain's inversion is wrong and the simulation must fail that chain.
/^5\tclk\t0\t/ s/\t1$/\t0/
