# Demotion engine, 16 banks, scan shift mode

source [file join [file dirname [info script]] demotion_engine_16_period.sdc]
source [file join [file dirname [info script]] shift_mode.sdc]
