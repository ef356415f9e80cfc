create_clock -name core_clk -period 1250 [get_ports core_clk]

# scan_en is held low in functional operation, so every scan flop captures its
# D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
