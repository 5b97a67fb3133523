# Demotion engine, 16 banks, functional mode

source [file join [file dirname [info script]] demotion_engine_16_period.sdc]
source [file join [file dirname [info script]] func_mode.sdc]
