proc macro_row {block} {
  set intervals {}
  set y0 1e12
  set y1 -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lappend intervals [list [$box xMin] [$box xMax]]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  # macros that share a column (the stacked link memories) are one interval
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
    } else {
      lappend merged [list $a $b]
    }
  }
  list [expr {int($y0)}] [expr {int($y1)}] $merged
}

# the channel of a point inside the row (0 west of the first macro), or N or S in the strips
proc row_zone {row x y} {
  lassign $row y0 y1 intervals
  if {$y > $y1} {
    return N
  }
  if {$y < $y0} {
    return S
  }
  set zone 0
  foreach interval $intervals {
    if {$x >= [lindex $interval 1]} {
      incr zone
    }
  }
  return $zone
}

proc zone_centre {row zone die_x1} {
  lassign $row y0 y1 intervals
  set west [expr {$zone == 0 ? 0 : [lindex $intervals [expr {$zone - 1}] 1]}]
  set east [expr {$zone == [llength $intervals] ? $die_x1 : [lindex [lindex $intervals $zone] 0]}]
  expr {($west + $east) / 2}
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc channel_entries {entry_master} {
  # clock nets kept from crossing a macro inside the macro row. Inside the row only M6 runs east to west over the
  # macros, and the crossbars fill it, so the global router takes a clock net whose pins lie in two channels of the row
  # out to the north or south strip and back (run 12's trial: the cell_clk register tree's level-2 net 83 ps and bank
  # 4's read-return gate net 91 ps later than on estimates). Each group of a net's loads that lies in another channel of
  # the row than its driver gets a buffer of its own at the channel's end in the nearer strip, so the crossing runs in
  # the strip and the tree is balanced on the route it gets.
  set block [ord::get_db_block]
  set row [macro_row $block]
  lassign $row y0 y1 intervals
  set die_x1 [[$block getDieArea] xMax]
  set master [[ord::get_db] findMaster $entry_master]
  set added 0
  set nets_changed 0
  set clock_nets {}
  foreach inst [$block getInsts] {
    if {[is_clock_buffer $inst]} {
      set net [[$inst findITerm Y] getNet]
    } elseif {[is_clock_gate $inst]} {
      set net [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$net ne "NULL"} {
      lappend clock_nets [list $net $inst]
    }
  }
  foreach entry $clock_nets {
    lassign $entry net driver
    set output [expr {[is_clock_gate $driver] ? [$driver findITerm GCLK] : [$driver findITerm Y]}]
    lassign [iterm_point $output] dx dy
    set driver_zone [row_zone $row $dx $dy]
    if {$driver_zone in {N S}} {
      continue
    }
    set groups [dict create]
    foreach iterm [loads $net] {
      lassign [iterm_point $iterm] x y
      set zone [row_zone $row $x $y]
      if {$zone in {N S} || $zone == $driver_zone} {
        continue
      }
      dict lappend groups $zone [list $x $y $iterm]
    }
    if {[dict size $groups] == 0} {
      continue
    }
    incr nets_changed
    dict for {zone group} $groups {
      set cy [expr {[::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      # the entry stands in the strip nearer to the group, at the channel's middle
      set x [zone_centre $row $zone $die_x1]
      set y [expr {$cy > ($y0 + $y1) / 2 ? $y1 + 1000 : $y0 - 1500}]
      set name clkchan_$::clock_channel_index
      incr ::clock_channel_index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set entry_net [odb::dbNet_create $block ${name}_net]
      $entry_net setSigType CLOCK
      [$buffer findITerm Y] connect $entry_net
      [$buffer findITerm A] connect $net
      foreach p $group {
        set iterm [lindex $p 2]
        $iterm disconnect
        $iterm connect $entry_net
      }
      incr added
    }
  }
  global_connect
  puts "channel entries: $added buffers on $nets_changed clock nets (macro row y [expr {$y0 / 1000.0}] to [expr {$y1 / 1000.0}] um, [llength $intervals] macro columns)"
}
set ::clock_channel_index 0

# targeted form: only the listed nets (those that the global router lengthened), and by moving their driver, not by
# adding a level: into the loads' channel when they share one, else into the strip nearer to them
proc channel_moves {names} {
  set block [ord::get_db_block]
  set row [macro_row $block]
  lassign $row y0 y1 intervals
  set moved 0
  set into_channel 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "channel moves: no net $name"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set zones {}
    set xs {}
    set ys {}
    foreach iterm [loads $net] {
      lassign [iterm_point $iterm] x y
      lappend xs $x
      lappend ys $y
      set zone [row_zone $row $x $y]
      if {$zone ni $zones} {
        lappend zones $zone
      }
    }
    set cx [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inst [$driver getInst]
    if {[llength $zones] == 1 && [lindex $zones 0] ni {N S}} {
      $inst setLocation $cx $cy
      incr into_channel
    } else {
      set y [expr {$cy > ($y0 + $y1) / 2 ? $y1 + 1000 : $y0 - 1500}]
      $inst setLocation $cx $y
    }
    incr moved
  }
  puts "channel moves: $moved drivers moved, $into_channel of them into their loads' channel"
}
