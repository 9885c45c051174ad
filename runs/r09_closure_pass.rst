Run 09: closure pass on the routed block
=======================================

Run 09 rebuilt the block from synthesis with the fixes that run 08's sign-off misses pointed to. Each change below is taken from a report of run 08 or of a trial on run 08's databases.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - stage
     - change
     - reason and trial figure
   * - synthesis
     - flops named after their RTL bits, merged flops marked, memory words kept as written (``memory -nomap -nowiden``)
     - run 08's rtl check found no partner for 1,516 registers; on the new synthesised netlist it pairs every register and output, for 0.7% more cells than run 08
   * - floorplan
     - link memories 2.16 um apart
     - run 08's last router marker lay between the abutted pair
   * - power grid
     - M2 follow-pin rails with M1-M2 and M2-M5 vias, M8 and M9 straps 1.8 um at 6.0 and 12.5 um pitch, memory-grid halo 0.5 um at the row edges
     - on run 08's cells the static drop falls from 5.88% to 1.62% (VDD) and from 4.74% to 1.52% (VSS); all 274 V1.S.3 markers paired a grid V1 without an M2 end cap with a signal V1
   * - placement
     - a held buffer at every switching port without one (185)
     - 13 ports met logic directly in run 08
   * - clock stage
     - scan chains stitched again by clock leaf
     - on run 08's tree, 2,823 hold buffers instead of 12,009
   * - constraints
     - shift mode holds both reset pins by case analysis; the 900 ps reset bound stays in func mode
     - run 08's shift setup missed by 2.44 ns on the reset pins

Stages ran at 4 threads up to global route and at 8 in detailed routing, with the flow scripts of commit 4703244. Figures are from ``build/r09/logs``.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - placement (estimates)
     - +2.47
     - 0
     - not run
   * - clock stage (estimates, 3,469 hold buffers)
     - +0.96
     - 0
     - +8.34
   * - global route, before repair
     - -153.83
     - -5,416
     - -87.76 (1,672 endpoints)
   * - global route, after repair (87 hold buffers)
     - -11.09
     - -13.92
     - -51.74
   * - routing stage, after design repair (350 buffers on 227 slew violations, 24 resized)
     - -5.09
     - -7.73
     - -51.36

The synthesised netlist has 70,538 cells (22,651 um2), the placed design 25,009 um2 at 55% of the core. Global route left no overflow (``r09_congestion.png``: usage per tile of the global router, white at 0%, red at 100%; the macros show as full because they block every routing layer up to M4).

Hold at global route stops at -53.3 ps on a few scan inputs (``tx_free_count[0]/SI`` first) with RSZ-0064: the repair gave up within its margin after 87 buffers, against 528 in run 08. The clock stage had met hold with 3,469 buffers on placement estimates, and the step to global-routed clock wires moves the leaves of one chain apart again.

Detailed routing
----------------

Detailed routing (8 threads, 70 minutes, 41.2 GB peak) went, iteration by iteration::

    38201 6688 4566 195 4 2 2 0

and ended with no marker, so the link-memory gap took out run 08's last one. Wire length is 866,441 um (M2 150,131, M3 274,194, M4 162,673, M5 118,443, M6 130,301, M7 30,696) with 1,089,286 vias. The M2 rails took wire off M2 (189,611 um in run 08) and onto M3. The final database (``FINAL_FROM=route``) has 87,291 standard cells, 5.1% of them SLVT, against 97,322 in run 08; the 10,000 fewer cells are mostly the hold buffers that the scan reordering saved.

On the final stage's extraction, setup is -78.8 ps at SS (TNS -1,413 ps) on clock gate enables of the reassembler's contexts and on the banks' write data, and hold -59.4 ps. The step from global route to extracted wires (-5.1 to -78.8 ps) is larger than in run 08 (+0.8 to -19.1 ps), and the routed clock tree is the main part of it (below).

Clock tree
----------

The clock check on the clock stage's database (``make check-clock CLOCK_STAGE=cts``, placement estimates) passes at both corners for the first time: core_clk skew 68.7 ps at SS (insertion 250.9 to 319.6 ps) and 56.2 ps at FF, cell_clk 57.1 and 49.0 ps. The scan reordering left 17,311 of 20,344 links within one leaf net.

Three different attempts at the core clock tree have been made against the specification's 80 ps skew and 350 ps insertion on routed wires:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - attempt
     - method
     - result at SS
   * - 1 (runs 08 and 09)
     - the tree builder with sink clustering, its delay buffers removed, branches balanced by moving leaf buffers and gates between tree nets on M5 placement estimates
     - estimates: skew 68.7 ps, latest 319.6 ps (run 09); global-routed clock wires: 266.6 to 437.6 ps (run 08's tree), latest 423.1 ps (run 09); extracted routed wires: skew 157.3 ps, insertion 423.3 ps (run 08)
   * - 2 (trial on run 08's placement)
     - scripted trunk from the pin along the north edge and down beside the link memories, spine buffers on the row edges, eight rib taps, the builder only below the taps, gates on taps of their own
     - estimates: skew 104.1 ps, latest 358.8 ps; global-routed: 272.8 to 414.3 ps (skew 141.6 ps, 10% to 90% band 37 ps)
   * - 3 (run 09's global route stage)
     - branch balancing again on global-routed clock wires, with incremental global route between passes
     - on run 08's tree the latest pin came from 437.6 to 398.5 ps; on run 09's tree three passes moved 141 branches and widened the spread (95th percentile 364.4 to 371.5 ps), and the repair after it stopped with EST-0104; taken out

The scripted trunk of attempt 2 showed where the time goes. A BUFx12f trunk segment with 107 um of wire takes 46.8 ps at SS (49.6 ps on global route), about 0.45 ps/um, the pin buffer 20 ps, a local stage 23 to 33 ps and an ICGx4 57 ps. The farthest west register is about 430 um of wire and eight stages from the pin, about 316 ps, which leaves about 34 ps of the 350 ps for spread before the global router's detours on long clock nets (20 to 40 ps). A spine over the memories came back from the global router as a 390 um detour on M4 and M5, since the router keeps long wires off the macro row, and the trunk cannot be held to M6 and M7 because the router has no per-net layer range. The spread left in every attempt comes from a few outliers, not from the band: the earliest registers hang directly on first-level buffers, and the latest sit behind clock gates on the read return and the configuration unit. The insertion limit has no margin on this die at this clock, as the design review's estimate of 320 to 350 ps already said. The item stays open (``clock_routed``) with run 08's routed figure as the best measured one.

ECO stage
---------

The ECO stage was made to run on run 08's routed database (``flow/eco.tcl``). Repair on extracted parasitics (repair_design, setup, hold) changed 798 cells, and only new and changed cells were legalised, the rest locked. Every try at an incremental reroute broke in the router's first pass: with 798 changed cells and the guides of kept nets cleared, it reported 1,577,886 markers at 30% of iteration 0 at 35 GB, the same as run 08's failed ECO (1,576,264 at that point). The markers come from the kept wires, not from moved cells, so run 08's first diagnosis was wrong. The stage therefore routes every signal net again along the routing stage's guides:

::

    39656 6082 4247 159 8 1 1 ...

66 minutes of detailed routing at 8 threads and a 30 GB peak, ending on the one marker inherited from run 08's abutted link memories. On extracted parasitics the ECO took setup from -19.12 to -16.95 ps (12 endpoints, memory ``wd_in`` pins), and hold at FF from -28.34 ps on 784 endpoints to -29.07 ps on 10 new ones; pins over the 320 ps slew limit fell from 60 to 24. The reroute moves the slack that the repair aimed at, so one round does not close timing. Run 09's final database is taken from the routing stage (``FINAL_FROM=route``), because the ECO's 80 minutes did not fit before the sign-off run.

Sign-off run
------------

``signoff run signoff/sar_slice.toml -j 6 -D flow=build/r09 --record`` took 30.5 minutes. Its verdict line::

    SIGNOFF FAIL sar_slice (not signed off): 21 passed; failed: rtl, routing, ir, drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl, routing, ir and drc failed only because their pending rows still stood: each check found nothing to fail under its row (``nothing fails under the pending row ...: remove the row``), and the four rows were removed. With them gone, the misses left are the three open classes.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - run 08
     - run 09
   * - rtl
     - 6 outputs, 1,516 registers, 1,132 memory inputs not shown equal
     - passes; 16 of 62,766 compare points rest on 20,000 random cycles rather than a proof
   * - ir
     - 5.88% VDD, 4.74% VSS
     - 1.54% VDD, 1.56% VSS
   * - drc
     - 274 V1.S.3
     - passes on the 100 of 496 windows that the deck ran (``--seed`` draws others); 127,165 markers lie in 14 rules that stock blocks break too
   * - routing
     - 1 marker
     - passes
   * - slack, func SS setup
     - -19.1 ps (17 endpoints)
     - -78.8 ps (119 endpoints)
   * - slack, hold
     - -28.3 ps at FF (325 endpoints)
     - -59.4 ps at FF (475), -28.0 at TT (8), -6.6 at SS (1)
   * - slack, shift setup
     - -2.44 ns on the reset pins
     - passes
   * - electrical
     - 60 slew pins at SS, 13 ports without a buffer
     - 75 slew pins at SS (worst 364.4 ps), 3 ports without a buffer
   * - clocks
     - cell_clk port skew 58.5 to 60.1 ps, clock-pin slew 190 ps at TT on 246 pins
     - cell_clk port skew 89.3 to 91.5 ps, clock-pin slew 159.9 ps at TT on 251 pins
   * - power (workload, TT)
     - 120.86 mW
     - 121.34 mW

The project's own checks on the same final database: the cell list check passes on the synthesised, placed, routed and final netlists (70,528, 74,508, 87,291 and 87,291 cells; SLVT 0.0%, 0.0%, 5.1%, 5.1%), the scan shift simulation passes through all 12 chains (20,344 flops), and the reset X check passes. The clock check fails at SS and FF as given above (core_clk 170.1 and 152.7 ps, insertion 429.1 ps; cell_clk 112.2 and 109.7 ps).

Pictures: ``r09_clock_upper.png`` and ``r09_clock_tree.png`` (the clock trees over the floorplan; core_clk from navy at the pin through blue, teal, green and amber to the leaves, cell_clk in magenta, faint lines from each leaf buffer to its sinks), ``r09_ir_VDD.png`` and ``r09_ir_VSS.png`` (worst drop per 1 um bin, pale yellow at 0 mV, orange at the 21 mV limit, dark red at 42 mV; bumps as blue rings, the worst node as a cross), and ``r09_congestion.png``.

``make views VIEWS_ONLY=1 FLOW_DIR=build/r09`` wrote the eleven hand-off files from run 09's final database in 6.5 minutes; they carry run 09's misses and were not read back by a check here. Not run in run 09: the ECO stage (about 80 minutes, with no room before the sign-off run) and the Murphi models.

What comes next, each from this run's reports: keep the cell port's port registers on leaves of their own and shorten cell_clk's branch that runs west to about x = 200 um (seen in the picture); put a slew limit on gated leaves; run the ECO stage, twice if one round does not hold, on run 09's routed database; and repair hold at global route with a margin that covers the step to the routed tree.

ECO on run 09's routed database
-------------------------------

The ECO stage ran afterwards on run 09's routed database (``flow/eco.tcl`` of commit dec8ec7, in ``build/r09e``, with the margins of that commit: setup 0 ps, hold 5 ps). Repair on the extracted parasitics of the routed wires added 119 buffers on 154 slew violations, resized 45 cells for setup (19 up, 26 by threshold) and added 1,729 hold buffers for 902 endpoints; 1,872 cells were new or changed and 3,740 nets touched, 11 of them clock nets (leaf nets whose registers were resized). The wires of all 84,923 signal nets were removed and routed again along the kept guides. Detailed routing took 75.5 minutes at 8 threads with a 42.4 GB peak, the whole stage 81.3 minutes, and went iteration by iteration::

    38581 6376 4421 215 12 1 1 0

On the stage's own extraction after routing, setup is -6.35 ps (TNS -16.4 ps) and hold -8.49 ps. The final views (FINAL_FROM=eco, 89,139 standard cells, 5.1% SLVT) went through a complete sign-off run (``signoff run signoff/sar_slice.toml -D flow=build/r09e --out build/signoff/r09e -j 6``, 35.0 minutes)::

    SIGNOFF FAIL sar_slice (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - run 09, from the routing stage
     - run 09 after one ECO round
   * - slack, func SS setup
     - -78.8 ps (119 endpoints)
     - -6.3 ps (4 endpoints, ``cfg_timeout[0]`` to a context gate's enable)
   * - slack, hold
     - -59.4 ps at FF (475), -28.0 at TT (8), -6.6 at SS (1)
     - -8.5 ps at FF (10 endpoints, read-return ``bank_out`` to ``rxr_rdata``); TT +9.8 ps, SS +16.9 ps
   * - electrical
     - 75 slew pins at SS (worst 364.4 ps), 4 at TT, 15 at FF; 3 ports without a buffer
     - 23 slew pins at SS (worst 358.9 ps on bank write data), 2 at TT; 3 ports without a buffer
   * - clocks
     - cell_clk port skew 89.3 to 91.5 ps, clock-pin slew 159.9 ps at TT on 251 pins
     - cell_clk port skew 85.3 to 87.4 ps, clock-pin slew 159.0 ps at TT on 228 pins
   * - power (workload, TT)
     - 121.34 mW
     - 121.45 mW
   * - record
     - not run
     - fails: setup and hold moved by more than 2% of the period from ``runs/signoff.csv``

rtl, lvs, drc, routing, ir (1.56%), equiv, gatesim, mutants and the rest pass as in run 09. The project's own checks on this final database: the cell list check passes (89,139 cells, 5.1% SLVT), the scan shift simulation ran but its result line was not read before the machine and its build folder were replaced, so no scan-shift result stands for this netlist, and the clock check fails at SS (core_clk skew 173.6 ps, insertion 433.8 ps; cell_clk 107.9 ps) and at FF (155.9 and 105.3 ps), since the ECO leaves the tree as it was.

The reroute moved slack by about 13 ps against the repair's aim (setup from 0 to -6.4 ps, hold from +5 to -8.5 ps) and the slew of the banks' write data by up to 25%, so the ECO's margins now cover that step (setup 10 ps, hold 15 ps, from commit 7025e78). ``signoff run signoff/sar_slice.toml --only slack,power,routing,size,placement --record -D flow=build/r09e`` (19 minutes) then wrote this database's figures into ``runs/signoff.csv`` (setup -0.006346 ns, hold -0.008495 ns, power 121.451 mW, wire 862,965 um, cell area 14,630.5 um2). This is the best routed database so far for slack and slew; the clock classes are unchanged by an ECO and are taken up at the clock stage in run 10.
