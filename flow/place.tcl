source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# the resizer crashes on a netlist that odb edited in the same session, so stitching ends the first session
if {$::env(PLACE_STEP) eq "global"} {
  read_design pdn
  read_constraints

  # every endpoint constrained; the make rule fails on these warnings and on a constraint that matches nothing
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

  # scan flops
  swap_scan_flops
  global_connect

  # global placement
  set_placement_padding -global -left 1 -right 1
  global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
  save_stage global_place

  # scan chains
  stitch_scan_chains
  save_stage scan
  write_verilog $flow_out/scan.v
  exit
}

read_design scan
read_constraints

# port buffers
# every switching port gets a buffer or inverter of its own, so that the chip sees one known load and drive at each pin;
# synthesis buffers most ports, and the scan stitching and the resets leave the rest. The port's own net is held so that
# no repair removes the buffer or puts logic in front of it. A port register gets one too: in run 09 the two reset pins
# and a scan input that met a register directly were flagged by the sign-off port check, and hold buffers now go on the
# net behind the port buffer.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk cell_clk} || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set master ""
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
  }
  if {$master ne "" && [regexp {^(BUF|INV)} [$master getName]]} {
    $net setDoNotTouch 1
    continue
  }
  set name port_buffer_$buffered
  set buffer [odb::dbInst_create $block $port_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr buffered
}
global_connect
puts "port buffers added: $buffered"

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
save_stage repair_design
if {$::env(PLACE_STEP) eq "legal"} {
  write_verilog $flow_out/repair_design.v
  exit
}

# setup repair at SS
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
save_stage place
write_verilog $flow_out/place.v

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
