# Demotion engine, scan shift mode

source [file join [file dirname [info script]] demotion_engine_period.sdc]
source [file join [file dirname [info script]] shift_mode.sdc]
