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

# Clock skew by flavour: while a clock's skew at SS is over the target, the clock-tree cell nearest above its earliest
# sink goes to a slower flavour (SL to L, L to R; the tree's buffers are SLVT, its gates LVT), and the cell above
# that when the nearest has no slower flavour left or the swap does not lower the skew. A flavour swap keeps the
# footprint and the pins, so no wire moves. Run 13's routed tree read core_clk skew 81.2 ps at SS against 80 ps, with
# its earliest register 28 ps ahead of the tenth percentile. Sinks and arrivals are those of scripts/check_clock.tcl:
# register clock pins and, for core_clk, the memories' clock pins, at the late rising arrival (SS, the slower corner).
# A swap is kept only if the skew goes down, the latest arrival does not rise, and every pin on the swapped cell's
# output net stays at or under the slew bound at SS. Run 19's step took the gated tree's root from SL to R for a gain
# under 0.1 ps, since its earliest and latest sinks both lay below it, and so raised the latest arrival from 334.1 to
# 354.3 ps, over the specification's 350 ps of insertion.
proc clock_sinks {clock} {
  set sinks [all_registers -clock $clock -clock_pins]
  if {$clock eq "core_clk"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sinks [get_pins [$inst getName]/clk]
      }
    }
  }
  return $sinks
}

proc clock_spread {sinks} {
  set first 1e9
  set last -1e9
  set early ""
  set late ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "ECO pass: clock pin [get_full_name $pin] has no arrival"
    }
    if {$arrival < $first} {
      set first $arrival
      set early [get_full_name $pin]
    }
    if {$arrival > $last} {
      set last $arrival
      set late [get_full_name $pin]
    }
  }
  return [list $first $early $last $late]
}

# the clock cells above a clock pin, nearest first, up to the clock port
proc clock_cells_above {pin_name levels} {
  set cells {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  for {set level 0} {$level < $levels} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG|INV|HB)} $master]} {
      break
    }
    lappend cells $inst
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set iterm $input
  }
  return $cells
}

proc output_net_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set out [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach pin [get_pins -of_objects [get_nets -of_objects $out]] {
      set slew [get_property $pin slew_max_rise]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc clock_skew_by_flavour {target slew_bound max_swaps} {
  set slower {SL L L R}
  set swapped 0
  foreach clock {core_clk cell_clk} {
    set sinks [clock_sinks $clock]
    lassign [clock_spread $sinks] first early last late
    puts [format "ECO pass: %s skew %.1f ps at SS, %s at %.1f ps to %s at %.1f ps" $clock [expr {$last - $first}] \
      $early $first $late $last]
    set tried [dict create]
    while {$last - $first > $target && $swapped < $max_swaps} {
      set kept 0
      foreach inst [clock_cells_above $early 4] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set vt [vt_of $master]
        if {[dict exists $tried $name] || ![dict exists $slower $vt]} {
          continue
        }
        if {![vt_swap $inst [dict get $slower $vt]]} {
          dict set tried $name 1
          continue
        }
        lassign [clock_spread $sinks] new_first new_early new_last new_late
        set slew [output_net_slew $inst]
        if {$new_last - $new_first < $last - $first && $new_last <= $last + 0.05 && $slew <= $slew_bound} {
          incr swapped
          set kept 1
          puts [format "ECO pass: clock, %s %s to %s: %s skew %.1f to %.1f ps, earliest %s at %.1f ps, slew on its net %.1f ps" \
            $name $master [[$inst getMaster] getName] $clock [expr {$last - $first}] [expr {$new_last - $new_first}] \
            $new_early $new_first $slew]
          lassign [list $new_first $new_early $new_last $new_late] first early last late
          break
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        dict set tried $name 1
      }
      if {!$kept} {
        break
      }
    }
    puts [format "ECO pass: %s skew %.1f ps at SS after the clock swaps (target %s ps)" $clock [expr {$last - $first}] $target]
  }
  return $swapped
}

# Early leaves by flavour: where the greedy step stops because many early sinks lie a fraction of a picosecond apart
# under sibling leaves, every clock cell that directly drives a sink below the floor (the latest arrival less the
# target) goes to a slower flavour, one step at a time, while its own earliest sink stays below the floor, and then
# the cells one and two levels above the sinks that are still below it. A swap is
# kept if neither the earliest nor the latest arrival of the clock gets worse and the cell's output net stays within
# the slew bound. Run 19's core_clk had 431 sinks under 258 ps, the floor below a latest arrival of 334.1 ps.
proc lift_early_leaves {target slew_bound max_swaps} {
  set slower {SL L L R}
  set swapped 0
  foreach clock {core_clk cell_clk} {
    set sinks [clock_sinks $clock]
    lassign [clock_spread $sinks] first early last late
    if {$last - $first <= $target} {
      continue
    }
    set floor [expr {$last - $target}]
    foreach level {1 2 3} {
      set leaves [dict create]
      foreach pin $sinks {
        if {[get_property $pin arrival_max_rise] < $floor} {
          set above [clock_cells_above [get_full_name $pin] $level]
          if {[llength $above] == $level} {
            dict lappend leaves [[lindex $above end] getName] $pin
          }
        }
      }
      foreach name [lsort [dict keys $leaves]] {
        set inst [[ord::get_db_block] findInst $name]
        set leaf_sinks [dict get $leaves $name]
        while {$swapped < $max_swaps} {
          set lowest 1e9
          foreach pin $leaf_sinks {
            set lowest [expr {min($lowest, [get_property $pin arrival_max_rise])}]
          }
          set master [[$inst getMaster] getName]
          set vt [vt_of $master]
          if {$lowest >= $floor || ![dict exists $slower $vt] || ![vt_swap $inst [dict get $slower $vt]]} {
            break
          }
          lassign [clock_spread $sinks] new_first new_early new_last new_late
          set slew [output_net_slew $inst]
          if {$new_first < $first - 0.05 || $new_last > $last + 0.05 || $slew > $slew_bound} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
            break
          }
          incr swapped
          lassign [list $new_first $new_early $new_last $new_late] first early last late
        }
      }
    }
    puts [format "ECO pass: %s skew %.1f ps at SS after lifting its early leaves, %s at %.1f ps to %s at %.1f ps" \
      $clock [expr {$last - $first}] $early $first $late $last]
  }
  return $swapped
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
# the clock first, since its swaps move arrivals that the setup and hold swaps then work on; 4 ps below the
# specification's 80 ps skew, and the clock pins' slew bound at SS 5 ps below the specification's 60 ps at TT
puts "ECO pass: [clock_skew_by_flavour 76 55 120] clock cells to a slower flavour for skew"
puts "ECO pass: [lift_early_leaves 76 55 200] early leaves to a slower flavour for skew"
puts "ECO pass: [setup_by_flavour 5 5 4] cells to a faster flavour for setup"
puts "ECO pass: [hold_by_flavour 10 4] cells to a slower flavour for hold"

# hold_by_flavour works on negative slack only, so it runs once more with the hold uncertainty of both clocks 5 ps
# over constraints/common.sdc's 8 ps, to keep 5 ps of hold where a slower flavour can give it; run 23's first pass
# left bank 7's write data at +2.99 ps at FF
foreach clock {core_clk cell_clk} {
  set_clock_uncertainty -hold 13 [get_clocks $clock]
}
puts "ECO pass: [hold_by_flavour 10 4] cells to a slower flavour for 5 ps of hold"
foreach clock {core_clk cell_clk} {
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}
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
