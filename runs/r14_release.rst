Run 14: release 1.0
===================

Run 14 is the release run: ``scripts/release.sh COMMIT WORK`` clones one commit, points its ``build/`` at an empty folder, runs ``make signoff`` there (every stage from synthesis, the views, the project's own checks and the sign-off command) and then the sign-off command's ``--release`` bars. Nothing else wrote its build folder. Stages ran at 4 threads and detailed routing at 8, as the flow pins them.

What run 14 decided
-------------------

- Release 1.0 is commit 765da2d. ``make signoff`` on an empty folder ended with ``SIGNOFF PASS sar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, every own check passed, and the release bars then gave ``SIGNOFF PASS sar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` with the release flag set in its report.
- The figures moved from run 13 within the record's bars: setup at SS +5.99 ps (+5.86), hold at FF +7.97 ps (+1.10), core skew at SS 72.7 ps (76.0), cell skew at SS 73.7 ps (66.9), clock-pin slew at TT 56.0 ps (52.2), power 117.8 mW (118.0).
- The first attempt, at commit 0335244, stopped in the global route stage on a fault of the installed router (GRT-0228), which setup repair without buffer removal avoids (below).
- The clock-first global route does not repeat its signal routes between runs, so each rerun lands its own margins.

Release run (commit 765da2d)
----------------------------

``scripts/release.sh 765da2d /var/cache/durgan-sar/r14b`` started at 06:58 UTC on an empty folder. Commit 765da2d has the stage commands of run 13 and, in the global route and ECO stages, setup repair without buffer removal (first attempt, below). Slack is the flow's own on its parasitics, setup at SS and hold at FF. Wall times are from the stages' input sums and products in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 10 52 22

   * - stage
     - minutes
     - run 14
     - run 13
   * - synthesis, floorplan, grid, placement
     - 14
     - 70,528 synthesised cells, 74,651 placed; setup +2.47 ps after placement
     - as run 14 (11 minutes)
   * - clock stage
     - 6
     - 7 trunk nets; 3,504 hold buffers; setup +2.01 ps, hold +8.86 ps on estimates
     - the same figures
   * - global route, clock nets first
     - 6
     - 3,308 clock nets alone, then 79,659 signal nets, no overflow; before repair setup -185.84 ps (TNS -6,313 ps), hold -5.67 ps; the repair, with no buffer removal, resized 82 cells, added 6 buffers, 1 clone and 2 pin swaps, and no hold buffer (176 endpoints under the 10 ps margin, worst +9.06 ps): setup +0.48 ps, TNS 0, hold +9.06 ps
     - before repair -131.81 and -5.67 ps; 172 hold buffers; +0.37 and +9.57 ps
   * - detailed routing
     - 68
     - design repair 303 buffers on 202 nets, 39 resized; 61.8 minutes of routing at 8 threads, peak 40.9 GB, markers per iteration ``37073 5842 3817 186 1 0``; on extracted parasitics (the ECO stage's first report) setup -54.52 ps (TNS -902.0 ps), hold -8.23 ps
     - 70.0 minutes, ``40071 6419 4701 271 5 2 2 0``; -50.48 and -0.71 ps
   * - ECO
     - 78
     - 306 nets split behind a buffer; design repair 12 buffers on 49 nets, 2 resized; setup repair on 100 endpoints to +10.15 ps, 46 resized (36 by threshold), 1 pin swap; 1,210 hold buffers on 1,215 endpoints; 1,539 cells new or changed, 3,059 nets touched (6 clock nets); 81,778 signal nets routed again in 69.6 minutes, markers ``37007 5479 3678 130 7 0``, peak 41.8 GB; after routing setup -0.72 ps and hold +7.97 ps; the threshold pass made 6 cells of the drop counters' next-state logic faster: setup +5.99 ps
     - 1,298 hold buffers; 84.2 minutes of routing; +3.15 and +1.10 ps after routing, +5.86 ps after 1 swap
   * - ECO pass
     - 4
     - constraints read after extraction (core ports referenced to ``u_reassembler.delay_data[82]``, cell ports to ``u_cell_port.u_rx_fifo.u_storage.entry[3043]``): setup +5.99 ps, hold +7.97 ps. The clock step read core_clk skew 81.5 ps at SS and moved the four branch buffers under the segmenter's context gates 2 and 3 (``clkbuf_1_*__f_u_segmenter.g_context[2]`` and ``[3]``) from SLVT to LVT and then to RVT, eight steps: skew 72.7 ps. cell_clk read 73.7 ps and was left alone. No setup, hold or slew swap; the apply session kept 152,413 patches and 84,928 routed nets
     - 79.9 to 76.0 ps in four steps (SLVT to LVT)
   * - final, GDS
     - 3
     - setup +5.99 ps, TNS 0, hold +7.97 ps
     - +5.86 and +1.10 ps
   * - views
     - 6
     - all eleven views (below)
     - run 10's were the released ones

Clock skew was read on extracted parasitics at SS by the ECO pass's clock step on the ECO's database (core 81.5 ps, cell 73.7 ps) and by the clock check on the final database (core 72.7 ps, cell 73.7 ps). It was not read on the routing stage's database in this run; in run 13 it was 81.2 ps there, 79.9 ps after the ECO and 76.0 ps after the ECO pass.

Sign-off
--------

``make signoff`` (``scripts/signoff_all.sh``) ran ``make final`` (every stage above), ``make views``, and then ``signoff run signoff/sar_slice.toml -j 6`` with the own checks beside it. The whole step took 216 minutes. The sign-off run took 31 minutes and ended::

  SIGNOFF PASS sar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its lines, in the order printed::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  macros       11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      5 of 5 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       43 of 43 items passed

The release clone has no locked folder beside it, so lock had nothing to compare. ``signoff lock`` in the project's checkout printed ``LOCK PASS`` (0 of 1 locked files missing or changed), and CI compares the lock on every landing. record compared the run's figures with run 13's ``runs/signoff.csv`` and passed.

The notes it printed say what it left out: equivalence compared with scan_en = 0 only and not on the scan outputs, and 16 of 62,766 compare points rest on 20,000 random cycles rather than a proof; LVS took the memories as black boxes with their LEF pins and traced metal and vias to the cells' pins (the kit has no LVS deck); the DRC deck ran on 100 of the die's 496 windows, and 125,818 markers in 14 rules that stock blocks break too were not judged; paths through the memories are timed on their typical views; one set of RC rules serves SS and FF; power uses activity from a run without cell delays, and the memories' power is what their Liberty and the configuration state; IR is static with ideal supplies at the 27 bump points; nets with a non-default rule were held to the LEF's spacing. The mutant check's three survivors are run 13's.

``signoff run signoff/sar_slice.toml --release -j 6`` then ran in the same clone for 35 minutes, with the same lines, the same notes and the same last line; its ``report.json`` has ``verdict`` PASS, ``release`` true and nothing left unrun. The record bar (43 of 43 items) compared the run with run 13's ``runs/signoff.csv``.

Figures from its timing reports (``timing/<mode>/<corner>/sta.tsv``) and its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - func setup WNS (ps)
     - +5.99
     - +158.22
     - +221.64
   * - func hold WNS (ps)
     - +20.35
     - +17.64
     - +7.97
   * - shift setup WNS (ps)
     - +257.85
     - +450.75
     - +552.09
   * - worst clock-pin slew (ps), ``u_reassembler.g_context[9].value[18]``
     - 59.7
     - 56.0
     - 55.5
   * - core_clk mean arrival at its sinks (ps)
     - 270.2
     - 215.0
     - 186.7
   * - cell_clk mean arrival at its sinks (ps)
     - 202.8
     - 153.4
     - 128.3

Power 117.8 mW at TT (memories 65.5 mW, clock network 13.8 mW, other sequential cells 18.0 mW, combinational 20.5 mW; run 13: 118.0 mW), wire 852,478 um, standard-cell area 14,317.8 um2, static IR drop 1.49% (10.4 mV) on each rail. ``runs/signoff.csv`` was written again with these figures by ``signoff run signoff/sar_slice.toml --only slack,power,routing,size,placement --record -D flow=<run 14's flow folder>``, run in the project's checkout with a folder of its own (29 minutes; ``SIGNOFF PARTIAL``, as every ``--only`` run is, with its five groups passing). It changed setup slack, hold slack, power, wire length and cell area; the other figures stand.

Own checks
----------

From the logs that ``make signoff`` wrote in ``build/own_checks``, all with exit status 0:

- cell list: PASS on the synthesised (70,528 cells, no SLVT), placed (74,651, 2 SLVT), routed (83,264, 4.9% SLVT) and final (84,792, 4,118 SLVT, 4.9%) netlists;
- floorplan and scan: PASS (twelve chains of 1,569 or 1,570 flops on core_clk and 2,324 or 2,325 on cell_clk, signal layers M2 to M7);
- clock check on the final database with extracted parasitics, one corner a session: PASS at SS (core_clk insertion 253.6 to 326.3 ps, skew 72.7 ps, memories 253.6 to 295.6 ps; cell_clk 172.0 to 245.8 ps, skew 73.7 ps) and at FF (core 171.4 to 224.6 ps, skew 53.2 ps; cell 112.1 to 165.0 ps, skew 52.8 ps);
- scan shift on the final netlist: PASS, 12 chains, 20,344 flops;
- reset X on the synthesised netlist: PASS, 0 unknown samples;
- reference model: 27 tests passed; unit testbenches: 7 passed, 0 failed; Murphi models: PASS.

Views
-----

``make views`` wrote the eleven hand-off views into ``build/flow/views`` of the release folder (``doc/integration.rst`` says what each holds):

.. list-table::
   :header-rows: 1
   :widths: 28 30 26 16

   * - file
     - view
     - corner or mode
     - bytes
   * - ``sar_slice.gds``
     - layout
     - all
     - 176,757,088
   * - ``sar_slice.lef``
     - abstract
     - all
     - 92,726
   * - ``sar_slice.v``
     - final netlist
     - all
     - 35,747,091
   * - ``sar_slice.spef``
     - parasitics
     - one extraction for all corners
     - 182,776,593
   * - ``sar_slice_ss.lib``
     - timing model
     - SS, func
     - 474,952
   * - ``sar_slice_tt.lib``
     - timing model
     - TT, func
     - 474,596
   * - ``sar_slice_ff.lib``
     - timing model
     - FF, func
     - 474,220
   * - ``sar_slice_func.sdc``
     - constraints
     - func
     - 253,352
   * - ``sar_slice_shift.sdc``
     - constraints
     - shift
     - 242,249
   * - ``allowed.txt``
     - restricted cell list
     - all
     - 6,707
   * - ``cell_list.py``
     - the list's generator
     - all
     - 3,147

Checks and diagnostic targets rebuild no stage
----------------------------------------------

Since commit 9c574f6 the check and diagnostic targets have no stage prerequisites and stop when a file that they read is missing (``runs/checks_seen_to_fail.rst``). On the release folder, after the run, ``make congestion THREADS=2`` (the build ran at 4) exited 0 and wrote the congestion map, and left all 13 input sums and every database, netlist, GDS and SPEF of the folder byte-identical (39 files compared by SHA-256 before and after). The same target at 2 threads in run 13 had rebuilt four stages.

Pictures
--------

.. image:: r14_clock_upper.png
   :width: 600

Run 14's final database: the macros, the placed cells as grey density and the upper five levels of both clock trees (``scripts/clock_dump.tcl`` and ``scripts/clock_png.py``, the commands of ``make pictures``).

.. image:: r14_clock_tree.png
   :width: 600

Run 14's final database: every level of both clock trees over the floorplan.

.. image:: r14_congestion.png
   :width: 600

Run 14's global-route database (``scripts/congestion_map.tcl`` and ``scripts/congestion_png.py``, the commands of ``make congestion``): 143,648 tiles, the worst at 100% and none over.

.. image:: r14_ir_VDD.png
   :width: 400

.. image:: r14_ir_VSS.png
   :width: 400

Static IR drop of run 14's sign-off run: VDD worst 10.4 mV at (304.6, 110.4) um, mean 6.3 mV; VSS worst 10.4 mV at (158.8, 88.6) um, mean 6.3 mV, against the specification's 21.0 mV (3% of 0.7 V).

The pictures were drawn from the release folder's final and global-route databases and from the sign-off run's IR files, with the output written to a folder of their own, so that nothing wrote the release build folder while it ran.

First attempt: stopped at global route (commit 0335244)
-------------------------------------------------------

The first attempt ran at commit 0335244, whose stage commands are run 13's. Synthesis, floorplan, grid, placement and the clock stage repeated run 13's figures (70,528 synthesised cells; 3,504 hold buffers at the clock stage, setup +2.01 ps and hold +8.86 ps on estimates). The synthesised netlist and the scan-stitched placement database were byte-identical to those that CI's clean clone of the same commit built beside it.

The global route stage routed the 3,308 clock nets alone (110,782 um, as in run 13) and the 79,659 signal nets around them, with no overflow. Before repair it read setup -159.63 ps (TNS -10,247 ps) and hold -5.67 ps. Run 13's same stage had read -131.81 ps and -5.67 ps: the same hold, which the clock routes set, and another setup figure, which the signal routes of the incremental window set. The setup repair then stopped the stage::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (437, 153) usage=65535 limit=3300

``make views`` started the stage again in the same chain and stopped at the same line, with the same figures. The run was then stopped, before any sign-off step had files to read.

The cause was read from the repair's own log. The stage's commands, with ``-verbose`` on the setup repair, were run on the attempt's clock-stage database at 4 threads:

- as written: the same stop, at the repair's iteration 162. At iteration 160 the repair had removed one buffer, and its next line shows the removal taken back. Usage 65535 is a count that went below zero, so an edge lost a net's usage once more than it was given;
- with the clock nets held (``setDoNotTouch``) during the repair: the same stop, so no clock net is involved;
- with the trunk's non-default rule taken off the seven trunk nets: a different route (-142.08 ps before repair) and the same stop at another tile (437, 167);
- with ``-skip_buffer_removal`` on the setup repair: the repair ran through. Setup -0.21 ps (TNS -0.21 ps), hold +9.57 ps, 7 buffers added, 94 cells resized, 1 clone, 2 pin swaps and 174 hold buffers, no overflow (run 13: +0.37 ps, +9.57 ps, 172 hold buffers).

Commit 765da2d puts ``-skip_buffer_removal`` on the setup repair of the global route stage, and on the ECO stage's setup repair, which runs in an incremental window too. The release run was started again on that commit with an empty folder. Nothing of the first attempt was reused.

What the first attempt shows:

- The incremental global route of the signal nets does not repeat between sessions whose inputs differ only in ways that should not matter. From the same clock-stage figures, at 4 threads, setup before repair read -131.81 ps in run 13, -159.63 ps three times at commit 0335244 (the attempt, its rerun under ``make views``, and the trial as written), and -185.84 ps in the release run at commit 765da2d, whose stage script differs from 0335244's only in comment lines and in an option of the later repair. The result seems to follow the memory layout of the process, and that was not shown. The flow therefore cannot promise that a rerun repeats its wires, and the margins below are read with that in mind.
- A setup repair that tries a buffer removal and takes it back, inside an incremental global-route window, can leave the router's usage counts wrong. This is a fault of the installed OpenROAD, which the flow now avoids and does not repair.

What comes next
---------------

- The margins are thinner than the targets' read suggests, because the routes do not repeat: clock skew at SS has 6.3 ps on cell_clk and 7.3 ps on core_clk, and hold at FF 8.0 ps. A run whose routes land worse relies on the ECO's hold repair and the ECO pass's clock step.
- Bank 5's clock lags the RX writer's registers by 37 ps at FF. A leaf of its own for each bank, scheduled ahead of its write-data flops, would give the memories' input hold the room that the tree now leaves to hold timing.
- The timing models have not been read back by a timing run of the views alone.
- Why the incremental global route of the signal nets differs between runs was not found.
