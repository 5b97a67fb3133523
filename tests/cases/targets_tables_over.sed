# Deliberate fault for the targets check: standard-cell power and hold cells just above their targets
/^Standard cells draw /s/draw [0-9.]* mW/draw 23.201 mW/
/^all  *[0-9][0-9]* /s/^all\( *\)[0-9]*/all\11801/
