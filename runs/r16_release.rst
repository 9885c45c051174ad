Run 16: release 1.0.1, the second build of 5081fbc
==================================================

Run 16 is the release run of release 1.0.1 and the second full build of commit 5081fbc from an empty folder. Run 15
(``r15_repeat_trials.rst``) was the first. ``scripts/release.sh 5081fbc /var/cache/durgan-sar/r16`` cloned the
commit, pointed its ``build/`` at an empty folder, ran ``make signoff`` there (every stage from synthesis, the views,
``make digests``, the project's own checks and the sign-off command) and then the sign-off command's ``--release``
bars. Nothing else wrote its build folder. Stages ran at 4 threads and detailed routing at 8, as the flow pins them.
Both builds ran on this machine, one machine of one kind (15 cores of an AMD EPYC, 47 GB); no other machine kind was
at hand.

What run 16 decided
-------------------

- Release 1.0.1 is commit 5081fbc as built by run 16. ``make signoff`` on an empty folder ended with ``SIGNOFF PASS
  sar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, every own check passed, and
  the release bars then gave ``SIGNOFF PASS sar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults`` with the release flag set in its report.
- The build repeats. Runs 15 and 16, two builds of 5081fbc from fresh clones and empty folders, wrote byte-identical
  files at every stage that ``make digests`` lists: the synthesised netlist, every stage's database, and the final
  database, DEF, netlist and GDS. The SPEF differs in its ``*DATE`` header line alone, which holds the time of
  writing; without it the two are byte-identical. The eleven views are byte-identical but for the same SPEF line.
- Every figure of the sign-off command, of the flow's logs and of the own checks equals run 15's. Against release
  1.0 (run 14), whose layout did not rebuild, the figures moved within the record's bars: setup at SS +4.85 ps
  (+5.99), hold at FF +7.92 ps (+7.97), core skew at SS 71.2 ps (72.7), cell skew at SS 71.5 ps (73.7), clock-pin slew
  at TT 59.56 ps (56.0), power 117.9 mW (117.8).
- The clock-pin slew at TT has 0.44 ps to spare against the specification's 60 ps. It passes, and it is the
  thinnest margin of the release.

Every stage's result against run 15's
-------------------------------------

Run 15 and run 16 each built 5081fbc from a fresh clone on an empty build folder with ``make signoff``, which runs
``make final`` and then ``make digests``. Run 15 ran from 20:33 UTC on 24 December, beside a second clone's first
stages and a CI run during its first hours; run 16 ran from 01:43 UTC on 25 December with nothing else heavy beside
it. The sums were taken with ``sha256sum`` on both folders once their final stage had ended, and again by ``make
digests`` of the commit that carries this record (with its last line, the SPEF without its date) on run 16's files
linked into a folder of their own; that list is committed as ``r16_digests.txt``, and ``make compare-digests`` on
run 15's files, linked the same way, printed ``compare-digests PASS: 15 lines equal to runs/r16_digests.txt``.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - file
     - SHA-256 in run 16
     - run 15
   * - ``synth.v``
     - ``6005aa8fb2e0ec989f8cbdfde18b2e769979648b75642b3a4d01b4720ef9c348``
     - equal
   * - ``floorplan.odb``
     - ``0364db9a751c5dbe920143507c850a3470c4e338b94cf73c170736c6c0eb2768``
     - equal
   * - ``pdn.odb``
     - ``295e3e68402031530f5854766dfe6ae473d1999a267b870b7613c469c1207d14``
     - equal
   * - ``scan.odb``
     - ``f2d8f544908d10058d7756ded6a32dfedf810518617b4e483928480554d81197``
     - equal
   * - ``place.odb``
     - ``ceb2bb921b44594d37d7a920e39a4e6a54616faf07a18c9580ed9addac5f4bc3``
     - equal
   * - ``cts.odb``
     - ``1d63621d90bbe36d3377844a47b197df239ffa0cb78a8aee939b705a0d0be296``
     - equal
   * - ``global_route.odb``
     - ``0ff443c613317ae3d850282863bddf7f57ba90af219a566483e182b7c94a7f44``
     - equal
   * - ``route.odb``
     - ``5ae23d582ff6bdcc0015d8f775259ec781c236288777423f4dfa763a372db1d6``
     - equal
   * - ``eco.odb``
     - ``94cd33abbdce3ce2e66fbc5e355eae4d9386780650a902f83d52d5002b284b1b``
     - equal
   * - ``eco_pass.odb``
     - ``ffeb4d3c64ac6387a3876a78eac58d0b8685ae4affba02bc8c3d979e27ae9104``
     - equal
   * - ``final.odb``
     - ``b3d24527e538ced9adfd14ec7977e9d9d839d697e897ec0b99492708986c7c91``
     - equal
   * - ``final.def``
     - ``4c4af5dfebc275fd168a5310f067a42f361b16560e0114b696fb25edfa7f34d2``
     - equal
   * - ``final.v``
     - ``7986b4c8f1f18e10aa8fb2ea39edcd6e16f7d26f20103c5d997937b1ab199c0c``
     - equal
   * - ``final.spef``
     - ``5d7324f50e90e9541dd03516589c4a692ac6a40f40007a30a228b34f5f077890``
     - differs: ``5c0eaca105e72887813062b779f7e815f9ac91991d462dd6a36f066bfbbe5ff9``
   * - ``final.gds``
     - ``8b287bb598fc677962633637b29fb4d2b1ac9b8f769347841c4b2ff196305166``
     - equal
   * - ``final.spef without its *DATE line``
     - ``851546523997b1f7996131ff494a2dbfdbe07dae777273cea93a783dc6da6862``
     - equal (run 15's SPEF, its ``*DATE`` line left out)

So fourteen of the fifteen files are byte-identical, the final database, DEF and GDS among them. The SPEF differs in
its third line only, ``*DATE "00:12:14 Friday December 25, 2026"`` against ``*DATE "05:08:32 Friday December 25,
2026"``: the extractor writes the time into the header. Without that line the two SPEF files are byte-identical
(``cmp`` on both with the line left out). The SPEF view ``sar_slice.spef`` is a copy of ``final.spef`` and carries the
same date. 5081fbc's ``make digests`` listed the SPEF as written, so run 15's and run 16's own lists differ in that
line; the flow does not yet write the SPEF without a date (below, What stays open).

Stages
------

The stages of run 16, with the flow's own slack (setup at SS, hold at FF) on its own parasitics. Minutes are from each
stage's input sums to its product in the build folder. Every figure below equals run 15's; run 15's minutes follow in
brackets where they differ by more than a minute (its detailed route shared the machine at first).

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - minutes
     - run 16
   * - synthesis to placement
     - 15
     - 70,528 synthesised cells; setup +2.47 ps after placement
   * - clock stage
     - 6
     - 7 trunk nets, 3,504 hold buffers, setup +2.01 ps, hold +8.86 ps on estimates
   * - global route
     - 7
     - 3,308 clock nets first, then 79,659 signal nets, no overflow; before repair setup -185.46 ps (TNS -6,716.60 ps),
       hold -5.67 ps; 5 buffers, 91 cells resized, 3 pin swaps, 1 clone and 168 hold buffers: setup +1.09 ps, hold
       +9.57 ps
   * - detailed routing
     - 85 (93)
     - design repair 417 buffers on 280 nets, 42 resized; routing 77.9 minutes at 8 threads (86.1), peak 41.3 GB,
       markers per iteration ``39570 6359 4658 222 18 8 8 0``; on extracted parasitics (the ECO stage's first report)
       setup -47.79 ps (TNS -1,101.99 ps), hold -2.15 ps
   * - ECO
     - 86 (91)
     - 1,222 hold buffers; 1,518 cells added, moved or changed, 3,014 nets touched (8 clock nets); 81,955 signal nets
       routed again in 77.1 minutes (82.0), peak 42.1 GB, markers ``38735 5926 4292 171 9 5 5 0``; after routing setup
       +1.15 ps and hold +7.92 ps; the threshold pass made 7 cells on the RX FIFO's write data (``rxf_data[57]``,
       ``[0]``, ``[17]``, ``[29]``) faster: setup +5.71 ps
   * - ECO pass
     - 5
     - port budgets referenced to ``u_shared_buffer.u_tx_writer.cell_received[0][3]`` (core_clk) and
       ``u_cell_port.u_rx_fifo.u_storage.entry[2961]`` (cell_clk); setup +5.71 ps, hold +7.92 ps. The clock step read
       core_clk skew 81.2 ps at SS and moved the four branch buffers under the segmenter's context gates 2 and 3 from
       SLVT to LVT and then to RVT, eight steps: 71.2 ps. cell_clk read 71.5 ps and was left alone
   * - final, GDS
     - 3
     - setup +5.71 ps, TNS 0, hold +7.92 ps; 84,880 standard cells in the final netlist (the cell list check)

Sign-off
--------

``make signoff`` (``scripts/signoff_all.sh``) ran ``make final`` (every stage above), ``make views``, ``make
digests``, and then ``signoff run signoff/sar_slice.toml -j 6`` with the own checks beside it. The whole step took
254 minutes (run 15: 262). The sign-off run took 40 minutes and ended::

  SIGNOFF PASS sar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its lines, in the order printed::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  macros       11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       43 of 43 items passed

The release clone has no locked folder beside it, so lock had nothing to compare, and 5081fbc lists no
``[[rebuilt]]`` view (the commit that carries this record adds them, section Views). ``signoff lock`` in the
project's checkout prints ``LOCK PASS``, and CI compares the lock on every landing. record compared the run's figures
with run 14's ``runs/signoff.csv`` and passed (43 of 43 items). Every figure in the run's ``report.json`` equals run
15's, but for the bench's simulation time (5.79 s against 5.44 s).

The notes it printed say what it left out: equivalence compared with scan_en = 0 only and not on the scan outputs, and
16 of 62,766 compare points rest on 20,000 random cycles rather than a proof; LVS took the memories as black boxes
with their LEF pins and traced metal and vias to the cells' pins (the kit has no LVS deck); the DRC deck ran on 100 of
the die's 496 windows, and 126,768 markers in 14 rules that stock blocks break too were not judged; paths through the
memories are timed on their typical views; one set of RC rules serves SS and FF; power uses activity from a run
without cell delays, and the memories' power is what their Liberty and the configuration state; IR is static with
ideal supplies at the 27 bump points; nets with a non-default rule were held to the LEF's spacing. The mutant check's
three survivors are run 14's.

``signoff run signoff/sar_slice.toml --release -j 6`` then ran in the same clone for 35 minutes. It printed the same
lines (in another order, as its checks ended) with the same notes, and the same last line::

  SIGNOFF PASS sar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its ``report.json`` has ``verdict`` PASS, ``release`` true and nothing left unrun, and every figure equal to the
``make signoff`` run's but for the bench's simulation time. The record bar (43 of 43 items) compared it with run 14's
``runs/signoff.csv``, since the release clone carries 5081fbc's file.

Figures from the sign-off command's report of the ``make signoff`` run (``report.json``, copied by
``scripts/release.sh`` before the release bars emptied the folder) and its timing reports:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - func setup WNS (ps)
     - +4.85
     - +138.94
     - +210.52
   * - func hold WNS (ps)
     - +21.54
     - +18.90
     - +7.92
   * - shift setup WNS (ps)
     - +244.76
     - +443.25
     - +543.09
   * - func output setup WNS (ps), ``cell_out_valid``
     - +166.8
     - +255.3
     - +307.7
   * - func output hold WNS (ps), ``pkt_out_data[103]``
     - +83.5
     - +59.2
     - +45.2
   * - core_clk mean arrival at its sinks (ps)
     - 269.9
     - 214.8
     - 186.5
   * - cell_clk mean arrival at its sinks (ps)
     - 205.9
     - 156.1
     - 130.7

The worst clock-pin slew, read at TT, is 59.56 ps on ``u_reassembler.g_context[9].value[18]/CLK``, none of 20,408
pins over 60 ps (run 14: 56.0 ps). Port-register skew against the mean: core_clk 28.4 ps at SS (bar 47.15 ps), cell_clk
38.9 ps (bar 50 ps). Power 117.9 mW at TT (memories 65.5 mW, clock network 13.8 mW, other sequential cells 18.0 mW,
combinational 20.6 mW; run 14: 117.8 mW), wire 854,925 um, standard-cell area 14,340.9 um2, static IR drop 1.49%
(10.4 mV) on VDD and 1.47% (10.3 mV) on VSS.

``runs/signoff.csv`` was written again with these figures by ``signoff run signoff/sar_slice.toml --only
slack,power,routing,size,placement --record -D flow=<run 16's flow folder>``, run in the project's checkout with a
folder of its own while run 16 wrote its views (39 minutes; ``SIGNOFF PARTIAL``, as every ``--only`` run is, with its
five groups passing). It changed setup slack (0.005988 to 0.004852 ns), hold slack (0.00797 to 0.00792 ns), power
(117.835 to 117.942 mW), wire length (852,478 to 854,925 um) and cell area (14,317.8 to 14,340.9 um2); the other
figures stand.

Own checks
----------

From the logs that ``make signoff`` wrote in ``build/own_checks``, all with exit status 0, and each, but for its
timing lines, equal to run 15's:

- cell list: PASS on the synthesised (70,528 cells, no SLVT), placed (74,651, 2 SLVT), routed (83,375, 4,088 SLVT,
  4.9%) and final (84,880, 4,118 SLVT, 4.9%) netlists;
- floorplan and scan: PASS (twelve chains of 1,569 or 1,570 flops on core_clk and 2,324 or 2,325 on cell_clk, signal
  layers M2 to M7);
- clock check on the final database with extracted parasitics, one corner a session: PASS at SS (core_clk 15,765
  sinks, insertion 254.8 to 326.0 ps, skew 71.2 ps, register median 288.8 ps, memories 255.8 to 298.5 ps; cell_clk
  4,663 sinks, 177.8 to 249.3 ps, skew 71.5 ps) and at FF (core 171.3 to 224.6 ps, skew 53.3 ps; cell 114.6 to 167.8
  ps, skew 53.3 ps);
- scan shift on the final netlist: PASS, 12 chains, 20,344 flops;
- reset X on the synthesised netlist: PASS, 0 unknown samples;
- reference model: 27 tests passed; unit testbenches: 7 passed, 0 failed; Murphi models: PASS.

Views
-----

``make views`` wrote the eleven hand-off views into ``build/flow/views`` of the release folder
(``doc/integration.rst`` says what each holds). Each was compared byte for byte with run 15's:

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 12 12

   * - file
     - view
     - corner or mode
     - bytes
     - run 15's
   * - ``sar_slice.gds``
     - layout
     - all
     - 178,322,236
     - equal
   * - ``sar_slice.lef``
     - abstract
     - all
     - 92,726
     - equal
   * - ``sar_slice.v``
     - final netlist
     - all
     - 35,747,442
     - equal
   * - ``sar_slice.spef``
     - parasitics
     - one extraction for all corners
     - 185,513,504
     - the date line differs
   * - ``sar_slice_ss.lib``
     - timing model
     - SS, func
     - 474,956
     - equal
   * - ``sar_slice_tt.lib``
     - timing model
     - TT, func
     - 474,600
     - equal
   * - ``sar_slice_ff.lib``
     - timing model
     - FF, func
     - 474,224
     - equal
   * - ``sar_slice_func.sdc``
     - constraints
     - func
     - 264,524
     - equal
   * - ``sar_slice_shift.sdc``
     - constraints
     - shift
     - 235,739
     - equal
   * - ``allowed.txt``
     - restricted cell list
     - all
     - 6,707
     - equal
   * - ``cell_list.py``
     - the list's generator
     - all
     - 3,147
     - equal

The LEF, the three timing models, the two SDCs and ``allowed.txt`` are committed in ``views/`` as run 16 wrote
them. ``signoff run signoff/sar_slice.toml --only rebuilt -D flow=<run 15's flow folder>``, run in the project's
checkout with a folder of its own, compared them with run 15's views and printed ``PASS rebuilt 7 of 7 items
passed`` (the LEF, SDCs and list equal, the timing models with 0 entries differing).

Pictures
--------

.. image:: r16_clock_upper.png
   :width: 600

Run 16's final database: the macros, the placed cells as grey density and the upper five levels of both clock trees
(``scripts/clock_dump.tcl`` and ``scripts/clock_png.py``, the commands of ``make pictures``).

.. image:: r16_clock_tree.png
   :width: 900

The same database: every level of both clock trees (3,306 tree edges, 20,418 sink edges).

.. image:: r16_congestion.png
   :width: 600

Run 16's global-route database (``make congestion`` at 2 threads): 143,648 tiles, the worst at 100% and none over.
The macro columns read full, and the channels between the banks carry the most signal use.

.. image:: r16_ir_VDD.png
   :width: 400

.. image:: r16_ir_VSS.png
   :width: 400

Static IR drop of the sign-off run inside run 16's ``make signoff`` (``scripts/ir_png.py``, the last command of ``make
pictures``): VDD worst 10.4 mV at (304.6, 110.4) um, mean 6.3 mV; VSS worst 10.3 mV at (158.8, 88.6) um, mean 6.3 mV,
against the specification's 21.0 mV (3% of 0.7 V); no node over it.

The pictures were drawn in a folder of their own, from links to run 16's final and global-route databases, so that
nothing wrote the release build folder. Both clock pictures are byte-identical to run 15's (``r15_clock_upper.png``,
``r15_clock_tree.png``), as the databases are.

What stays open
---------------

- The SPEF carries the time of writing in its ``*DATE`` line, so ``final.spef`` and the ``sar_slice.spef`` view
  differ between two builds in that line alone. The GDS had the same fault, which ``scripts/gds_dates.py`` removed in
  5081fbc; the SPEF needs the same treatment in the final stage (a fixed date after ``write_spef``). It was found in
  this run and is not done: a change to the final stage after the release run would make the released commit's SPEF
  differ from what the new commit builds. ``make compare-digests`` compares the SPEF without that line meanwhile.
- Both builds ran on one machine of one kind. Whether another processor or another installation of the tools
  builds the same files is not shown.
- Whether the installed router's address-ordered set of changed nets in an incremental window can change a route on
  some other heap layout is open; it did not in any trial or in either build.
- The timing models have not been read back by a timing run of the views alone.
- The margins of the release: clock-pin slew at TT 59.56 ps of 60 ps, setup at SS +4.85 ps, clock skew at SS 71.2
  and 71.5 ps of 80 ps, hold at FF +7.92 ps.
