# database with slow and fast corners, the flow's constraints and wire RC
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_DIR)/$input

# A constraint that names nothing stops the flow.
utl::redirectStringBegin
read_sdc $::env(PROJECT_ROOT)/flow/yucay_gemv.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects)} $messages]} {
    error "the constraints name objects that do not exist"
}

source $::env(SET_RC_TCL)

# placement estimates
# On the routed layout of the first full pass, signal wires lay 17% on M2,
# 35% on M3, 24% on M4, 9% on M5, 15% on M6 and 1% on M7, and 1.14 um of wire
# for each um of half-perimeter. Estimated wires take the resistance and
# capacitance of that mix, scaled by the detour, in place of the platform's
# 32.3 ohm/um and 0.173 fF/um.
set_wire_rc -signal -resistance 0.0327 -capacitance 0.196
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] fence.tcl]
