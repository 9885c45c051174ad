source [file join [file dirname [info script]] setup.tcl]
# the ECO's detailed routing runs on eight threads, pinned so that a run repeats
set_thread_count 8
read_design route
source [file join [file dirname [info script]] route_layers.tcl]
set ::clock_tree_built 1
read_constraints

# extraction of the routed wires, the one set of rules annotated at both corners
proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::flow_out/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::flow_out/$name.spef
  }
}

proc report_stage {title} {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_and_read route
report_stage "routed, before the ECO"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# where every cell stands before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# the edits: timing repair on extracted parasitics, new cells legalised into the gaps that fill leaves
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# a net whose pins were added, moved or changed loses its wires, so the router connects it again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed cells added, moved or changed; wires of $destroyed of [dict size $touched] nets removed"

set congestion_report $flow_out/reports/congestion_eco.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "incremental global route left overflow, see $congestion_report"
}

# fill again, then route what the edits opened
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route \
  -output_drc $flow_out/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
save_stage eco

extract_and_read eco
report_stage "after the ECO"
