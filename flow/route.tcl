source [file join [file dirname [info script]] setup.tcl]
# detailed routing runs on eight threads, pinned so that a run repeats
set_thread_count 8
read_design global_route
source [file join [file dirname [info script]] route_layers.tcl]
set ::clock_tree_built 1
read_constraints

# slew and capacitance left by the hold buffers of the global route stage, repaired on global route parasitics
estimate_parasitics -global_routing
puts "before design repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
set congestion_report $flow_out/reports/congestion_route.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "incremental global route left overflow, see $congestion_report, so detailed routing is not started"
}
estimate_parasitics -global_routing
puts "after design repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# decap and fill ahead of the router
# decap cells placed after routing can break spacing to the wires, so fill goes in first
# the placer fills each gap with cells of the implant of its neighbours, so every threshold flavour is offered
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage fill

# clock trunk rule
# the tree's trunk rule doubles the minimum width, but each routing layer's width table goes from the minimum
# straight to five times it (M2 and M3: 0.018, 0.090; M4 and M5: 0.024, 0.120; M6 and M7: 0.032, 0.160 um),
# so junctions on the trunk wires break the rectangle-only rule: 80 of the 82 markers that run 08's first detailed
# routing reported after its eighth iteration were on the seven trunk nets. The trunk keeps double spacing at the
# minimum width.
create_ndr -name clock_trunk_spacing -spacing {*2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    assign_ndr -ndr clock_trunk_spacing -net [$net getName]
    incr trunk_nets
  }
}
if {$trunk_nets == 0} {
  error "no net carries the clock tree's trunk rule"
}
puts "clock trunk nets moved to double spacing at the minimum width: $trunk_nets"

# detailed route, on the layers that flow/route_layers.tcl gives (M2 to M7, clock nets M4 to M7)
# the marker report is also written every fourth iteration, so a run that stalls shows where its markers lie
detailed_route \
  -output_drc $flow_out/reports/route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 32 \
  -verbose 1
save_stage route
write_verilog $flow_out/route.v
