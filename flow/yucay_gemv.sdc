create_clock -name core_clk -period 1250 [get_ports core_clk]

# Unlike the sign-off modes, the flow leaves scan_en free, so that repair sees
# the functional and the shift paths together and fixes hold on both.
source [file join [file dirname [info script]] .. constraints common.sdc]

# Repair builds trees for scan_en and the reset with this fanout limit, which
# the sign-off modes leave to the Liberty.
set_max_fanout 24 [current_design]
