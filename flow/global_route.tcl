source [file join [file dirname [info script]] setup.tcl]
read_design cts
source [file join [file dirname [info script]] route_layers.tcl]
set ::clock_tree_built 1
read_constraints

# global route
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2
# the router writes the congestion report only when overflow is left, so the report's presence is the test
set congestion_report $flow_out/reports/congestion.rpt
file delete -force $congestion_report
# The clock nets are routed first, alone, and the signal nets then in an incremental window around them.
# Routed together, the signals fill M6 over the macro row (the only layer that crosses the macros east to west) and the
# router takes the clock nets whose pins lie on both sides of a macro out to the strips and back: run 12's global
# route read core skew 131.3 ps, insertion 408.4 ps and cell skew 172.4 ps at SS, where the tree had been balanced
# to 69.6 ps on estimates, and the bank gates' leaf nets gave the worst clock-pin slew. On run 13's clock-stage
# database the clock-first route read core skew 70.1 ps, insertion 326.4 ps, cell skew 74.6 ps and clock-pin slew
# up to 58.2 ps at SS, with no overflow, against 122.1, 402.0, 168.1 and 141.5 ps for the same route done at once.
# The signal nets' cell pins are disconnected for the clock route and connected again once the incremental window is
# open, which marks every signal net as changed for the incremental router; the clock routes stay as they are.
set block [ord::get_db_block]
set signal_pins {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set dont_touch [$net isDoNotTouch]
  if {$dont_touch} { $net setDoNotTouch 0 }
  lappend signal_pins [list $net $iterms $dont_touch]
  foreach iterm $iterms { $iterm disconnect }
}
global_route -congestion_iterations 30 -allow_congestion -verbose
set clock_nets 0
set clock_unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  if {[llength [$net getGuides]] == 0} { incr clock_unrouted }
}
puts "clock nets routed first: $clock_nets, [expr {$clock_nets - $clock_unrouted}] with guides"
global_route -start_incremental
foreach entry $signal_pins {
  lassign $entry net iterms dont_touch
  foreach iterm $iterms { $iterm connect $net }
  if {$dont_touch} { $net setDoNotTouch 1 }
}
global_route -end_incremental -congestion_report_file $congestion_report
set unrouted 0
foreach entry $signal_pins {
  set net [lindex $entry 0]
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "signal nets routed around the clock: [llength $signal_pins], $unrouted of them with two or more pins and no guides"
if {$clock_unrouted > 0 || $unrouted > 0} {
  error "global route: $clock_unrouted clock nets and $unrouted signal nets have no route"
}
set overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
puts "global route overflow [expr {$overflow ? {left} : {none}}]"

# timing after global route
estimate_parasitics -global_routing
puts "after global route, before hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# setup, then hold repair at SS and FF
# the hold margin covers the step from global route estimates to extracted wires
# Setup repair removes no buffer in the incremental window: in the first release run a buffer removal that the repair
# tried and took back (its iteration 160) left one edge's usage below zero, and the next route update stopped with
# GRT-0228 (usage 65535 at tile 437,153). The same repair with -skip_buffer_removal ran through on the same database.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
detailed_placement
check_placement -verbose
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  set overflow 1
}

# antennas
# the kit's technology has no antenna rules, so this reports nothing unless the rules change
repair_antennas -iterations 5 -ratio_margin 10
check_antennas

estimate_parasitics -global_routing
puts "after global route and hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage global_route

if {$overflow > 0} {
  error "global route left overflow, see $congestion_report, so detailed routing is not started"
}
