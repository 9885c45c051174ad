proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc is_clock_buffer {inst} {
  string match BUF* [master_name $inst]
}

proc is_clock_gate {inst} {
  string match ICG* [master_name $inst]
}

proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# clock pins below a net, through buffers and gates
proc sinks_below {net} {
  set result {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[is_clock_gate $inst]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend result "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $result
}

proc remove_delay_buffers {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [loads $output] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

proc remove_unloaded_buffers {block} {
  set total 0
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst] || [string match clkload* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
      }
      if {[llength [loads $output]] == 0 && [$output getSigType] eq "CLOCK"} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        incr total
      }
    }
  }
  return $total
}

# nets of the ungated tree that may take a branch, and the branches on it
# a branch is a clock gate, a memory buffer, or a buffer that drives sinks only.
# Nets of the first levels are left out, because a spur there delays every sink of the clock.
proc tree_branches {root min_level} {
  set nets {}
  set branches {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        # the cell port's branch is balanced as one, so that its registers stay together
        if {[$inst getName] eq "cell_port_clock"} {
          lappend branches [list $inst [$inst findITerm A] $output]
          continue
        }
        set leaf 1
        foreach load [loads $output] {
          set load_inst [$load getInst]
          if {[is_clock_buffer $load_inst] || [is_clock_gate $load_inst]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend branches [list $inst [$inst findITerm A] $output]
        } else {
          lappend pending $output
        }
      } elseif {[is_clock_gate $inst]} {
        lappend branches [list $inst [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
      }
    }
    if {$driver ne "" && [regexp {^clkbuf_(leaf_|[0-9]+_)} [$driver getName] all level]} {
      if {$level eq "leaf_" || [string trimright $level _] >= $min_level} {
        lappend nets [list $net $driver [arrival [$driver getName]/Y] [$driver getLocation] [llength [loads $net]]]
      }
    }
  }
  list $nets $branches
}

proc nearest_net {nets x y} {
  set nearest ""
  set nearest_distance 1e30
  foreach entry $nets {
    lassign $entry net driver value location
    lassign $location driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  return $nearest
}

# moves each branch whose sinks miss the target by more than the tolerance to the tree net within reach whose arrival,
# with the spur and the branch's own delay added, comes nearest the target
proc balance_branches {root target tolerance memory_lead min_level reach} {
  set block [ord::get_db_block]
  lassign [tree_branches [$block findNet $root] $min_level] nets branches
  set moved 0
  set added [dict create]
  foreach branch $branches {
    lassign $branch inst input output
    set input_arrival [arrival "[$inst getName]/[[$input getMTerm] getName]"]
    set values [lsearch -all -inline -not [lmap pin [sinks_below $output] {arrival $pin}] {}]
    if {$input_arrival eq "" || [llength $values] == 0} {
      continue
    }
    set subtree [expr {[median $values] - $input_arrival}]
    set wanted $target
    if {[string match memory_clock_* [$inst getName]]} {
      set wanted [expr {$target - $memory_lead}]
    }
    set error [expr {$input_arrival + $subtree - $wanted}]
    if {abs($error) < $tolerance} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_cost [expr {abs($error)}]
    foreach entry $nets {
      lassign $entry net driver net_arrival location fanout
      if {$net_arrival eq "" || $net eq $output} {
        continue
      }
      lassign $location driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
      if {$distance > $reach} {
        continue
      }
      # spur delay in ps from its length in um, fitted to the M5 estimate
      set spur [expr {0.2 * $distance + 0.004 * $distance * $distance}]
      set extra 0
      if {[dict exists $added $net]} {
        set extra [dict get $added $net]
      }
      set cost [expr {abs($net_arrival + $spur + $subtree - $wanted) + 0.05 * $distance + max(0, $fanout + $extra - 10) + 2.0 * $extra}]
      if {$cost < $best_cost - 3.0} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best ne "" && $best ne [$input getNet]} {
      $input disconnect
      $input connect $best
      dict incr added $best
      incr moved
    }
  }
  return $moved
}

proc report_sink_spread {root} {
  set block [ord::get_db_block]
  set values [lsort -real [lsearch -all -inline -not [lmap pin [sinks_below [$block findNet $root]] {arrival $pin}] {}]]
  set count [llength $values]
  puts [format "%s: %d clock pins, 5%% %.1f, median %.1f, 95%% %.1f, latest %.1f ps" $root $count \
    [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
}


# registers of the cell port on port paths: the ends of paths from its input pins and the starts of paths to its
# output pins, through any logic. The sign-off clock check holds these within 50 ps of the clock's mean arrival.
proc cell_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set visited [dict create]
  set pending {}
  # forward from the input pins, backward from the output pins, through logic up to the registers
  foreach bterm [$block getBTerms] {
    if {![string match cell_* [$bterm getName]] || [$bterm getName] eq "cell_clk" || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $direction,[$net getName]]} {
      continue
    }
    dict set visited $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($direction eq "forward") == [$iterm isOutputSignal]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
          continue
        }
        if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
          lappend pending [list [$other getNet] $direction]
        }
      }
    }
  }
  return [dict values $registers]
}

# the cell port's port registers on a branch of their own, so that the tree builder gives them one compact tree at the
# east edge. In run 09 the register tree's root stood at x = 200 um, pulled west by the receive drop counters, and 24
# port registers at the edge hung on a 55 um branch that routed 90 ps late against the clock's mean.
# A port register that placement pulled away from the edge (the xoff samples, towards their core-side synchroniser)
# goes back beside its pin first; its crossing to the core domain is bounded by the 900 ps crossing limit.
proc cell_port_branch {master_name} {
  set block [ord::get_db_block]
  set clock_net [$block findNet cell_clk]
  set registers {}
  foreach inst [cell_port_registers] {
    if {[[$inst findITerm CLK] getNet] eq $clock_net} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "no cell port registers found on cell_clk"
  }
  set xs [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 0}]]
  set median_x [lindex $xs [expr {[llength $xs] / 2}]]
  set moved 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    if {$median_x - $x > 40000} {
      $inst setLocation $median_x $y
      incr moved
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $registers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] cell_port_clock]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block cell_port_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  foreach inst $registers {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  global_connect
  puts "cell port registers on their own branch: $count, moved to the edge: $moved"
}

# leaves split where their sinks spread wide
# a leaf net of 10 to 17 clock pins over 40 to 75 um of half perimeter reached 60 to 160 ps of clock-pin slew at TT in
# run 09 (limit 60 ps); each such leaf is cut along its long side into parts of at most 'span' um, each part driven by
# a buffer of the leaf's own kind from the same parent net, so that every sink keeps its depth in the tree
proc split_wide_leaves {span move} {
  set block [ord::get_db_block]
  set span_dbu [expr {$span * 1000}]
  set added 0
  set split 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || ![regexp {^(clkbuf|cell_port_clock)} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [loads $output]
    set leaf 1
    foreach iterm $sinks {
      set load [$iterm getInst]
      if {[is_clock_buffer $load] || [is_clock_gate $load] || [[$load getMaster] getType] eq "BLOCK"} {
        set leaf 0
      }
    }
    if {!$leaf || [llength $sinks] < 4} {
      continue
    }
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span_dbu} {
      # a leaf driver that stands away from its sinks (42 um for one read-return leaf of run 09) moves to their centre
      set cx [expr {round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set cy [expr {round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      lassign [$inst getLocation] dx dy
      if {abs($dx - $cx) + abs($dy - $cy) > $move * 1000} {
        $inst setLocation $cx $cy
        incr ::clock_leaves_moved
      }
      continue
    }
    set parts [expr {min(4, int(ceil(double($width + $height) / $span_dbu)))}]
    set parts [expr {min($parts, [llength $points] / 2)}]
    # the parent net takes at most 10 loads, since a split on a full parent made its other leaves late
    # (a read-return parent with 20 loads put its sinks 30 ps behind the rest of the tree)
    set input_net [[$inst findITerm A] getNet]
    set parts [expr {min($parts, 1 + max(0, 10 - [llength [loads $input_net]]))}]
    if {$parts < 2} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set count [llength $points]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $points [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
      set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]]] / [llength $group])}]
      set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]]] / [llength $group])}]
      if {$part == 0} {
        $inst setLocation $cx $cy
        continue
      }
      set name clksplit_$::clock_split_index
      incr ::clock_split_index
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $input_net
      foreach p $group {
        set iterm [lindex $p 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    incr split
  }
  global_connect
  puts "wide leaves split: $split, buffers added: $added, leaf drivers moved to their sinks: $::clock_leaves_moved"
}
set ::clock_split_index 0
set ::clock_leaves_moved 0

# sinks that the builder left on a long net of the upper tree
# in run 09 a receive drop register hung on an 86 um net between levels and saw 160 ps of clock-pin slew at TT;
# such a sink moves to the nearest leaf below the same net, one buffer deeper, as its neighbours are
proc sinks_off_long_nets {span} {
  set block [ord::get_db_block]
  set span_dbu [expr {$span * 1000}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || ![regexp {^(clkbuf|cell_port_clock)} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set leaves {}
    set sinks {}
    foreach iterm [loads $output] {
      set load [$iterm getInst]
      if {[is_clock_buffer $load]} {
        set below [[$load findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend leaves [list $load $below]
        }
      } elseif {![is_clock_gate $load] && [[$load getMaster] getType] ne "BLOCK" && ![string match clkload* [$load getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $leaves] == 0 || [llength $sinks] == 0} {
      continue
    }
    set box [$output getTermBBox]
    if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] <= $span_dbu} {
      continue
    }
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 1e30
      foreach entry $leaves {
        lassign $entry load below
        lassign [$load getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $below
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "sinks moved off long tree nets: $moved"
}

# the builder's single root buffer under each clock gate removed
# it drives only the gate's next level, and its 30 to 40 ps made the balancer clock the gate that much earlier: in run 09
# the context gates were clocked at 172 ps against enables launched at 355 ps, and their enables missed setup by 79 ps.
# Without it the gate drives the next level itself and the balancer hangs the gate that much later in the tree.
proc remove_gate_root_buffers {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set gate_loads [loads $gated]
    if {[llength $gate_loads] != 1} {
      continue
    }
    set buffer [[lindex $gate_loads 0] getInst]
    if {![is_clock_buffer $buffer] || ![string match clkbuf_0_* [$buffer getName]]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [loads $output]] > 8} {
      continue
    }
    foreach iterm [loads $output] {
      $iterm disconnect
      $iterm connect $gated
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# early branches lifted by delay buffers
# the balancer moves a branch only onto a tree net within its reach, and at the west edge no net was late enough:
# run 19's clock stage left ungated leaves of the packet input, the segmenter and two memories 232 to 255 ps at SS,
# against gated branches up to 336 ps (104 ps of spread), and its routed tree kept most of it (96 ps at sign-off).
# Each pass measures every sink, sets the floor at the clock's latest arrival less the window, and puts one buffer
# between each branch that has a sink below the floor and the net that feeds it, as long as the branch's latest sink
# stays a step under the clock's latest arrival. The buffers take names clkdelay_N, so that the balancer never hangs
# a branch on their nets.
proc lift_early_branches {root window passes min_level master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set values [lsearch -all -inline -not [lmap pin [sinks_below [$block findNet $root]] {arrival $pin}] {}]
    set latest [tcl::mathfunc::max {*}$values]
    set floor [expr {$latest - $window}]
    lassign [tree_branches [$block findNet $root] $min_level] nets branches
    set lifted 0
    foreach branch $branches {
      lassign $branch inst input output
      set values [lsearch -all -inline -not [lmap pin [sinks_below $output] {arrival $pin}] {}]
      if {[llength $values] == 0} {
        continue
      }
      set values [lsort -real $values]
      if {[lindex $values 0] >= $floor || [lindex $values end] > $latest - 15.0} {
        continue
      }
      set name clkdelay_$::clock_delay_index
      incr ::clock_delay_index
      set buffer [odb::dbInst_create $block $master $name]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set feed [$input getNet]
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      incr lifted
    }
    global_connect
    puts [format "%s lift pass %d: latest %.1f ps, floor %.1f ps, %d branches lifted" $root $pass $latest $floor $lifted]
    incr total $lifted
    if {$lifted == 0} {
      break
    }
  }
  return $total
}
set ::clock_delay_index 0
