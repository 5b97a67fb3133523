# Demotion engine, functional mode

source [file join [file dirname [info script]] demotion_engine_period.sdc]
source [file join [file dirname [info script]] func_mode.sdc]
