# router's checker on the spliced ECO design
# In the scratch design the untouched nets are special wires, and the detailed
# router does not check corner spacing between a wire that it routes and a
# special one: the first routed build ended with no router violation, yet 141
# corner-spacing markers between rerouted and held nets (runs/eco.rst,
# Routing). Here the spliced design, in which every net is an ordinary routed
# net again, is read afresh and the router's checker runs over the die. Its
# report has the format of the router's own, so eco/scripts/eco_release.py
# lists the held nets that stand in a marker with a rerouted one, and the next
# routing run routes them too. The checker run bare over the die also leaves
# false markers at the edges of its tiles (one on the kit's own small example
# design vanished when checked again in a box around it), so the count here is
# an upper bound; a marker between two held nets releases nothing, and
# sign-off's routing check judges the result.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)
set_thread_count $::env(DETAILED_ROUTE_THREADS)
set report $::env(ECO_CHECK_REPORT)
file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} {
    error "the router's checker wrote no report $report"
}
set file [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: the router's checker left $markers markers on the spliced design"
