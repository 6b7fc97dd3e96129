set core_period 1110
set ring_period 10000
source [file join [file dirname [info script]] herse_henc_clocks.tcl]

# TEST CONTROLS
# Functional mode: scan flops take their functional inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the core and ring resets.
set_case_analysis 0 [get_ports scan_mode]

# Scan ports are idle here but keep a budget of 40% of the core cycle.
set core_scan_delay 444
source [file join [file dirname [info script]] herse_henc_common.tcl]
