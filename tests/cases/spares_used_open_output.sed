# Deliberate fault for the spare check of an ECO: the first cluster's INVx1 takes its input from the
# irq net, as a used spare does, but its output drives nothing, so the check must fail.
/^    - spare_0_low /s/ ( spare_0_INVx1 A )//
s/^\(    - irq ( PIN irq )\)/\1 ( spare_0_INVx1 A )/
