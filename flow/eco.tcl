source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# second session: the threshold pass's swaps applied to the routed database as the router saved it
# extraction removes the router's patches from the wires it reads (run 11: 155,930 patch shapes in run 10's ECO
# database, none in run 11's, which was saved after extraction and failed the routing and DRC checks), so the
# first session saves the routed database before it extracts, and the swaps go onto that copy here
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "apply"} {
  read_design eco_routed
  set patches_before [patch_count]
  set wired_before [llength [wired_nets]]
  global_route -start_incremental
  set applied [apply_swaps $flow_out/eco_swaps.txt]
  if {[patch_count] != $patches_before || [llength [wired_nets]] != $wired_before} {
    error "ECO: applying the swaps changed the wires ([patch_count] patches, [llength [wired_nets]] routed nets)"
  }
  puts "ECO: $applied threshold swaps applied to the routed database; $patches_before patches and $wired_before routed nets kept"
  save_stage eco
  exit
}

read_design route
source [file join [file dirname [info script]] route_layers.tcl]
set ::clock_tree_built 1
set stage_start [clock seconds]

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

proc report_time {step start} {
  puts [format "ECO: %s took %.1f min" $step [expr {([clock seconds] - $start) / 60.0}]]
}

extract_and_read route
# the constraints come after the parasitics: the port budgets' reference pin (at_mean_arrival in
# constraints/common.sdc) is picked on the arrivals when they are read, and before extraction those arrivals have no
# wire delay (run 12: a reference pin 26 ps earlier than the sign-off command's, setup +7.0 ps here against -1.3 ps)
read_constraints
report_stage "routed, before the ECO"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# snapshot of cells and connections
# a threshold swap keeps the pin shapes, so a cell counts as changed only if it moved or its pins did
proc pin_shapes {master} {
  if {![info exists ::pin_shapes($master)]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::pin_shapes($master) [lsort $shapes]
  }
  return $::pin_shapes($master)
}

proc cell_state {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [pin_shapes [$inst getMaster]]
}

proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  lsort $terminals
}

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_terminals $net]
}

proc cell_changed {inst} {
  set name [$inst getName]
  expr {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [cell_state $inst]}
}

# timing repair on extracted parasitics
set repair_start [clock seconds]
remove_fillers
global_route -start_incremental
# long nets over 85% of the slew limit on their routed wires get a buffer for their far loads
# (run 10: the banks' write-data nets rose from under the design repair's margin on its estimates to 379 ps routed)
puts "ECO: [split_slow_nets [slow_pins 0.85] BUFx6f_ASAP7_75t_L] slow nets split"
# Scan-enable nets are split from half the limit, because the reroute below can change a long net's tree: run 20's
# took net9689 (71 SE pins, 13.3 fF of wire before and after) from 47 to 87 ps of Elmore delay at its far pins and
# to 344 ps of slew at FF. They carry a static level, so a split costs no timing in either mode.
puts "ECO: [split_slow_nets [slow_pins 0.5 SE] BUFx6f_ASAP7_75t_L] scan-enable nets split"
# the margins cover the step that routing every net again makes: on run 09 a round with margins of 0 and 5 ps reached
# setup -6.4 ps and hold -8.5 ps after the reroute
repair_design -slew_margin 10 -cap_margin 10
# no buffer removal in the incremental window, as in flow/global_route.tcl (GRT-0228 after a removal taken back)
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 5
report_time "timing repair" $repair_start

# legalisation of new and resized cells only
# every other cell is locked, so no placed cell moves and the guides of unchanged nets stay valid
set place_start [clock seconds]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins were added, removed, moved or changed
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  if {![cell_changed $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terminals $net]} {
    dict set touched $name $net
  }
}
set clock_touched 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_touched
    puts "ECO: clock net $name touched"
  }
}
puts "ECO: $changed_cells cells added, moved or changed; [dict size $touched] nets touched ($clock_touched clock nets)"

set congestion_report $flow_out/reports/congestion_eco.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "incremental global route left overflow, see $congestion_report"
}

# fill again
# unchanged gaps get the same fill as before, since the placer fills each gap on its own
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# every signal net is routed again along its guides
# the router breaks when it starts from kept wires (1.58 million markers a quarter into its first pass, with or without
# guides on the kept nets), so no wire is kept. Unchanged nets keep the guides of the routing stage.
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: wires of $rewired signal nets removed for routing"
write_db $flow_out/eco_placed.odb
report_time "placement, global route and fill" $place_start

# detailed route, on eight threads, pinned so that a run repeats
set_thread_count 8
set route_start [clock seconds]
detailed_route \
  -output_drc $flow_out/reports/eco_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 32 \
  -verbose 1
set markers [detailed_route_num_drvs]
puts "ECO: $markers markers after detailed routing"
report_time "detailed routing" $route_start
if {$markers > 0} {
  write_db $flow_out/eco_markers.odb
  error "ECO routing left $markers markers, see $flow_out/reports/eco_drc.rpt"
}

# saved ahead of extraction, which removes the router's patches from the wires in this session
write_db $flow_out/eco_routed.odb
extract_and_read eco
report_stage "after routing again"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# repair on the new routed wires by threshold flavour only: the flavours of a cell share its footprint and pins,
# so no wire moves and nothing is routed again (run 10's ECO database: 7 such swaps took setup from -23.7 to +8.4 ps)
# the pass swaps cells itself and never ends the incremental global route, since both the resizer's repair and the
# end of an incremental global route remove the detailed wires of the nets they touch (run 11's first ECO: 16 nets
# left without wires)
set swap_start [clock seconds]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_terminals $net]
}
set wired_before [wired_nets]
global_route -start_incremental
puts "ECO: [setup_by_flavour 5 5 4] cells to a faster flavour for setup"
puts "ECO: [hold_by_flavour 10 4] cells to a slower flavour for hold"
puts "ECO: [slew_by_flavour 5] drivers to a faster flavour for slew"
set changed 0
foreach inst [$block getInsts] {
  if {[cell_changed $inst]} {
    incr changed
    puts "ECO: [$inst getName] moved or changed its pins in the threshold pass"
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terminals $net]} {
    incr changed
    puts "ECO: net $name changed in the threshold pass"
  }
}
set wired_after [dict create]
foreach name [wired_nets] {
  dict set wired_after $name 1
}
foreach name $wired_before {
  if {![dict exists $wired_after $name]} {
    incr changed
    puts "ECO: net $name lost its wire in the threshold pass"
  }
}
if {$changed > 0} {
  error "ECO: the threshold pass changed $changed cells or nets"
}
report_time "threshold pass" $swap_start
# the swaps, for the second session (ECO_STEP=apply), which puts them onto the routed database
set handle [open $flow_out/eco_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before [$inst getName]] ne $master} {
    puts $handle "[$inst getName] $master"
    incr swaps
  }
}
close $handle
puts "ECO: $swaps threshold swaps written to $flow_out/eco_swaps.txt"

# the wires are those just extracted, so their parasitics are read again rather than extracted again
foreach corner $::corners {
  read_spef -corner $corner $::flow_out/eco.spef
}
report_stage "after the ECO"

set handle [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $handle] line peak
close $handle
puts [format "ECO: peak memory %.1f GB" [expr {$peak / 1048576.0}]]
report_time "stage" $stage_start
