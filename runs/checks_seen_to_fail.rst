Checks seen to fail
===================

Each check that the project writes was run once on a bad input and failed. The bad inputs are made in the build folder and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - check
     - bad input
     - what it printed
   * - flow constraint rule (``make scan``)
     - the func SDC plus ``set_input_delay`` on a port that does not exist; and a session with one clock and no other constraint
     - ``[WARNING STA-0366] port 'pkt_in_nothing' not found.``; ``Warning: There are 30154 unconstrained endpoints.``, both matched by the rule that fails the stage
   * - macro legality in ``flow/floorplan.tcl``
     - bank 0 placed at MX
     - ``macro u_shared_buffer.g_bank\[0\].u_bank.u_ram has orientation MX, not R0 or MY``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - pkt_in_valid moved to the north edge
     - a pin-side miss and ``check_floorplan: FAIL``
   * - ``scripts/check_cells.py``
     - a netlist edited to hold DFFHQx4_SL and INVxp33
     - both cells reported off the list, FAIL
   * - ``scripts/check_clock.tcl``
     - both corners loaded in one session; the first clock tree of run 03
     - FAIL, exit 1; skew 191.0 ps and insertion 471.7 ps over the limits
   * - ``scripts/scan_shift.sh``
     - one flop's scan input tied low
     - FAIL on chain 10, exit 1
   * - ``scripts/xprop_reset.sh``
     - the cell reset not applied
     - 325 unknown samples, FAIL
   * - ``tb/xprop_reset_tb.sv`` with every bit of pkt_out_bytes and cell_out_plane (``make xprop``)
     - run 19's synthesised netlist with the drivers of ``pkt_out_bytes[0]`` and ``cell_out_plane[1]`` cut, so both ports float
     - ``pkt_out_bytes[0] is z 64 cycles after reset``, ``cell_out_plane[1] is z 64 cycles after reset``, ``xprop reset FAIL, 130 unknown samples``; the netlist as built passes with 0 unknown samples
   * - unit testbenches
     - altered copies of each unit (forwarding removed, credit margin removed, kept place removed and others)
     - every altered copy failed its testbench
   * - bench runs rx_timeout_max, rx_discard_age, xoff_plane_move, core_reset_partial_cell and config_cut
     - the RTL before the five port repairs (commit 88a734b)
     - ``context 5 reads state 1 (active) 256.60 ticks after its last cell, with a timeout of 255 ticks``; ``context 9 reads state 0 (idle) 0.49 ticks after its last cell`` (counter 16 read 10, expected 0); ``cell_out carried 0.2581 beats per cycle over 30000 cell cycles``; ``pkt_in_ready still low 4000 core cycles after a core reset of 4 cycles with cell_in stopped after 1 of a cell's 4 beats`` (10 of 14 cases); ``0 of 18 cells queued on planes 1 to 3 left cell_out``. All five pass on the repaired RTL
   * - bench runs plane_move_discarding and xoff_plane_move, and the reference model's test_leaving_a_discarding_plane_is_discarded_at_once
     - the segmenter and the reference model before the repair that discards a packet at once while the plane that its context waits to leave is at its cap after an expiry (``rtl/segmenter.sv`` of commit 5b83be4, ``model/sar_model/segment.py`` of commit 270fdae)
     - ``packet of context 2, moved off discarding plane 2, held pkt_in for 2009 core cycles from its sop, expected a discard at once within 50`` and ``cells of the packets behind context 2 on planes 0, 1 and 3 took 2089 core cycles from its sop to leave cell_out, expected 200 or fewer``; ``first packet of moved context 4 held pkt_in for 1033 core cycles from its sop, expected a discard at once within 50``; the model test failed on ``assert segmenter.at_once(planes, 2)``. All pass on the repaired RTL and model
   * - bench run discard_rule_start
     - the segmenter before the repair that lets only a wait past the discard limit start a plane's discards at once (``rtl/segmenter.sv`` of commit e5dcc43)
     - ``xoff status with plane 2 below its cap and not empty register 0010 reads 00000040, expected 00000000``, ``packet of context 6 waiting to leave plane 2 below its cap taken 8 core cycles after its sop, expected a wait until plane 2 is empty`` and ``0 cells of context 6 on plane 1 after plane 2 drained, expected 2``; ``packet of context 11 at the cap of plane 3 taken 8 core cycles after its sop, before the discard limit of 1000``. It passes on the repaired RTL, where the two packets wait 243 and 1009 core cycles
   * - bench run drain_rule_planes
     - the segmenter with plane 1's drain flag never set (``&& p != 1`` added to the set condition of ``drain_expired`` in ``rtl/segmenter.sv``, as in the sign-off command's mutant that holds that plane's compare at 0), and in a second run plane 2's
     - ``register 0010 reads 00000002 with plane 1 below its cap and not empty after the drain expiry of context 5, expected 00000022`` and ``packet of context 5 waiting to leave plane 1 after a drain expiry there held pkt_in for 209 core cycles from its sop, expected a discard at once within 50``; for plane 2 ``register 0010 reads 00000004 ... expected 00000044`` and the same wait of 209 cycles for context 6. Planes 0 and 3 fail the same way when theirs is left out. It passes on the RTL as committed, where the second packet of the moved context is taken 8 core cycles after its sop on every plane
   * - bench run idle_intake
     - the segmenter with the discard condition of its idle state inverted (``end else if (!(start && !head_eop)) begin`` for ``end else if (start && !head_eop) begin`` in ``rtl/segmenter.sv``), so an idle segmenter waits in its discard state and starts a packet one cycle late
     - ``packet of context 9 on plane 1, 66 bytes in 5 beats, offered 100 idle core cycles after the cells of the packet before, had its eop taken 5 core cycles after its sop, expected 4``, and the same one cycle over for every packet of 5 to 32 beats, 112 mismatches (``FIGURE idle_intake_longest_beats 4``). Packets that follow a dropped packet fail alike, as a copy that prints every mismatch showed (``... after a 6-byte packet dropped as short, had its eop taken 5 core cycles after its sop, expected 4`` and ``... after a packet of context 51 (194 bytes) dropped whole, had its eop taken 5 core cycles after its sop, expected 4``). It passes on the RTL as committed, where all 124 packets are taken at one beat per core cycle, up to 32 beats with the eop 31 cycles after the sop
   * - bench run config_order
     - the packet input, segmenter and top before the repair that holds a configuration packet until the segmenter's input register is empty (``rtl/packet_input.sv``, ``rtl/segmenter.sv`` and ``rtl/sar_slice.sv`` of commit 1899a52). That RTL handed a configuration packet to the configuration unit while a short data packet taken before it still waited in the segmenter's input register
     - ``B of 9 bytes behind A cut after 5 beats, then C writing TX enable 0: 1 expected cells not out on cell_out 3000 core cycles after plane 2 was released``, followed by ``counter 9 reads 1, expected 0``, and for the plane write ``cell_out ctx 5 dest 70d seq 0 first 1 last 1 abort 0 plane 3 len 1 differs in plane from expected ... plane 1 len 1``; 384 mismatches (``FIGURE errors 384``). A copy that prints every mismatch showed all 96 cases with B of 9 to 32 bytes failing (B dropped as TX-disabled, or sent on plane 3) and the 16 controls with B of 33 bytes or more passing, and every short-B response left while plane 2 was held (``FIGURE config_order_responses_while_held 96``). It passes on the repaired RTL with 112 cases, where no response leaves before plane 2 is released and the latest leaves 37 core cycles after
   * - the reference model's test_discard_at_once_after_a_cap_expiry_starts_no_drain_rule and test_discard_at_once_after_a_drain_expiry_starts_no_cap_rule
     - each test with ``segmenter.expire()`` called after its discard at once, as the plane-change test did before commit cc7e362
     - ``assert read_xoff_word(planes, 0x0) == 0x00`` failed with 64 (0x40), and ``assert not planes.discarding[3]`` failed. Both pass as committed
   * - top-level testbench
     - the sign-off command's mutants
     - 28 of 30 and 19 of 20 caught
   * - Murphi models
     - no TX queue forwarding; a scanner that writes a context with a cell in flight
     - an error trace for each (``make -C murphi fault``)
   * - ``scripts/congestion_png.py``
     - a CSV whose usage field reads ``abc``
     - ``congestion map FAIL: line 2 ... can't be read``, exit 1
   * - ``scripts/congestion_map.tcl``
     - run without the GUI (``openroad`` without ``-gui``)
     - ``congestion map FAIL: the GUI is not running, so no heat map can be read``, exit 1
   * - macro pin track check in ``flow/floorplan.tcl``
     - the floorplan of commit 9950a21, with the move onto the tracks left out
     - ``pin rd_out[0] of u_shared_buffer.g_bank\[0\].u_bank.u_ram at (50.648, 34.572) is off the M5 or M4 track``, exit 1
   * - link memory stacking in ``scripts/check_floorplan.tcl``
     - run 08's placed database, with the stacking test still asking for equal x
     - ``MISS link memories are not stacked`` (the track snap moves the two by 16 nm apart), exit 1; the test now allows less than one M5 pitch
   * - link memory gap in ``scripts/check_floorplan.tcl``
     - run 08's placed database, whose link memories abut
     - ``MISS link memories are 0.000 um apart, less than two keep-outs (2.0 um)``, exit 1
   * - ``scripts/ir_breakdown.tcl``
     - an empty and a truncated analysis settings file
     - ``ir_breakdown: FAIL``, exit 1
   * - ``scripts/clock_dump.tcl``
     - the floorplan database, which has no placed cells
     - ``clock picture FAIL: ... gave 10 macros, 0 cells and 0 clock edges``, exit 1, no CSV left
   * - ``scripts/ir_png.py``
     - a voltage CSV with only its header, and the current CSV in its place
     - ``IR map FAIL: ... has no nodes`` and ``... does not start with the voltage report's header``, exit 1
   * - the threshold pass's guard in ``flow/eco.tcl``
     - run 11's ECO database, with the guard's lines of the stage run as written and the pass's steps stubbed so that one of them moves a split buffer (``eco_split16569``) by one site, or removes the wire of one routed net (``net9905``); with the steps stubbed to change nothing the guard passes
     - ``ECO: eco_split16569 moved or changed its pins in the threshold pass`` and ``ECO: net net9905 lost its wire in the threshold pass``, each followed by ``ECO: the threshold pass changed 1 cells or nets``, exit 1
   * - the route guard in ``flow/global_route.tcl`` (clock nets first)
     - run 13's clock-stage database, with a copy of the stage as written and two lines added before the guard that remove the route guides of one routed signal net and say so (``cell_in_data[75]``)
     - ``signal nets routed around the clock: 79659, 1 of them with two or more pins and no guides`` and ``global route: 0 clock nets and 1 signal nets have no route``, exit 1
   * - the apply guard in ``flow/eco.tcl`` (``ECO_STEP=apply``)
     - run 13's routed database saved before extraction and its swap file, with a copy of the stage as written and the swap step wrapped so that it also removes the wire of one routed net (``cell_in_data[0]``)
     - ``ECO: applying the swaps changed the wires (152530 patches, 85142 routed nets)``, exit 1
   * - the apply guard in ``flow/eco_pass.tcl`` (``ECO_STEP=apply``)
     - run 13's ECO database and the pass's swap file, with the same wrapped swap step
     - ``ECO pass: applying the swaps changed the wires (152530 patches, 85142 routed nets)``, exit 1
   * - the clock arrival guard of the clock skew swaps in ``flow/eco_pass.tcl``
     - run 13's ECO database with its extracted parasitics and constraints, the stage's procedures as written, and timing through one leaf clock buffer (``clkbuf_leaf_278_core_clk_regs``) disabled
     - ``ECO pass: clock pin txw_data[43]/CLK has no arrival``, exit 1
   * - the missing-file guard of the checks and diagnostic targets in ``flow/flow.mk`` (``need``)
     - an empty flow folder (``FLOW_DIR=/tmp/emptyflow``) for ``make congestion`` and ``make check-cells``
     - ``congestion: /tmp/emptyflow/global_route.odb is missing; build it first (make final THREADS=4)`` and ``check-cells: /tmp/emptyflow/cells/allowed.txt is missing; ...``, exit 2
   * - the missing-database guard of ``read_design`` in ``flow/setup.tcl``
     - an empty flow folder, read by ``scripts/clock_wire_delay.tcl`` and ``scripts/congestion_map.tcl`` (under ``-gui``)
     - ``clock wire delay FAIL: /tmp/emptyflow/global_route.odb is missing: build the stage first`` and ``[ERROR GUI-0070] /tmp/emptyflow/global_route.odb is missing: build the stage first``, exit 1
   * - ``scripts/gds_dates.py``
     - the first 1,000 bytes of run 14's final DEF under a ``.gds`` name, and run 14's final GDS cut off after 100,000 bytes
     - ``gds_dates: ...: not a GDS stream: the first record is not HEADER`` and ``gds_dates: ...: bad record length 44 at byte 99988``, exit 1, file left as it was
   * - the missing-file guard of ``make digests``
     - an empty flow folder (``FLOW_DIR=/tmp/emptyflow``)
     - ``digests: /tmp/emptyflow/synth.v is missing; build it first (make final THREADS=4)``, exit 2
   * - ``scripts/db_order.tcl``
     - a database path that does not exist, and ``ORDER=foo``
     - ``db_order FAIL: /tmp/none.odb is missing or empty`` and ``db_order FAIL: ORDER is foo, not ids or names``, exit 1
   * - ``make compare-digests``
     - run 15's stage results (linked into a folder of their own) against release 1.0.1's list with one hex digit of ``floorplan.odb`` changed, with the ``final.gds`` line left out, with the SPEF's line without its date left out, with a line for another file added, and an empty list; and an empty flow folder
     - ``diff`` printed the changed, missing or extra line each time (``< f364db9a...  floorplan.odb`` / ``> 0364db9a...  floorplan.odb``, ``> 8b287bb5...  final.gds``, ``> 85154652...  final.spef without its *DATE line``, ``< 0000...  other.txt``), the empty list and folder ``compare-digests: ... is missing; build it first (make final THREADS=4)``; exit 2 each time
   * - ``scripts/eco_compare.py``
     - run 17's ECO DEF with the last ECO net left out of the list of nets that the ECO may route; and the same DEF with ``u_config_unit.decode_number[2]`` moved one site east
     - ``FAIL net u_segmenter.plane_expired\[3\]_QN was rerouted or changed, and is not an ECO net`` and ``FAIL component u_config_unit.decode_number\[2\] moved or changed``, exit 1
   * - ``make eco-start``
     - a flow folder of an earlier experiment, which is not release 1.0.1's build
     - ``compare-digests: .../cts.odb is missing; build it first``, and the ECO stage did not start; exit 2
   * - the enable check of ``flow/eco_edit.tcl``
     - release 1.0.1's final database with the enable gate's B input moved from ``step[1]`` to ``step[0]``
     - ``ECO: the enable gate's B comes from u_config_unit.step\[0\], not from u_config_unit.step\[1\]``, exit 1
   * - ``flow/eco_join.py``
     - run 17's routed ECO nets with one via name changed to ``VIA23X``
     - ``ECO join: eco_decode2: unread word VIA23X``, exit 1
   * - ``scripts/spef_date.py``
     - the first 2 MB of run 17's SPEF without its ``*DATE`` line, with the line twice, and the head of a Verilog netlist
     - ``0 *DATE lines in the header, not one``, ``2 *DATE lines in the header, not one`` and ``no *NAME_MAP or *D_NET line, so this is not a SPEF file``, exit 1 each time, file left as it was
   * - ``scripts/eco_drc.py``
     - run 17's first ECO route, whose wires came too close to line ends of held wires
     - ``eco_drc: 80 windows around 1197 changed shapes, 14 new markers`` (M2.S.6, M3.S.6, M4.S.5, M5.W.5 and V1.S.4), ``eco_drc FAIL``, exit 1
   * - ``scripts/model_readback.py`` and ``make model-readback``
     - release 1.0.1's flat SS table against a copy with one setup figure moved by 6 ps (``--max-ps 5``), a table cut after 300 lines, a garbled row, an empty and a missing table, swapped tables, a corner mix-up, a dropped port and a changed direction; a views folder without ``sar_slice_ff.lib``
     - ``model readback: FAIL, a difference of 6.00 ps exceeds 5 ps`` (exit 1); ``no closing port count, so the table is cut short``, ``unparsed line: 'pkt_in_data[9] input 12.3x 4.00'`` and the other cases exit 2; make stopped with the missing file's name
   * - release 1.1's testbench changes (``eco/bench.patch``, ``eco/unit.patch``, ``eco/model.patch``)
     - the patched testbench, unit testbenches and model tests on release 1.0.1's RTL and model (the copy without ``eco/rtl.patch``); and scratch RTL copies that charge the new plane, clear the bit below 64 cells, discard a pending-change packet at once, or keep revision 1.0's register 0x0010 in the config unit
     - config: ``ID register 0000 reads 53415201, expected 53415202``; plane_discard: 11 mismatches (``reads 00000004, expected 00000044``, ``reads 00000003 ... expected 00000013``, ``reads 00000008 after the cell reset, expected 00000088``); config_unit_tb 23 errors; segmenter_tb did not build (``PINNOTFOUND plane_discarding``); the model tests 2 failures and an import error; each scratch RTL failed the bench or the unit testbench that covers it
   * - ``scripts/eco_drc.py`` with rules that the start breaks set apart
     - run 18's ECO GDS (the routing version before the keep-outs)
     - ``eco_drc: 79 windows around 1271 changed shapes, 8 new markers, 4 of them of rules that the start's clip breaks fewer than 10 times``, ``eco_drc FAIL``, exit 1
   * - the restricted-list check of ``flow/eco_edit.tcl``
     - a copy of the cell list without ``NAND3x1_ASAP7_75t_L``
     - ``ECO: NAND3x1_ASAP7_75t_L is not on the restricted cell list``, exit 1
   * - ``scripts/eco_png.py``
     - run 18's ECO nets with one net added that the DEF does not route
     - ``eco_png: 29 of 30 nets found routed in .../final.def``, exit 1
