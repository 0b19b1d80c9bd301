# Memory BIST mode

# Functional clocks and ports
source [file join [file dirname [info script]] func.sdc]

# Memory BIST running
# Held high, the MBIST-active register enables every bank's BIST slice, as during a March run at
# the core clock.
set_case_analysis 1 [get_pins u_core.u_mbist.bist_enable_reg/Q]
