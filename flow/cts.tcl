source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
read_design place
read_constraints

# clock cells from the restricted list
set handle [open [file join [file dirname $::env(DONT_USE_FILE)] allowed.txt]]
set allowed [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx12f_ASAP7_75t_SL
set gate_master ICGx8DC_ASAP7_75t_L
set delay_master BUFx2_ASAP7_75t_SL
foreach cell [concat $tree_buffers $root_buffer $gate_master $delay_master] {
  if {$cell ni $allowed} {
    error "clock cell $cell is not in the restricted list"
  }
}

# the cell port's port registers on a branch of their own (see cell_port_branch)
cell_port_branch BUFx12f_ASAP7_75t_SL

# scan enable tree
# scan_en is held by case analysis, so the placement repair left its 20,000 loads on the port's own net, which stalls
# the global router and breaks the slew limit. The case analysis is lifted for one repair to buffer it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
read_constraints

# memory clock pins off the tree
# the tree builder gives the memories a macro tree of their own that is balanced against the registers only roughly,
# so their pins are joined to the register tree afterwards
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set pin [$inst findITerm clk]
    lappend memories $pin
    $pin disconnect
  }
}

# clock gate size
# synthesis maps every gate to ICGx1, which takes about 40 ps at SS into the root buffer of its branch. The largest
# LVT gate drives its branch: on run 19's clock-stage database, with ICGx4, the gates of the TX FIFO storage, the
# segmenter's cell queues and the read-return banks took 63 to 70 ps at SS into 8 buffers over 65 um, and their
# registers were the clock's latest (up to 336 ps); ICGx8DC took the cell queue 3 registers from 322-330 to 291-299 ps.
set master [[ord::get_db] findMaster $gate_master]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    $inst swapMaster $master
  }
}

# register tree
# leaf clusters of at most 10 pins within 30 um: with the builder's own choice (10 pins, 50 um) run 09's gated leaves
# reached 60 to 160 ps of clock-pin slew at TT on routed wires, against the limit of 60 ps
set leaf_span 30
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter $leaf_span \
  -repair_clock_nets \
  -apply_ndr none

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# latency balancing undone
# the builder delays the whole register tree by its estimate of the gated branches, which put about 60 ps of delay buffers
# ahead of every free register and left whole gate groups 50 ps late. The delay buffers are removed and the branches are
# balanced below against measured arrivals instead.
puts "delay buffers removed [remove_delay_buffers $block]"

puts "clock gate root buffers removed [remove_gate_root_buffers $block]"

# leaf nets kept short for the clock-pin slew limit (60 ps at TT), and no sink left on a long net of the upper tree
split_wide_leaves $leaf_span 8
sinks_off_long_nets 30

# memory clock buffers
# each memory gets a buffer of its own beside its clock pin, so the heavy pin does not slow the tree net that it joins
set min_level 3
lassign [tree_branches [$block findNet core_clk] $min_level] tree_nets branches
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set index 0
foreach pin $memories {
  set name memory_clock_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # the net takes another name than its buffer, because a netlist reader rejects a cell and a net of one name
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  [$buffer findITerm A] connect [nearest_net $tree_nets $x $y]
  incr index
}
global_connect
estimate_parasitics -placement

# branch balancing
# targets are the sinks' arrival at SS before the trunk rule below, which then takes about 30 ps off every path.
# The core_clk target leaves the tolerance under the specification's 350 ps insertion limit, and the memories are
# clocked 20 ps ahead of it for their 50 ps input hold.
set tolerance 25.0
set memory_lead 20.0
set reach 45.0
foreach {clock target} {core_clk 315.0 cell_clk 205.0} {
  report_sink_spread $clock
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved [balance_branches $clock $target $tolerance $memory_lead $min_level $reach]
    puts "$clock pass $pass: $moved branches moved"
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
puts "clock buffers without loads removed [remove_unloaded_buffers $block]"
detailed_placement

# trunk wiring
# the nets from core_clk to the first branch points get double width and double spacing against crosstalk on the long run from the corner
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk [list [$block findNet core_clk]]
set level $trunk
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set trunk [concat $trunk $next]
  set level $next
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets [llength $trunk]"

# early branches lifted towards the latest (see lift_early_branches), with 60 ps of the specification's 80 ps skew
# window used at this stage, since the routed tree's spread differs from the estimate's by up to 15 ps (run 19)
puts "core_clk branches lifted: [lift_early_branches core_clk 60.0 5 $min_level $delay_master]"
detailed_placement

# timing with the tree
estimate_parasitics -placement
report_sink_spread core_clk
report_sink_spread cell_clk
report_clock_skew

# clock buffers held in place
# the legalisation after setup repair would otherwise move buffers of a balanced tree
foreach inst [$block getInsts] {
  if {[is_clock_buffer $inst] && [regexp {^(clkbuf|clkload|clksplit|clkdelay|memory_clock|cell_port_clock)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# scan chains stitched again by clock leaf
# the new links can be long where a chain steps between leaves, so slew is repaired after them
reorder_scan_chains 12
estimate_parasitics -placement
repair_design

# setup repair at SS, then hold at SS and FF
# hold repair on placement estimates took 112 s for 11,336 endpoints, where the same repair after global route had not finished in 70 minutes
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 30
detailed_placement
check_placement -verbose
save_stage cts

# reports
estimate_parasitics -placement
report_sink_spread core_clk
report_sink_spread cell_clk
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
