# Octans scan capture mode

# Scan enable
# scan_en is at 0 through the capture pulse, so every flop takes its functional
# data pin and the clock gates follow their functional enables (Octans
# interface specification, Scan test).
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] octans_test.sdc]
