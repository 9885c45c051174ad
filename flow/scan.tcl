proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# a first stage samples a reset pin or a register of the other clock
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_rst_n cell_rst_n}} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [clock_root $clock] ni [list $domain ""]} {
      return 1
    }
  }
  return 0
}

proc swap_scan_flops {} {
  # scan insertion by odb: this swap runs before placement, and stitch_scan_chains by location after it
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    set name [$inst getName]
    # synchroniser first stages stay out of the chains, so no scan path ends on one
    if {[string match {*sync*.meta*} $name] || [is_first_stage $inst $domain]} {
      lappend kept [$inst getName]
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    # SI is tied to the flop's own output until the chains are stitched, so it adds no net for the placer
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan flops $swapped, synchroniser first stages left out [llength $kept]"
  foreach name $kept {
    puts "  $name"
  }
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  # bus bits are stored with escaped brackets
  set input_port [$block findBTerm "scan_in\\\[$index\\\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input_port getName]]
    $input_port connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the output port leaves its tie cell for the last flop of the chain
  set port [$block findBTerm "scan_out\\\[$index\\\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# chains run up the west half of a strip and down its east half, so both ends sit at the south edge
proc order_strip {flops} {
  set by_x [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [dict create core_clk {} cell_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    dict lappend domains $domain [list $inst [lindex [$inst getLocation] 0]]
  }

  # chains 0 to 9 on core_clk, 10 and 11 on cell_clk
  set chain 0
  foreach {domain count} {core_clk 10 cell_clk 2} {
    set flops [lmap entry [lsort -real -index 1 [dict get $domains $domain]] {lindex $entry 0}]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$total * $strip / $count}]
      set last [expr {$total * ($strip + 1) / $count - 1}]
      set members [order_strip [lrange $flops $first $last]]
      stitch_chain $chain $members
      puts "chain $chain $domain [llength $members] flops"
      incr chain
    }
  }
}
