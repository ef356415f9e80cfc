create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan_en is held high while the chains shift, so every scan flop captures SI
# and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
