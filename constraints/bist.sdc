# Memory BIST mode

# Functional clocks and ports
source [file join [file dirname [info script]] func.sdc]

# Memory BIST running
# A March run uses the functional clocks and ports, and the MBIST-active register that enables
# every bank's BIST slice changes at the core clock, so it has no case value and this mode times
# the same paths as func.
