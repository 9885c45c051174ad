Run 12: full rebuild, the ECO that keeps the router's patches, and the port budgets read on extracted wires
===========================================================================================================

Run 12 is ``make signoff`` (``scripts/signoff_all.sh``) on commit 82ea172 on a new machine with an empty build folder, so every stage was rebuilt from the committed files. 82ea172's flow is 44e1545's (run 11's fix of the ECO stage) with one comment changed in ``flow/route_layers.tcl``. Stages ran at 4 threads and detailed routing at 8, as pinned in the flow.

Run 12b takes run 12's flow folder as it stood after its ECO stage (a copy, ``/var/cache/durgan-sar/r12b/flow``) and runs the two stages that commit 4f6fbf5 adds or changes: the new ECO pass stage (``flow/eco_pass.tcl``) and the final stage, then the GDS and a full ``signoff run --record`` on that folder. The stages were run with the make recipes' commands and ``FLOW_OUT`` set to the copy, since the stage sums name the flow folder's path and ``make`` with another ``FLOW_DIR`` would have rebuilt every stage; a clean ``make`` at 4f6fbf5 runs the same commands after run 12's stages. The views of run 12b were not written.

What run 12 decided
-------------------

- The ECO's fix from run 11 works: the ECO database keeps the router's patch shapes (156,074 after the swaps were applied, against none in run 11), and routing and LVS pass in the sign-off run, for the first time since run 10.
- The sign-off command read setup -1.3 ps at SS (``pkt_out_ready`` to ``pkt_out_data[103]_reg``, 3 endpoints) where the flow read +7.0 ps on the same database. The gap is the port budgets' reference pin: ``constraints/common.sdc`` takes the register nearest the clock's mean arrival (``at_mean_arrival``) when the constraints are read, and the ECO and final stages read them before extraction, when the arrivals have no wire delay. The flow's reference register was clocked at 299.6 ps on the extracted wires, the sign-off command's (``u_packet_output.queue[7][46]``) at 325.6 ps, so every core port input was budgeted 26 ps earlier in the flow. Commit 4f6fbf5 reads the constraints after extraction in a new ECO pass stage and in the final stage (run 12b).
- The routed clock trees miss their targets because of a small number of clock nets whose pins lie on both sides of a macro inside the macro row, which the global router takes out to the north or south strip and back (below). Three trial trees were judged at global route; none is better than the stock one.

Stages
------

Slack is the flow's own on its parasitics, setup at SS and hold at FF. Wall times are from the stage logs; the global route and ECO stages ran beside the clock trials below for their first minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, grid, placement
     - 13
     - 70,528 synthesised cells, as run 10
   * - clock stage
     - 7
     - as runs 10 and 11: 3,504 hold buffers, setup +2.01 ps, hold +8.86 ps on estimates
   * - global route
     - 24
     - no overflow; 418 hold buffers; after its repair setup -8.81 ps (TNS -17.19 ps) and hold -24.17 ps, as run 10
   * - detailed routing
     - 85
     - 77.1 minutes of routing at 8 threads, peak 41.7 GB, markers per iteration ``38077 6412 4815 183 8 3 3 0``; on extracted parasitics setup -27.30 ps (TNS -466.5 ps) and hold -28.11 ps. Run 10's routing stage, on the same inputs, gave ``38271 6854 4723 233 11 2 2 0`` and -24.84 / -29.56 ps, so the detailed router does not repeat exactly between machines at 8 threads
   * - ECO
     - 88
     - 284 nets split behind a buffer; design repair 20 slew violations (3 buffers, 3 resized); setup repair on 99 endpoints (20 resized, 13 of them by threshold); 613 hold buffers on 2,426 endpoints; 2,339 cells new or changed, 4,511 nets touched (7 clock nets); 83,374 signal nets routed again in 81.7 minutes, markers ``37765 6065 4308 202 4 1 1 0``, peak 42.2 GB; after routing setup -26.90 ps and hold -6.81 ps; the threshold pass then made 18 cells faster and 1 flop (``bank_out[692]``) slower: setup +7.01 ps, hold +0.90 ps. The second session put the 19 swaps onto the routed database saved before extraction and kept its 156,074 patches and 87,922 routed nets
   * - final, GDS, views
     - 8
     - final from the ECO database, setup +7.01 ps and hold +0.90 ps; the eleven hand-off views written
   * - own checks, tests, models
     - 15
     - listed below

Run 12b, on the copy:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - stage
     - minutes
     - result
   * - ECO pass
     - 3.4
     - extraction, then the constraints: the core ports' reference register becomes ``u_pointer_manager.queue_ready[1]`` (both corners loaded); setup -0.58 ps (TNS -0.99 ps) and hold +0.90 ps, against -1.31 ps in the sign-off run of run 12. The pass made 26 cells faster (the ``pkt_out_data`` registers' AOI21 and AO22 input gates, L to SL), none slower and no driver for slew: setup +5.27 ps. The apply session put the 26 swaps onto the ECO database and kept its 156,074 patches and 87,922 routed nets
   * - final, GDS
     - 5
     - setup +5.27 ps, TNS 0, hold +0.90 ps, with the constraints read after extraction

The pass stage's first session also read setup -476 ps after its swaps, before it read the parasitics again, where each swap's own check had just read its endpoint above the margin; the committed stage reads the parasitics again before its closing report, as the ECO stage does, and gave the same 26 swaps (the swap files are identical) and +5.27 ps. The cause of the -476 ps reading was not traced.

Sign-off
--------

Run 12's sign-off run (``signoff run signoff/sar_slice.toml -j 6`` inside ``make signoff``, on the final database from the ECO stage) ended::

  SIGNOFF FAIL: 24 passed; failed: routing, drc, lvs, slack; open: clocks

- routing, drc and lvs failed only on their pending rows, which run 11's lost patches had put there: nothing failed under them. The router's rule check found no marker. The DRC deck ran 100 of its 496 windows; the 126,418 markers it found are all in the 14 rules that stock blocks on this kit break too, which the command does not judge. LVS passed every item.
- slack failed on setup at SS: -1.31 ps on 3 endpoints, ``pkt_out_ready`` to ``pkt_out_data[103]_reg``, the port budget's reference pin described above. Hold passed, +0.898 ps at FF.
- clocks stayed open on the clock-pin slew at TT: 140.64 ps on 74 of 20,408 pins (worst ``bank_out[430]``).

Run 12b's sign-off run (``signoff run ... -j 5 --record`` on the copy) wrote the figures now in ``runs/signoff.csv``: setup +4.537 ps and hold +0.898 ps as the command reads them, power 118.834 mW, wire 857,352 um, standard-cell area 14,553.3 um2. Its log was last read while it was still running: slack had passed all 36 of its items, clocks was open on the same clock-pin slew, routing and drc failed on the pending rows that had not yet been taken out (they were removed from ``signoff/pending`` while it ran), and lvs had passed 7 of its 8 items with the eighth the same stale row. The machine was then replaced, so its last line and the rest of its log were not read. Run 13 repeats the whole flow with the ECO pass in ``make``.

Own checks
----------

In run 12's ``make signoff``: the cell list check passed on the synthesised, placed, routed and final netlists, and the floorplan and scan check passed. The clock check failed on the final database with extracted parasitics: core_clk skew 128.4 ps and insertion 400.4 ps at SS (latest ``u_config_unit.rx_free_held[5]``, earliest a link memory), 105.0 ps at FF; cell_clk skew 178.7 ps at SS (latest ``u_rx_fifo.u_write_pointer_sync.gray[3]``) and 173.3 ps at FF. Scan shift on the final netlist, the reset X check, the reference model's tests, the unit testbenches and the Murphi models ran; their verdict lines were not read before the machine was replaced, so this record does not give them. Run 13 gives them for the same flow.

Clock trees: where the routed skew comes from
----------------------------------------------

``scripts/clock_wire_delay.tcl`` (new) reads a stage's database at SS and compares, for each of the 3,306 clock nets, the largest driver-to-load wire delay on placement estimates (on which the tree is balanced) with the same on global-route parasitics. On run 12's global-route database:

- 43 nets are more than 10 ps slower on the global route, 42 of them with a macro between their pins inside the macro row;
- 16 nets are more than 25 ps slower, all 16 with a macro between their pins;
- 2 nets are more than 50 ps slower.

.. list-table::
   :header-rows: 1
   :widths: 46 9 9 9 9 9

   * - net (run 12, global route)
     - estimate (ps)
     - global route (ps)
     - pins' half perimeter (um)
     - guides (um)
     - macro between
   * - ``clknet_0`` of bank 4's read-return gate
     - 20.5
     - 94.6
     - 59.2
     - 178.4
     - yes
   * - ``clknet_2_0__leaf_cell_clk_regs``
     - 17.8
     - 88.7
     - 150.3
     - 323.2
     - yes
   * - ``clknet_0_cell_clk_regs``
     - 5.5
     - 52.6
     - 74.6
     - 189.8
     - yes
   * - ``clknet_2_0_0`` of bank 6's read-return gate
     - 15.3
     - 61.2
     - 56.9
     - 156.2
     - yes
   * - ``clknet_6_37_0_core_clk_regs``
     - 10.4
     - 56.0
     - 50.5
     - 152.8
     - yes
   * - ``clknet_4_1_0`` of bank 4's read-return gate (run 10's worst clock-pin slew net)
     - 5.6
     - 46.1
     - 26.9
     - 104.9
     - yes

For example ``clknet_0_cell_clk_regs`` runs from its driver at (199.8, 88.8) um to two loads at x = 165.8 and 240.5 um on the same row, across banks 4, 5 and 6. Inside the macro row only M6 runs east to west over the macros, and the crossbars use it; the router took the net north to y = 125 um, above the row, and back. The cell clock's latest registers (``u_rx_fifo``'s pointer synchronisers) hang below that net and the next one (``clknet_2_0__leaf_cell_clk_regs``, 83 ps slower), which is the cell clock's routed skew. On the global route of run 12's clock-stage database (the first part of ``leaf_grt.tcl``), the core clock's latest registers are bank 4's read-return registers below that gate net (``bank_out[477]``, 408.4 ps against 285.2 ps on estimates). The global-route parasitics already give the routed figures (core skew 131.3 ps and insertion 408.4 ps, cell skew 172.4 ps, at SS; the extracted final database: 128.4, 400.4 and 178.7 ps), so a tree can be judged at global route.

This replaces run 11's reading that the leaf nets' layers are the cause: the leaf net that run 11 named detours for the same reason (its driver at x = 166 um and its registers at x = 188 um, with bank 4 between). Upper clock nets also carry some M2 and M3 guides (2.3 and 2.2 mm against 16.4 and 18.1 mm on M4 and M5), so the comment in ``flow/route_layers.tcl`` that the clock range binds the trunk and branch nets holds only for most of their wire.

Trials at global route
~~~~~~~~~~~~~~~~~~~~~~

Each trial is the clock stage from run 12's placed database and then the stage's global route with its clock figures on global-route parasitics at SS (``runs/r12_trials/``, run from a scratch folder with the absolute paths they hold). The trial clock stages leave out the stage's setup and hold repair, so they are compared with a trial of the unchanged stage without repair ("base").

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - trial
     - clock stage, estimates: core latest, cell latest
     - global route: core skew, insertion
     - global route: cell skew
   * - run 12's clock stage with repair (``leaf_grt.tcl``, first part)
     - as run 10
     - 131.3 ps, 408.4 ps
     - 172.4 ps
   * - base: the stage without repair (``cts_base_light.tcl``)
     - 330.7, 237.0 ps
     - 117.9 ps, 399.0 ps
     - 150.2 ps
   * - a buffer at the strip end of the channel for every load group in another channel of the row than its driver (``channel_entries``, ``cts_proto_light.tcl``): 2,261 buffers on 1,919 nets, before and after balancing
     - 508.3, 383.1 ps
     - 337.4 ps, 638.8 ps
     - 239.8 ps
   * - the drivers of the 43 nets that run 12's global route slowed by more than 10 ps moved into their loads' channel (5) or to the strip nearer their loads (38), before balancing (``channel_moves``, ``cts_target_light.tcl``)
     - 414.1, 268.5 ps
     - 174.1 ps, 440.0 ps
     - 164.1 ps

Both changes made the tree worse: a strip buffer for every crossing adds a level and long vertical nets to most of the tree, and moving the drivers of the slow nets lengthens their parents more than the balancer can take back within its reach. A third trial asked the global router to route the leaf clock nets again on M4 to M7 in an incremental window after the full route (``leaf_grt.tcl``, second part): no net was routed again and the figures did not change, so the incremental router either did not take the nets as changed or kept their layer range; it was not pursued. The clock classes stay pending. What the trials point to is a route for the few crossing nets that is decided before the signals take M6 over the row, or a tree whose crossing nets are placed in the strips from the start and balanced there.

Pictures
--------

.. image:: r12_clock_upper.png
   :width: 600

Run 12b's final database: the macros, the placed cells as grey density and the upper five levels of both clock trees (``scripts/clock_png.py``).

.. image:: r12_clock_tree.png
   :width: 600

Run 12b's final database: every level of both clock trees over the floorplan.

.. image:: r12_congestion.png
   :width: 600

Run 12's global-route database (``make congestion``): 143,648 tiles, the worst at 100% and none over. The macros read red: over the macro row M6 is the only east-west layer, and it is full.

.. image:: r12_ir_VDD.png
   :width: 400

.. image:: r12_ir_VSS.png
   :width: 400

Static IR drop of run 12b's sign-off run, VDD (worst 10.8 mV, mean 6.4 mV) and VSS (worst 11.1 mV, mean 6.3 mV).

What comes next
---------------

- The ECO stage's first session read its constraints before extraction too; commit ae89f31 reads them after, so that the ECO's own repair aims at the sign-off command's reference pin. Run 13 is ``make signoff`` at that commit on an empty build folder, with the ECO pass stage in ``make``.
- Clock trees: the crossing nets need a route decided before the signals take M6 over the macro row, or a tree whose crossing nets sit in the strips from the start and are balanced there.
- Clock-pin slew: the same crossing nets; a driver on the registers' side of the bank removes the detour from the leaf net.
