# pimc constraints for placement, clock tree and repair

source [file join [file dirname [file normalize [info script]]] pimc_func.sdc]

# Release scan_en in the flow only. Shift paths are then timed at the functional period, so that hold
# repair also covers the scan chains, which the functional mode leaves untimed. test_mode stays low,
# because its reset bypass would time each port reset into the AXI handshake, a path of the shift mode only.
unset_case_analysis [get_ports scan_en]
