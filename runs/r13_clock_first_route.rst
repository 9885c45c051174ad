Run 13: clock nets routed first
===============================

Run 13 is ``make final`` and then ``make signoff`` (``scripts/signoff_all.sh``) on a new machine with an empty build folder, so every stage was rebuilt from the committed files. The stages up to the clock stage ran at commit ae89f31, which has run 12b's ECO pass stage in ``make`` and has the ECO stage read its constraints after extraction. The global route, routing and ECO stages ran at 8215c68, which routes the clock nets first in the global route stage. The ECO pass, the final stage and everything after them ran at bdcbf37, which adds the ECO pass's clock skew step. The commit between those two, e9804fb, changes only ``scripts/signoff_all.sh``. Stages ran at 4 threads and detailed routing at 8, as pinned in the flow. How the end of ``make signoff`` went is under Own checks.

What run 13 decided
-------------------

- Routing the clock nets first, alone, and the signals around them closes the routed clock trees. Core_clk skew on the extracted final database is 76.0 ps at SS and 54.6 ps at FF, with insertion up to 325.2 ps, and cell_clk skew is 66.9 and 54.4 ps (run 12: 128.4, 105.0, 400.4, 178.7 and 173.3 ps). The project's clock check passes at both corners, for the first time on a routed block. The worst clock-pin slew at SS is 56.1 ps (run 12: 140.6 ps at TT).
- The routed tree, before the ECO pass, missed the core skew limit by 1.2 ps (81.2 ps at SS on the routing stage's database; 79.9 ps after the ECO). The ECO pass now swaps clock cells above the earliest sinks to a slower flavour while the skew is over 76 ps. Four swaps took it to 76.0 ps.
- With the tree closed, hold needs far fewer buffers at global route (172 against 418), and the global route stage takes 6.5 minutes instead of 24.
- The ECO stage reads its constraints after extraction (commit ae89f31). Its repair and the ECO pass then agree on the reference pins, and the ECO pass found no setup or hold swap to make.

The clock-first route
---------------------

Run 12 found where the routed trees' skew comes from (``runs/r12_rebuild_eco_pass.rst``). A few clock nets have their pins on both sides of a bank inside the macro row, where only M6 crosses the macros east to west. When the signals and the clock nets are routed together, the signals fill M6 over the row, and the global router takes these clock nets out to the strips and back. The tree is balanced on placement estimates, which assume straight wires, so each such detour lands as skew. Run 12's trials changed the tree and made it worse. This run changes the route instead.

``runs/r13_trials/clock_first.tcl`` reads the clock stage's database and routes it in one of two ways, then reads the clock figures on global-route parasitics at SS:

- ``stock``: one global route of every net, as the stage did up to run 12;
- ``clock_first``: the signal nets' cell pins are disconnected, and the global router routes the 3,308 clock nets alone. It then opens an incremental window, connects the pins again (which marks each signal net as changed) and routes the 79,659 signal nets around the clock routes.

Neither runs the stage's repair. Both ran on run 13's clock-stage database (commit ae89f31), at 4 threads, beside the global route stage that was then stopped.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - at SS, global-route parasitics
     - stock
     - clock first
   * - core_clk insertion, earliest to latest (ps)
     - 279.8 to 402.0
     - 256.3 to 326.4
   * - core_clk skew (ps)
     - 122.1
     - 70.1
   * - cell_clk insertion, earliest to latest (ps)
     - 211.4 to 379.5
     - 178.1 to 252.7
   * - cell_clk skew (ps)
     - 168.1
     - 74.6
   * - worst clock-pin slew (ps)
     - 141.5 (``u_read_return.bank_out[432]``)
     - 58.2 (``u_reassembler.g_context[9].value[18]``)
   * - clock pins over 100 ps
     - 41 of 20,428
     - 0
   * - overflow
     - none
     - none
   * - setup WNS and TNS (ps), before repair
     - -135.44, -6,797
     - -131.81, -9,667
   * - hold WNS (ps), before repair
     - -68.16
     - -5.67
   * - global route time
     - 7 minutes
     - 7 s for the clock nets, 106 s for the signals

The stock figures repeat run 12's global route (core skew 131.3 ps, insertion 408.4 ps and cell skew 172.4 ps on run 12's stage with repair). With the clock nets routed first, both trees land within a few ps of what they were balanced to on estimates (core 69.6 ps at the clock stage). The signals pay for it in TNS (the worst path barely moves), and that is left to the stage's setup repair. Hold before repair improves by 62 ps, because the hold misses before repair came from the clock's detours.

The change went into ``flow/global_route.tcl`` (commit 8215c68), and run 13's global route stage was started again from the clock stage's database. The stage stops with an error if a clock net, or a signal net with two or more pins, is left without a route. That guard was seen to fail once (``runs/checks_seen_to_fail.rst``). The 47 signal nets without guides have one pin each: unused read-data outputs of the link memories.

Stages
------

Slack is the flow's own on its parasitics, setup at SS and hold at FF. Wall times are from the databases' times and the stage logs.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, grid, placement
     - 11
     - 70,528 synthesised cells, as runs 10 to 12
   * - clock stage
     - 5
     - as runs 10 to 12: 3,504 hold buffers, setup +2.01 ps, hold +8.86 ps on estimates
   * - global route, clock nets first
     - 6.5
     - 3,308 clock nets routed alone, then 79,659 signal nets in the incremental window, no overflow; before repair setup -131.81 ps and hold -5.67 ps; the repair made 90 cells larger or faster, added 7 buffers and 172 hold buffers (run 12: 418): setup +0.37 ps, TNS 0, hold +9.57 ps (run 12: -8.81 ps and -24.17 ps). The stage took 24 minutes in run 12, mostly in hold repair
   * - detailed routing
     - 76
     - 70.0 minutes of routing at 8 threads, peak 41.0 GB, markers per iteration ``40071 6419 4701 271 5 2 2 0``. On extracted parasitics, with the constraints read after extraction (the ECO stage's first report): setup -50.48 ps (TNS -1,081.4 ps), hold -0.71 ps. Run 12's -27.30 ps was read with constraints from before extraction, so the two do not compare
   * - ECO
     - 92
     - 286 nets split behind a buffer; design repair 29 slew violations (9 buffers, 3 resized); setup repair on 100 endpoints from -42.44 ps (worst a context clock gate's enable) to +10.58 ps, 82 cells resized (73 by threshold), 2 pin swaps; 1,298 hold buffers on 1,247 endpoints (run 12: 613 on 2,426); 1,604 cells new or changed, 3,179 nets touched (6 clock nets); 81,790 signal nets routed again in 84.2 minutes, markers ``39253 5924 4118 210 5 2 2 0``, peak 42.1 GB; after routing setup +3.15 ps and hold +1.10 ps; the threshold pass made 1 cell faster: setup +5.86 ps. The second session put the swap onto the routed database and kept its 152,530 patches and 85,143 routed nets
   * - ECO pass
     - 4
     - constraints read on extracted wires (core ports referenced to ``u_shared_buffer.u_tx_writer.cell_received[0][1]``, cell ports to ``u_cell_port.u_rx_fifo.u_storage.entry[983]``): setup +5.86 ps, hold +1.10 ps, as in the ECO, which now reads them the same way. The new clock step read core_clk skew 79.9 ps at SS and put four of the segmenter's context-gate branch buffers (``clkbuf_1_*__f_u_segmenter.g_context[2]`` and ``[3]``) from SLVT to LVT, which took the earliest registers from 245.3 to 249.2 ps: skew 76.0 ps. cell_clk read 66.9 ps and was left alone. No setup, hold or slew swap was needed. The apply session kept every patch and routed net
   * - final, GDS
     - 3
     - setup +5.86 ps, TNS 0, hold +1.10 ps


Sign-off
--------

``signoff run signoff/sar_slice.toml -j 6 --record --out`` (a folder of its own) on run 13's flow folder ran for 38 minutes and ended::

  SIGNOFF PASS sar_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its lines, in the order printed::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  macros       11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      5 of 5 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        3 of 3 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist

The notes it printed say what it left out: equivalence compared with scan_en = 0 only, and not on the scan outputs; LVS took the memories as black boxes with their LEF pins and traced metal and vias to the cells' pins (the kit has no LVS deck); paths through the memories are timed on their typical views; one set of RC rules serves SS and FF; power uses activity from a run without cell delays, and the memories' power is what their Liberty and the configuration state; IR is static with ideal supplies at the 27 bump points.

Figures from its timing reports (``timing/<mode>/<corner>/sta.tsv``) and its record (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - func setup WNS (ps)
     - +5.86
     - +160.45
     - +215.87
   * - func hold WNS (ps)
     - +18.55
     - +16.91
     - +1.10
   * - shift setup WNS (ps)
     - +251.74
     - +446.80
     - +540.81
   * - worst clock-pin slew (ps), ``u_reassembler.g_context[9].value[18]``
     - 56.1
     - 52.2
     - 51.6
   * - core_clk mean arrival at its sinks (ps)
     - 270.5
     - 215.2
     - 187.0
   * - cell_clk mean arrival at its sinks (ps)
     - 205.4
     - 155.6
     - 130.3

Power 118.0 mW at TT (run 12b: 118.8 mW), wire 856,326 um, standard-cell area 14,356.5 um2, static IR drop 1.49% on VDD and 1.50% on VSS. The ``runs/signoff.csv`` figures are this run's, written by the command's record.

Own checks
----------

``make signoff`` (``SIGNOFF_ARGS=--record bash scripts/signoff_all.sh``) was started on the finished flow folder. It ran ``make final`` (nothing to do) and ``make views``, which wrote all eleven views from the final database. ``make congestion THREADS=2`` was then run beside it for the congestion picture. Every stage's input sums include the thread count, so that ``make`` rebuilt synthesis, floorplan, grid and placement at 2 threads. The ``make signoff`` chain, at 4 threads, then saw changed sums in its cell list step and began the clock stage again. Both were stopped about 30 minutes later, and neither got past the clock stage.

- Not touched: run 13's files from the global route on (``global_route.odb``, ``route.odb`` and ``route.v``, the ECO and ECO pass databases, ``final.odb``, ``final.v``, ``final.spef``, ``final.gds``) and the views.
- Lost: the clock stage's database, and the logs of the stages before the global route. Their figures above had been read from those logs before.
- Rebuilt at 2 threads: the synthesised netlist, byte-identical to the one that CI's clean clone of the same commit built at 4 threads, and the scan-stitched placement database, also byte-identical to CI's. The rebuilt placed database and netlist are therefore taken as equal to run 13's, but the placed netlist that the cell list check read is the rebuilt one.

The sign-off run (``signoff run signoff/sar_slice.toml -j 6 --record``, below) and the project's checks were then run with their make recipes' commands, not through ``make``. ``make`` would have rebuilt every stage (about four hours). On run 13's files:

- cell list: PASS on the synthesised (70,528 cells, no SLVT), placed (74,651, 2 SLVT), routed (83,414, 4.9% SLVT) and final (85,007, 4.9% SLVT) netlists;
- floorplan and scan: PASS (utilization 54.7%, link memory gap 2.160 um, twelve chains of 1,569 or 1,570 flops on core_clk and 2,324 or 2,325 on cell_clk);
- clock check on the final database with extracted parasitics, one corner a session: PASS at SS (core_clk insertion 249.2 to 325.2 ps, skew 76.0 ps; cell_clk 179.8 to 246.6 ps, skew 66.9 ps) and at FF (core 169.6 to 224.2 ps, skew 54.6 ps; cell 113.9 to 168.3 ps, skew 54.4 ps);
- scan shift on the final netlist: PASS, 12 chains, 20,344 flops;
- reset X on the synthesised netlist: PASS, 0 unknown samples;
- reference model: 27 tests passed; unit testbenches: all 7 PASS; Murphi models: PASS.

The same clock check on the routing stage's database, with the parasitics that the ECO stage extracted from it, read core_clk skew 81.2 ps at SS, a FAIL by 1.2 ps, and passed at FF (55.9 ps). That is what the ECO pass's clock step answers.

Pictures
--------

.. image:: r13_clock_upper.png
   :width: 600

Run 13's final database: the macros, the placed cells as grey density and the upper five levels of both clock trees (``make pictures``).

.. image:: r13_clock_tree.png
   :width: 600

Run 13's final database: every level of both clock trees over the floorplan.

.. image:: r13_congestion.png
   :width: 600

Run 13's global-route database (``scripts/congestion_map.tcl`` and ``scripts/congestion_png.py``, the commands of ``make congestion``): 143,648 tiles, the worst at 100% and none over, as run 12. The clock nets take little of M6 over the macro row, so the map looks as run 12's.

.. image:: r13_ir_VDD.png
   :width: 400

.. image:: r13_ir_VSS.png
   :width: 400

Static IR drop of run 13's sign-off run: VDD worst 10.4 mV at (105.7, 85.6) um, mean 6.3 mV; VSS worst 10.5 mV at (158.8, 88.6) um, mean 6.3 mV, against the specification's 21.0 mV (3% of 0.7 V).

What comes next
---------------

- The figures of ``doc/integration.rst`` (clock arrivals, IR, power) and ``doc/critical_paths.rst`` are still run 10's. Both should be written again from a release run of this flow.
- Hold at FF has 1.1 ps of margin, and core skew at SS 4.0 ps. A run on another machine, whose detailed router does not repeat run 13's wires exactly (runs 10 and 12), can land either one on the other side. The ECO pass's clock step and the ECO's hold repair are there to take that step.
- ``make congestion`` with another thread count rebuilt the stages (see Own checks): diagnostic targets should not carry the stage sums' thread count.
