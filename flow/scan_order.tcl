proc clock_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan flop [$inst getName] has no clock driver"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the scan inputs and the chain's output buffer or port behind a net, through the buffers that repair put on the link
proc scan_loads {net} {
  set flops {}
  set ends {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {[string match port_buffer_* [$inst getName]]} {
          foreach bterm [$output getBTerms] {
            lappend ends $iterm
          }
        } elseif {$output ne "NULL"} {
          lappend pending $output
          lappend buffers $inst
        }
      }
    }
  }
  list $flops $ends $buffers
}

proc chain_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\\\[$index\\\]"] getNet]
  set start $net
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
    set start [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set flops {}
  set net $start
  while {1} {
    lassign [scan_loads $net] next ends buffers
    lappend ::scan_link_buffers {*}$buffers
    if {[llength $next] + [llength $ends] != 1} {
      error "chain $index: [llength $next] scan inputs and [llength $ends] chain ends behind net [$net getName]"
    }
    if {[llength $ends] == 1} {
      return [list $start $flops [lindex $ends 0]]
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

proc nearest_first {items origin} {
  set order {}
  set point $origin
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $point [lindex $items $i 1]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set point [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc reorder_scan_chains {chains} {
  # the chains are ordered by clock leaf: neighbours on one leaf net see the same clock edge, so their scan link needs
  # no hold buffer; between leaves it often does (run 08's clock stage: none of 3,060 links within a leaf took a hold
  # buffer, and 10,553 of 17,272 across leaves did)
  set block [ord::get_db_block]
  set ::scan_link_buffers {}

  # the scan ports' own nets are held against the repairs, and are freed while the chains are stitched
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[string match scan_* [$bterm getName]] && $net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }

  set links 0
  set leaf_links 0
  for {set index 0} {$index < $chains} {incr index} {
    lassign [chain_members $index] start flops end

    # leaves in the order of their flops' mean place in the stitched chain, which follows the strip, and flops within a
    # leaf nearest first; a nearest-first tour over the leaves left long jumps that loaded flop outputs
    set groups [dict create]
    set places [dict create]
    set place 0
    foreach flop $flops {
      set leaf [[clock_leaf $flop] getName]
      dict lappend groups $leaf $flop
      dict lappend places $leaf $place
      incr place
    }
    set leaves {}
    dict for {leaf members} $groups {
      set indices [dict get $places $leaf]
      lappend leaves [list $leaf [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}]]
    }
    set port_box [[$block findBTerm "scan_in\\\[$index\\\]"] getBBox]
    set point [list [$port_box xMin] [$port_box yMin]]
    set order {}
    foreach entry [lsort -real -index 1 $leaves] {
      set members [lmap flop [dict get $groups [lindex $entry 0]] {list $flop [inst_centre $flop]}]
      set sorted [nearest_first $members $point]
      lappend order {*}$sorted
      set point [inst_centre [lindex $sorted end]]
    }

    # stitch in the new order
    set previous $start
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $end disconnect
    $end connect $previous
    incr links [llength $order]
    incr leaf_links [expr {[llength $order] - [dict size $groups]}]
    puts "scan chain $index: [llength $order] flops on [dict size $groups] clock leaves"
  }
  puts "scan links within a leaf: $leaf_links of $links"
  foreach net $held {
    $net setDoNotTouch 1
  }

  # buffers left without loads on the old links
  set removed 0
  # the candidates go in the order of their names: sorted as handles they followed the heap addresses, so the deleted
  # instances' ids were reused in another order by each run and every later stage saw the nets in another order
  set candidates [lmap entry [lsort -unique -index 0 [lmap inst $::scan_link_buffers {list [$inst getName] $inst}]] {lindex $entry 1}]
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $candidates {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
    set candidates $kept
  }
  puts "scan link buffers removed: $removed of [llength [lsort -unique [lmap inst $::scan_link_buffers {$inst getName}]]]"
}
