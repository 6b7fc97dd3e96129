set core_period 10000
set ring_period 10000
source [file join [file dirname [info script]] herse_henc_clocks.tcl]

# TEST CONTROLS
# Shift mode: scan_en is not held, because OpenSTA passes no clock edge through
# a clock gate whose test enable is held at 1. It is timed as an input instead
# (common constraints), so the shift clocks reach every scan flop through the
# gates and scan_en itself is checked.
# Shift mode: the reset pins bypass the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: the tester holds both resets released while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# Shift mode: the ring reset is held released as well.
set_case_analysis 1 [get_ports ring_rst_n]

set core_scan_delay 4000
source [file join [file dirname [info script]] herse_henc_common.tcl]
