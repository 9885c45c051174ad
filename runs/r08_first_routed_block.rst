Run 08: memories on the track grid, clock nets on M4 to M7, first routed database
===================================================================================

The flow was rebuilt from the committed files on a new machine with two changes from run 07, each taken from a report of that run or of this one:

- The memories now sit on the M5 and M4 track grid (``flow/floorplan.tcl``). Run 07's detailed routing had stalled on rectangle-only markers on M5. The memories' M4 signal pins sat 0.004 to 0.036 um off the M5 tracks, and M4 and M5 both carry the rectangle-only rule, so a via onto such a pin can only be joined by a jog that breaks it. Each memory moves west by less than one M5 pitch (0.048 um), and the floorplan stage fails if a signal pin centre lies off a track.
- The routing stages keep clock nets on M4 to M7 (``flow/route_layers.tcl``). A first global route of this run on the same clock tree had put 61 and 57 mm of clock guides on M2 and M3 against 20 and 9 mm on M4 and M5. M2 and M3 have 2.4 and 1.9 times the resistance per um of M5, the layer that the tree was built on, and single leaf nets arrived up to 90 ps late (a 270 ps slew on one leaf buffer's input).

Stages ran at 4 threads up to global route and at 8 in detailed routing. The figures below were read from ``build/flow/logs/*.log`` of this run.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - after the clock stage (estimates, 12,009 hold buffers)
     - +0.67
     - 0
     - -44.12
   * - global route, clock nets free on M2 to M7, before repair
     - -227.41
     - -16,515
     - -132.42 (5,055 endpoints)
   * - global route, clock nets on M4 to M7, before repair
     - -189.85
     - -11,581
     - -73.25 (2,959 endpoints)
   * - global route, after setup and hold repair (528 hold buffers)
     - -27.90
     - -45.75
     - -9.40
   * - routing stage, after design repair (411 buffers on 272 slew violations, 37 resized)
     - +0.80
     - 0
     - -17.92

Global route left no overflow. The repair at global route with clock nets free on M2 to M7 was stopped after 25 minutes in its first hold iteration; with clock nets on M4 to M7 it took about 30 minutes.

The clock check on the clock stage's database (``make check-clock CLOCK_STAGE=cts``, placement estimates) fails at SS: core_clk skew is 91.2 ps against the specification's 80 ps (insertion 229.3 to 320.5 ps, 10% to 90% of the registers within 274.0 to 309.4 ps; earliest ``txf_wr_data_$_DFF_P__Q_109/CLK``, latest ``u_segmenter.cell_read_$_DFF_P__Q/CLK``). cell_clk skew is 34.3 ps. At FF both pass (68.3 and 38.0 ps). Run 04's tree had 74.0 ps at SS; the memories' move changed the placement, and the tree with it.

Detailed routing
----------------

The first detailed routing of this run (from global route as above, trunk rule of the clock stage) went, iteration by iteration::

    39990 6108 4629 260 127 110 101 98 82 80 80

and was stopped. The marker report of iteration 8 (``-drc_report_iter_step 4``) put 80 of its 82 markers on the seven clock trunk nets, 78 of them rectangle-only. The clock stage's trunk rule doubles the minimum width, but each routing layer's width table goes from the minimum straight to five times it (M2 and M3: 0.018 and 0.090 um; M4 and M5: 0.024 and 0.120; M6 and M7: 0.032 and 0.160), so the junctions on those wires break the rule. The routing stage now gives the trunk double spacing at the minimum width. The plan's double-width trunk can't be drawn on this kit; the clock stage still creates the double-width rule, and the routing stage replaces it.

The second detailed routing (commit ea93803, 8 threads, 62 minutes) went::

    39478 6063 4501 118 8 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1

and ended with one marker, a metal spacing on M4 at (148.816 to 148.824, 76.512 to 76.560) um between the RX link memory and the net ``u_pointer_manager.u_tx_queues.link_rdata[0]``. The two link memories are stacked with no gap, and the TX memory's lowest read pin lies beside the RX memory's obstruction. The next floorplan puts a gap between them. Wire length is 851,435 um (M2 189,611, M3 250,936, M4 152,497, M5 103,085, M6 132,132, M7 23,171) with 1,167,169 vias. Run 07's rectangle-only markers beside the memories' pins did not come back.

ECO
---

The ECO stage (``flow/eco.tcl``) started on the routed database. On extracted parasitics it read setup -19.12 ps, hold -28.34 ps and setup TNS -47.87 ps. Its repair brought setup to +0.41 ps (6 cells resized) and hold to +5.0 ps within its margin (274 hold buffers). It then removed the wires of 1,088 of the 2,340 nets on the 1,322 changed cells. Its detailed routing was stopped in its first iteration: its memory, added to the sign-off run's, left under 7 GB free. A second ECO run, started after the sign-off run, was taken by the kernel for memory while the sign-off run's layout checks ran. A third ran alone: its detailed routing reported 4,087,774 markers at the end of its first iteration, with "pin not visited" errors on nets whose guides no longer reached their pins (among them ``cell_clk`` leaf nets), and then stopped on a broken ``cell_clk`` net with a segmentation fault. First diagnosis, not yet checked: the legalisation after ``remove_fillers`` moves cells, and nets that it touches keep guides that the incremental global route did not renew. No ECO database exists, so the final views below come from the routed database (``make final FINAL_FROM=route``).

Final views and sign-off
------------------------

The final stage renames the top-level bus bits. Synthesis writes each bus bit as a scalar port with escaped brackets, and the database kept those names. A first sign-off run on the routed database (``build/signoff/route``) therefore stopped its power, IR and gate-level checks on the missing ports ``pkt_in_data`` and nine others. The final stage now renames the 550 bits and their nets in the final database and writes the views from it in a second session. The GDS is streamed with the platform's layer map.

The list check (``make check-cells``) passes on the four netlists: synthesised 70,038 cells with 0 SLVT, placed 73,720 with 0, routed and final 97,322 with 4,579 SLVT (4.7%, limit 32%).

Pictures
--------

.. image:: r08_cells.png
   :width: 640

The final database of this run (``build/flow/final.def``, from the routed database) drawn by ``scripts/layout_png.py``: the eight buffer banks in four mirrored pairs, the two link memories stacked in the centre column, and the rows filled with cells, fill and decap.

.. image:: r08_route.png
   :width: 640

The routing layers M2 to M7 of this run's ``final.gds`` (``scripts/layout_png.py --show 'M[2-7] drawing'``). At this scale the signal wiring merges into one tone; the power straps on M5 to M7 show as the regular grid.

Sign-off run
------------

``signoff run signoff/sar_slice.toml -D flow=build/flow_final -j 4 --record`` ran on this run's final database and GDS (the routed database with the renamed ports), in both modes at SS, TT and FF, in 42 minutes. Its figures are in ``runs/signoff.csv``. The verdict was SIGNOFF FAIL, and every failure under the old pending list was a row under which nothing failed any more: gatesim, equiv, structure, crossings, placement, macros, grid, antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions and record now pass, and their rows are removed. What stays open, with the figures the command printed:

- slack, worst path per mode and corner:

  - func setup: SS -19.1 ps, ``u_reassembler.header_context`` register 5 to ``u_reassembler.cell_snapshot`` register 45, 17 endpoints, -70.6 ps in all; TT and FF met.
  - func hold: FF -28.3 ps, ``u_shared_buffer.u_read_return.bank_out`` register 365 to the scan input of ``rx_admission_drops`` register 28, 325 endpoints; TT -9.4 ps, 30 endpoints; SS met.
  - shift setup: SS -2.44 ns, TT -2.38 ns, FF -2.34 ns, ``core_rst_n`` to ``u_core_reset_sync.meta``. The reset pins' 900 ps bound counts from shift mode's 3000 ps input delay. A bound of 3520 ps in shift mode was tried after this run; the sdc check of the CI run refused it, since the specification's limits cap set_max_delay at 0.9 ns, and it was taken back. The miss stays open: shift mode's reset input delay has to fit within the bound.
  - shift hold: as func hold, the same scan links.

- electrical: 60 pins over the 320 ps slew limit at SS (worst 360.8 ps in the read-return chain), 8 at TT, 5 at FF; 13 ports meet logic without a buffer (``cell_out_ready``, both resets, scan pins).
- clocks: cell_clk port-register skew 58.5 to 60.1 ps against 50 ps (``u_cell_port.u_rx_fifo.drop_count`` register 3); clock-pin slew at TT up to 190.1 ps against 60 ps on 246 of 20,408 pins.
- ir: 5.88% on VDD at (304.3, 27.8) um and 4.74% on VSS at (46.8, 33.5) um against 3%. Power was 120.86 mW.
- drc: 274 markers of V1.S.3, the corner-to-corner spacing of V1 cuts without an M2 end cap.
- routing: the one M4 spacing marker between the stacked link memories.
- rtl: the final netlist was not shown equal to the RTL on 6 outputs, 1,516 register next states and 1,132 memory inputs, while equiv and gatesim passed; not yet traced.

Project checks on the final database: ``make scan-shift`` passes on ``final.v`` (12 chains, 20,344 flops). ``make check-clock CLOCK_STAGE=final`` fails: core_clk skew 157.3 ps at SS and 133.5 ps at FF, insertion 266.0 to 423.3 ps at SS against 350 ps, cell_clk 78.3 ps at SS and 80.0 ps at FF. A first sign-off run on the routed database before the ports were renamed (``build/signoff/route``) gave the same timing, and stopped power, IR and gatesim on the missing bus ports.
