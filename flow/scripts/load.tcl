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
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
