# Deliberate fault for the targets check: the tables lose the lines of standard-cell power and of all hold causes
/^Standard cells draw /d
/^all  *[0-9][0-9]* /d
