# Deliberate fault for the spare check: the second input of the first cluster's NAND2 is cut from
# its tie, so that input floats and the check must fail.
s/ ( spare_0_NAND2x1 B )//
