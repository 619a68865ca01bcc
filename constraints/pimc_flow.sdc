# pimc constraints for placement, clock tree and repair

source [file join [file dirname [file normalize [info script]]] pimc_func.sdc]

# Release scan_en and test_mode in the flow only. Shift paths and the reset bypass are then timed at the
# functional period, so that hold repair also covers the scan chains, which the functional mode leaves untimed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
