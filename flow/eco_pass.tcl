source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# Threshold-flavour pass on the ECO's database, with the constraints read after the parasitics
# The port budgets take their reference pin from at_mean_arrival (constraints/common.sdc), which picks the register
# whose clock arrives nearest the clock's mean when the constraints are read. The ECO stage reads them before it
# extracts, when its arrivals have no wire delay, and run 12's ECO took a reference pin 26 ps earlier than the one
# that the sign-off command picks on extracted wires: the ECO read setup +7.0 ps at SS where the sign-off command read
# -1.3 ps (pkt_out_ready to pkt_out_data[103]_reg). This stage extracts first, then reads the constraints, and runs
# the ECO's threshold pass again. As in the ECO, the swaps are written to a file in a session that extracts, and put
# onto the unextracted database in a second session (ECO_STEP=apply), since extraction removes the router's patches.

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "apply"} {
  read_design eco
  set patches_before [patch_count]
  set wired_before [llength [wired_nets]]
  global_route -start_incremental
  set applied [apply_swaps $flow_out/eco_pass_swaps.txt]
  if {[patch_count] != $patches_before || [llength [wired_nets]] != $wired_before} {
    error "ECO pass: applying the swaps changed the wires ([patch_count] patches, [llength [wired_nets]] routed nets)"
  }
  puts "ECO pass: $applied threshold swaps applied to the ECO's database; $patches_before patches and $wired_before routed nets kept"
  save_stage eco_pass
  exit
}

set stage_start [clock seconds]
read_design eco
source [file join [file dirname [info script]] route_layers.tcl]
set ::clock_tree_built 1

# extraction, the one set of rules annotated at both corners, and then the constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $flow_out/eco_pass.spef
foreach corner $corners {
  read_spef -corner $corner $flow_out/eco_pass.spef
}
read_constraints
foreach clock {core_clk cell_clk} {
  foreach name [array names ::clock_arrival::chosen $clock,*] {
    puts "ECO pass: $clock port budgets referenced to [lindex [split $name ,] 1]"
  }
}

proc report_stage {title} {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_stage "ECO database, constraints read on extracted wires"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# the incremental global route is started only so that the router's callbacks have a state, and never ended
global_route -start_incremental
puts "ECO pass: [setup_by_flavour 5 5 4] cells to a faster flavour for setup"
puts "ECO pass: [hold_by_flavour 10 4] cells to a slower flavour for hold"
puts "ECO pass: [slew_by_flavour 5] drivers to a faster flavour for slew"

set handle [open $flow_out/eco_pass_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    close $handle
    error "ECO pass: cell $name was added in the pass"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before $name] ne $master} {
    puts $handle "$name $master"
    incr swaps
  }
}
close $handle
if {[dict size $masters_before] != [llength [$block getInsts]]} {
  error "ECO pass: the pass removed cells"
}
puts "ECO pass: $swaps threshold swaps written to $flow_out/eco_pass_swaps.txt"
# the closing report reads the parasitics again, as the ECO stage does: without that, run 12's first pass session
# read setup -476 ps after its swaps, where each swap's own check had read its endpoint above the margin (the cause
# was not traced; the final stage extracts the database again in any case)
foreach corner $corners {
  read_spef -corner $corner $flow_out/eco_pass.spef
}
report_stage "after the pass"
puts [format "ECO pass: stage took %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
