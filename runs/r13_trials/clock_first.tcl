if {![info exists ::env(FLOW_OUT)] || ![info exists ::env(EXP_OUT)] || [lsearch {clock_first stock} [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]] < 0} {
  puts "usage: FLOW_OUT=DIR EXP_OUT=DIR MODE=clock_first|stock \[STAGE=cts\] openroad -exit -no_init [info script]"
  puts "  run 13's trial, run from a scratch folder with the absolute paths it holds: the clock nets of FLOW_OUT/STAGE.odb"
  puts "  globally routed first, alone, and the signal nets then in an incremental window around them (MODE=clock_first),"
  puts "  or all nets together (MODE=stock), with the clock figures in EXP_OUT"
  exit 2
}
source /work/main/flow/setup.tcl
set stage cts
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
read_design $stage
source /work/main/flow/route_layers.tcl
set ::clock_tree_built 1
read_constraints
set out $::env(EXP_OUT)
set mode $::env(MODE)
set block [ord::get_db_block]

set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

set signal_nets {}
set clock_nets {}
foreach net [$block getNets] {
  set t [$net getSigType]
  if {$t eq "POWER" || $t eq "GROUND" || [$net isSpecial]} continue
  if {$t eq "CLOCK"} { lappend clock_nets $net } else { lappend signal_nets $net }
}
puts "nets: [llength $clock_nets] clock, [llength $signal_nets] signal"

if {$mode eq "clock_first"} {
  # the signal nets' cell pins are disconnected for the clock-only route and connected again in the incremental window,
  # which marks each signal net as changed for the incremental router
  set saved {}
  set t0 [clock seconds]
  foreach net $signal_nets {
    set its [$net getITerms]
    if {[llength $its] == 0} continue
    set dt [$net isDoNotTouch]
    if {$dt} { $net setDoNotTouch 0 }
    lappend saved [list $net $its $dt]
    foreach it $its { $it disconnect }
  }
  puts "disconnected [llength $saved] signal nets in [expr {[clock seconds]-$t0}] s"
  set t0 [clock seconds]
  global_route -congestion_iterations 30 -allow_congestion -verbose
  puts "clock-only route took [expr {[clock seconds]-$t0}] s"
  set routed 0
  foreach net $clock_nets { if {[llength [$net getGuides]] > 0} { incr routed } }
  puts "after clock-only route: $routed of [llength $clock_nets] clock nets with guides"
  global_route -start_incremental
  set t0 [clock seconds]
  foreach pair $saved {
    set net [lindex $pair 0]
    foreach it [lindex $pair 1] { $it connect $net }
    if {[lindex $pair 2]} { $net setDoNotTouch 1 }
  }
  puts "connected again in [expr {[clock seconds]-$t0}] s"
  set t0 [clock seconds]
  global_route -end_incremental -congestion_report_file $out/cong_$mode.rpt
  puts "incremental signal route took [expr {[clock seconds]-$t0}] s"
} else {
  global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $out/cong_$mode.rpt
}
set sroutes 0
foreach net $signal_nets { if {[llength [$net getGuides]] > 0} { incr sroutes } }
puts "signal nets with guides: $sroutes of [llength $signal_nets]"
puts "overflow report: [expr {[file exists $out/cong_$mode.rpt] ? [file size $out/cong_$mode.rpt] : 0}] bytes"

estimate_parasitics -global_routing
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend memory_pins [get_pins [$inst getName]/clk] }
}
foreach clk {core_clk cell_clk} {
  set sinks [all_registers -clock $clk -clock_pins]
  if {$clk eq "core_clk"} { set sinks [concat $sinks $memory_pins] }
  set arr {}
  set slews {}
  foreach pin $sinks {
    set a [get_property $pin arrival_max_rise]
    if {[string is double -strict $a] && abs($a) < 1e6} { lappend arr [list [get_full_name $pin] $a] }
    set s [get_property $pin slew_max_rise]
    if {[string is double -strict $s]} { lappend slews [list [get_full_name $pin] $s] }
  }
  set arr [lsort -real -index 1 $arr]
  set slews [lsort -real -index 1 $slews]
  set over 0
  foreach p $slews { if {[lindex $p 1] > 100.0} { incr over } }
  puts [format "%s %s SS: insertion %.1f (%s) to %.1f (%s), skew %.1f; clock-pin slew max %.1f (%s), over 100 ps %d of %d" \
    $mode $clk [lindex $arr 0 1] [lindex $arr 0 0] [lindex $arr end 1] [lindex $arr end 0] \
    [expr {[lindex $arr end 1] - [lindex $arr 0 1]}] [lindex $slews end 1] [lindex $slews end 0] $over [llength $slews]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/$mode.odb
