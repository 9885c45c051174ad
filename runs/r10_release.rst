Run 10: release run
===================

Run 10 is the release run: ``bash scripts/release.sh 7025e78 /var/cache/durgan-sar/release10b``, which clones the repository, checks out commit 7025e78, points ``build/`` at an empty folder, runs ``make signoff`` (``scripts/signoff_all.sh``: every stage from synthesis to the final views, the hand-off views, the project's own checks and ``signoff run``) and then ``signoff run signoff/sar_slice.toml --release``. Stages ran at 4 threads and detailed routing at 8, as pinned in the flow, and the sign-off command at 6 jobs. A first start of the same command (folder ``release10``) was ended by a restart of the machine during detailed routing; nothing of it was kept, and this run began on an empty build folder on the new machine.

Changes against run 09
----------------------

Each change is taken from a report of run 09 or of its ECO round, and the clock-stage rules were judged on run 09's placement (``build/t10a``, the same scripts as commit 7025e78) before the release started.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - stage
     - change
     - reason and trial figure
   * - placement
     - a held buffer at every switching port, port registers included (328 port buffers, run 09: 185)
     - run 09's sign-off port check flagged the two reset pins and scan_in[6], whose one load is a register
   * - clock stage
     - the cell port's 278 port registers on a branch buffer of their own; 18 of them that stood more than 40 um west of the others moved beside them first (the four XOFF samples from x = 161 to 167 um, and 14 transmit-FIFO read-side and receive-valid registers from x = 247 to 253 um)
     - run 09's routed port-register skew was 91.5 ps against 50 ps, on a 55 um branch under a register-tree root that the receive drop counters pulled to x = 200 um; on the trial, the port registers' worst distance from the cell clock's mean arrival fell from 28.6 to 16.2 ps on estimates
   * - clock stage
     - leaf clusters of at most 10 pins within 30 um (the builder's own choice was 10 pins within 50 um); wider leaves split into parts from the same parent while the parent keeps at most 10 loads (283 leaves, 284 buffers); 100 leaf buffers moved to the centre of their pins
     - run 09's gated leaves of up to 17 pins over 40 to 75 um, and a leaf buffer 42 um from its pins, gave up to 160 ps of clock-pin slew at TT (limit 60 ps); on the trial, the worst clock-pin slew on estimates fell from 115 to 60.3 ps (2 pins over 60 ps, run 09: 43). A first trial without the cap on the parent's loads gave one read-return parent 20 loads and the core clock 98.6 ps of skew at SS on estimates, so the cap was added
   * - clock stage
     - the builder's single root buffer under each clock gate removed (115 gates)
     - run 09's worst setup path was a context gate's enable, with the gate clocked at 172 ps against a launch at 355 ps
   * - ECO
     - setup margin 10 ps and hold margin 15 ps
     - run 09's ECO round, with 0 and 5 ps, ended at setup -6.4 ps and hold -8.5 ps after routing every net again

On the trial the clock stage met its clock check at both corners (core_clk skew 69.6 ps at SS and 53.4 ps at FF, insertion 256.6 to 326.2 ps; cell_clk 59.3 and 39.1 ps), with setup +2.0 ps and hold +8.9 ps after 3,504 hold buffers. The release run's clock stage gave the same figures (3,504 hold buffers, setup +2.01 ps, hold +8.86 ps), since the flow repeats exactly at a fixed thread count.

Stages
------

Wall times are from the stage logs of the run (start 07:58, make signoff ended after 222 minutes, the release bars after 25 more). Slack is the flow's own on the stage's parasitics, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, grid, placement
     - 11
     - 70,528 synthesised cells (0 SLVT), 74,651 placed (2 SLVT); 328 port buffers
   * - clock stage
     - 6
     - as on the trial: 3,504 hold buffers, setup +2.01 ps, hold +8.86 ps on estimates
   * - global route
     - 16
     - no overflow; before repair setup -135.44 ps and hold -68.16 ps, after repair (418 hold buffers) -8.81 and -24.17 ps (run 09: -11.09 and -51.74 ps)
   * - detailed routing
     - 66
     - design repair first (415 buffers on 266 nets, 29 resized; -8.82 and -24.48 ps), then 62.6 minutes of routing at a 41.5 GB peak, markers per iteration ``38271 6854 4723 233 11 2 2 0``; on extracted parasitics setup -24.84 ps (TNS -481 ps) and hold -29.56 ps
   * - ECO
     - 73
     - repair on extracted parasitics: 130 buffers on 170 slew nets, 4 resized; setup 50 resized (7 up, 43 by threshold) and 1 clone, to +10.1 ps; hold 2,046 buffers, to +15.0 ps. 2,188 cells new or changed, 4,198 nets touched (7 clock leaf nets whose registers were resized), 83,470 signal nets routed again in 68.3 minutes at a 42.1 GB peak, markers ``38333 6326 4490 264 4 2 2 0``; after routing setup -23.67 ps (TNS -508 ps) and hold -2.19 ps
   * - final, GDS, views
     - 7
     - final from the ECO database, 87,634 cells (4,289 SLVT, 4.9%); the eleven hand-off views written
   * - own checks, tests, models
     - 15
     - listed below
   * - ``signoff run``
     - 26
     - ``SIGNOFF FAIL``, see below
   * - ``signoff run --release``
     - 25
     - ``SIGNOFF FAIL``, see below

The ECO's repair aimed at +10 ps setup and +15 ps hold, and routing every net again moved setup by 34 ps and hold by 17 ps. The hold margin held; the setup margin did not. Run 09's round moved them by 6 and 13 ps, so the step is not a fixed offset that a larger margin covers: it changes with the paths that the new routes slow down.

Sign-off verdict
----------------

``make signoff`` ran ``signoff run signoff/sar_slice.toml -j 6``::

    SIGNOFF FAIL sar_slice (not signed off): 24 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/sar_slice.toml --release -j 6`` on the same build::

    SIGNOFF FAIL sar_slice (not signed off): 24 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars count the three open classes as failed, since their pending rows stand. record failed because ``runs/signoff.csv`` at commit 7025e78 held run 09's figures from the routing stage (setup -78.8 ps, hold -59.4 ps); ``signoff run signoff/sar_slice.toml --only slack,power,routing,size,placement --record -D flow=<run 10's flow folder>`` (7 minutes) then wrote run 10's figures there. lock was not applicable because the release checkout had no locked file beside it; CI compares it. The release is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - run 09 after one ECO round
     - run 10 (release)
   * - slack, func SS setup
     - -6.3 ps (4 endpoints)
     - -23.7 ps (69 of 42,019 endpoints, TNS -824.7 ps): a reassembler context gate's enable from ``u_reassembler.scan_index[0]``, the drop counters, and ``pkt_out_ready`` to ``pkt_out_data``
   * - slack, hold
     - -8.5 ps at FF (10 endpoints)
     - -2.2 ps at FF (4 endpoints, read-return ``bank_out`` scan links); SS +9.1 ps, TT +6.9 ps
   * - slack, shift setup
     - passes
     - passes (+257.1 ps at SS)
   * - electrical
     - 23 slew pins at SS (worst 358.9 ps), 3 ports without a buffer
     - 23 slew pins at SS, 12 at TT, 17 at FF (worst 378.8 ps at SS on bank 6 and 7 write data); every port buffered
   * - clocks, cell_clk port skew
     - 85.3 to 87.4 ps (limit 50 ps)
     - 22.1 ps at SS, 32.8 ps at TT, 38.8 ps at FF: passes
   * - clocks, core_clk port skew
     - passes
     - 24.4 to 31.1 ps (limit 47.15 ps): passes
   * - clocks, clock-pin slew at TT
     - 159.0 ps on 228 pins
     - 142.3 ps on 77 pins (69 of them read-return ``bank_out`` registers under the bank gates' clock trees)
   * - ir
     - 1.54% VDD, 1.56% VSS
     - 1.55% VDD, 1.59% VSS
   * - power (workload, TT)
     - 121.45 mW
     - 118.92 mW (memories 65.5 mW, clock network 14.3 mW)
   * - wire length, cells
     - 862,965 um, 89,139 cells
     - 865,395 um, 87,634 cells, cell area 14,522.8 um2 (58.4% with the macros)

rtl, equiv (268 outputs, 20,408 registers and 1,198 macro inputs proved equal to the synthesised netlist), gatesim, lvs, drc (100 of 496 windows, 0 judged markers), routing (0 violations), grid, ir, macros, crossings, sdc, constrained, exceptions, corners, parasitics, power, size, placement, goals, bench, coverage (99.3% lines, 98.8% branches) and mutants (93.3%, 95.0% in control logic; the same three survivors) pass.

Own checks
----------

On the same build, from ``make signoff``'s log:

- cell list: passes on the synthesised, placed, routed and final netlists (70,528, 74,651, 85,457 and 87,634 cells; SLVT 0.0%, 0.0%, 4.9%, 4.9%);
- floorplan and scan: ``check_floorplan: PASS``, 12 chains of 1,569 to 2,325 flops;
- scan shift on the final netlist: ``scan shift PASS: 12 chains, 20344 flops``;
- reset X: ``xprop reset PASS, 0 unknown samples``;
- reference model: 27 passed; unit testbenches: 7 passed, 0 failed;
- Murphi models: the message model 6,985,364 states, the pipeline model's RX half 1,193,768 and TX half 1,678 states, each ``No error found``;
- clock check on the final database with extracted parasitics: **fails**. At SS core_clk reaches its sinks at 271.5 to 402.4 ps (skew 130.8 ps, insertion 402.4 ps; latest ``u_config_unit.rx_free_held[5]``, earliest a link memory) and cell_clk at 212.7 to 396.0 ps (skew 183.3 ps; latest ``u_cell_port.u_rx_fifo.stage_index[4]``); at FF core_clk skew 104.5 ps and cell_clk 177.5 ps.

The routed core_clk tree is the best so far (skew 130.8 ps and insertion 402.4 ps, against run 08's 157.3 and 423.3 ps and run 09's 170.1 and 429.1 ps) but still misses both limits. The routed cell_clk tree is worse than run 09's (112.2 ps): the register tree that is left after the port registers moved to their own branch has its root at x = 200 um, a level-2 buffer at x = 167 um, and under it a leaf buffer at x = 244.5 um that drives ``stage_index[4]`` and ten other receive-FIFO registers, so one net runs about 80 um east and back. The sign-off command's cell_clk port skew, which covers the port registers only, passes.

Reading the paths
-----------------

- Setup at SS, the context gates: ``u_reassembler.g_context[12].u_gate.u_icg`` is clocked at 173.6 ps (through ``clkbuf_1_1_0_core_clk``, 12 loads, and ``clkbuf_leaf_18_core_clk``), while its enable launches from ``scan_index[0]`` at 286.2 ps; the 781 ps enable path through the context compare, the bad-cell decode and the enable's NAND gets 112 ps less than a period. A gate must be clocked earlier than its own registers by its subtree's delay, so this class closes with a shorter enable path or a gate placed lower in the tree, not with the tree's balance.
- Setup at SS, ``pkt_out_ready``: the input reaches ``pkt_out_data[77]_reg`` through three hold buffers (``hold16878``, ``hold12644``, ``hold16879``, 105 ps together) before the output register's hold-or-load select. The port's delay is referred to a register at the clock's mean arrival (326 ps at SS), while ``pkt_out_data[77]_reg`` is clocked at 286 ps, so hold repair at FF saw little room and setup at SS paid for it.
- Hold at FF: 4 scan links out of the read-return's ``bank_out`` registers, by at most 2.2 ps.
- Slew: 23 pins at SS, all but one on the AO21 write-data muxes in front of the banks: 18 in banks 4 to 7 (bits 69, 90, 91, 92 and 104) and 4 in banks 0 to 3 (an input of the NOR2 before bit 65's AO21); the last is a read-return OR4 input (``txr_chain[124]``). The ECO's slew repair (130 buffers) left the stage with 34 pins over its own margin, and routing again moved them.
- Clock-pin slew at TT: 77 pins, 69 of them ``bank_out`` registers of the read return, under the bank gates' own clock trees (the worst, ``bank_out[432]``, on a level-4 BUFx12f of bank 4's gated clock). Read afterwards on the final database at SS: that buffer stands at x = 166.1 um with a dummy balancing load (a BUFx8) beside it and drives ten ``bank_out`` registers at x = 187 to 188 um, and the registers' clock pins see 143.4 ps of slew. Ten flop clock pins 21 um away do not explain that slew, so the routed shape of that net is the next thing to read; it was not read in this run.

Pictures
--------

Drawn by ``make pictures`` and ``make congestion`` from run 10's final and global-route databases and the release sign-off run's IR maps:

- ``r10_clock_upper.png``: the upper five levels of both clock trees over the placed cells (core_clk from the northeast pin in blue to green and amber, cell_clk in magenta); the cell port's port-register branch fans out at the east edge, and the rest of cell_clk runs west to x = 160 um.
- ``r10_clock_tree.png``: the full trees with each leaf buffer's sinks.
- ``r10_ir_VDD.png`` and ``r10_ir_VSS.png``: worst drop per 1 um bin, 10.9 and 11.1 mV at worst (limit 21 mV), mean 6.4 and 6.3 mV.
- ``r10_congestion.png``: global-route usage, worst tile 100%, no tile over.

.. image:: r10_clock_upper.png
   :width: 600

What comes next
---------------

Each item follows from a report of this run:

- the context gates' enables: a gate per context lower in its subtree, or the enable decode shortened; the design review's clock-gating budget is the place to set how much earlier than its registers a gate may be clocked;
- port input paths: keep hold buffers off port inputs whose capture register is clocked earlier than the reference pin, by repairing hold on ports against the same reference as the sign-off constraints;
- the cell clock's register tree: its root and upper buffers at the centre of its sinks east of x = 200 um, checked on global-routed wires before detailed routing;
- the banks' write data: the AO21 muxes of banks 4 to 7 with a stronger drive or a buffer before the macro pins, with a slew margin on those nets in the ECO;
- the ECO's reroute step of 6 to 34 ps: an incremental reroute of only the touched nets, which every try so far broke in the router's first pass.
