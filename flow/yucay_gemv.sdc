create_clock -name core_clk -period 1250 [get_ports core_clk]

# Unlike the sign-off modes, the flow leaves scan_en free, so that repair sees
# the functional and the shift paths together and fixes hold on both.
source [file join [file dirname [info script]] .. constraints common.sdc]

# scan_en is held at 0 in the functional mode and at 1 in the shift mode, whose
# clock has a 10 ns period, so it changes only when the tester switches modes
# and is then timed against a shift period, 8 functional cycles. The sign-off
# modes hold it by case analysis and carry no such exception; this one only
# keeps repair from building a one-cycle tree to 14,000 scan enables. Without
# it the placed design missed setup by 82 ps (runs/placement_trial.rst).
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]

# Repair builds trees for scan_en and the reset with this fanout limit, which
# the sign-off modes leave to the Liberty.
set_max_fanout 24 [current_design]
