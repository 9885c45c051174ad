if {![info exists ::env(FLOW_OUT)] || ![info exists ::env(EXP_OUT)]} {
  puts "usage: FLOW_OUT=DIR EXP_OUT=DIR \[LEAF_MIN=M4\] openroad -exit -no_init [info script]"
  puts "  run 12's trial: global route as the stage does it (no repair) on FLOW_OUT/cts.odb, then the leaf clock nets"
  puts "  routed again on LEAF_MIN to M7 in an incremental window, with the clock figures before and after in EXP_OUT"
  exit 2
}
source /work/main/flow/setup.tcl
read_design cts
source /work/main/flow/route_layers.tcl
set ::clock_tree_built 1
read_constraints
set out $::env(EXP_OUT)
set leaf_min M4
if {[info exists ::env(LEAF_MIN)]} { set leaf_min $::env(LEAF_MIN) }

set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $out/cong0.rpt

set block [ord::get_db_block]
proc is_leaf {net} {
  foreach it [$net getITerms] {
    set m [[$it getInst] getMaster]
    set pin [[$it getMTerm] getName]
    if {[$m getType] eq "BLOCK" && $pin eq "clk"} { return 1 }
    if {$pin eq "CLK" && [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$m getName]]} { return 1 }
  }
  return 0
}
set leaf {}
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[is_leaf $net]} { lappend leaf $net } else { lappend upper $net }
}
puts "clock nets: [llength $leaf] leaf, [llength $upper] upper"

proc layer_len {nets} {
  # guide length per layer from the database guides, in um (gcell boxes, so an over-estimate of wire)
  array set len {}
  foreach net $nets {
    foreach g [$net getGuides] {
      set b [$g getBox]
      set l [[$g getLayer] getName]
      set w [expr {[$b xMax] - [$b xMin]}]
      set h [expr {[$b yMax] - [$b yMin]}]
      set len($l) [expr {[info exists len($l)] ? $len($l) + max($w,$h) : max($w,$h)}]
    }
  }
  set s ""
  foreach l [lsort [array names len]] { append s [format " %s %.0f" $l [expr {$len($l) / 1000.0}]] }
  return $s
}

proc figures {tag} {
  global leaf
  estimate_parasitics -global_routing
  set memory_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend memory_pins [get_pins [$inst getName]/clk] }
  }
  foreach clock {core_clk cell_clk} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {$clock eq "core_clk"} { set sinks [concat $sinks $memory_pins] }
    set arr {}
    set slews {}
    foreach pin $sinks {
      set a [get_property $pin arrival_max_rise]
      if {[string is double -strict $a] && abs($a) < 1e6} { lappend arr $a }
      set s [get_property $pin slew_max_rise]
      if {[string is double -strict $s]} { lappend slews [list [get_full_name $pin] $s] }
    }
    set arr [lsort -real $arr]
    set slews [lsort -real -index 1 $slews]
    set n [llength $slews]
    set over 0
    foreach p $slews { if {[lindex $p 1] > 100.0} { incr over } }
    puts [format "%s %s: insertion %.1f to %.1f skew %.1f; clock-pin slew SS median %.1f max %.1f (%s), over 100 ps %d" \
      $tag $clock [lindex $arr 0] [lindex $arr end] [expr {[lindex $arr end] - [lindex $arr 0]}] \
      [lindex $slews [expr {$n/2}] 1] [lindex $slews end 1] [lindex $slews end 0] $over]
  }
  report_worst_slack -max
  report_worst_slack -min
}

puts "leaf guides before:[layer_len $leaf]"
puts "upper guides before:[layer_len $upper]"
figures before

# leaf nets routed again with the clock layers
global_route -start_incremental
foreach net $leaf {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      $it disconnect
      $it connect $net
      break
    }
  }
}
set_routing_layers -signal ${leaf_min}-M7 -clock M4-M7
global_route -end_incremental -congestion_report_file $out/cong1.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
puts "overflow report after: [expr {[file exists $out/cong1.rpt] ? [file size $out/cong1.rpt] : 0}] bytes"
puts "leaf guides after:[layer_len $leaf]"
puts "upper guides after:[layer_len $upper]"
figures after
write_db $out/exp.odb
