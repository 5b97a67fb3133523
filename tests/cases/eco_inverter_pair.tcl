# Inverter pair on one register input

# The pair leaves the function as it was, so the change stage and the spare-cell check can run on
# every layout without a metal stepping to make.
set register [eco_inst {u_registers.u_core.irq_enable\[0\]$_DFF_P_}]
set near [list [$register getName]]
set data [[$register findITerm D] getNet]

# route the register's data through two spare inverters
set first [eco_spare INVx1 $near]
set inverted [eco_gate $first [list A $data] [eco_new_net eco_case_inverted]]
set second [eco_spare INVx1 $near]
set restored [eco_gate $second [list A $inverted] [eco_new_net eco_case_restored]]
eco_connect $register D $restored
