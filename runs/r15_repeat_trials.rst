Run 15: where the build stopped repeating
=========================================

Run 15 holds the trials that looked for the step at which two builds of one commit part, and the release run of the
commit that removes the cause (below, "Release run"). Every trial ran on this machine (one machine of one kind, 15
cores of an AMD EPYC, 47 GB), at the flow's pinned thread counts unless a row says otherwise, each in a folder of its
own, from databases that run 14's release folder holds. A database is compared by the SHA-256 of its file and, where
those differ, by ``scripts/db_order.tcl``: ``ORDER=names`` writes every instance (name, master, location, orientation,
status) and every net (name, type, terminals) sorted and without ids, ``ORDER=ids`` the same lines in the database's own
order with their ids. The global route trials also wrote, at three points inside the stage, a sorted dump of every
instance's place and every net's guides and terminals (first 12 hex digits of its SHA-256 given below).

What run 15 decided
-------------------

- The global route stage repeats: from one clock-stage database it wrote the same routes and the same repaired
  database in every trial, whatever was changed around it (address randomisation, thread count, environment,
  working folder, the CPU features that the C library dispatches on, the processor set, a comment in the script).
- The clock stage did not repeat. From one placed database it wrote a database with the same cells, places and
  connections each time but with other instance ids. The scan chain step removed its unloaded link buffers in the
  order of ``lsort -unique`` on their Tcl handles, whose text holds the object's heap address. The freed ids then
  went to the next repair's new buffers in another order in each run, and the global router, which takes the nets in
  the database's order, routed the signals of the incremental window in another order. Run 14's release run, its first
  attempt at 0335244 and the issue's clean rebuild of b719042 built three different clock-stage databases from one
  placed database (SHA-256 ``3dc54d95...``, ``81a9777e...``, ``32925a38...``; the placed database was
  ``ceb2bb92...`` in all three).
- Commit 5081fbc removes them in the order of their names. Three clock stages then wrote byte-identical databases,
  and two global routes of that database byte-identical ones, one of them with the script's text changed in a comment.
- The GDS carried the time of writing in its library and structure records. ``scripts/gds_dates.py`` now sets
  those to zero after streaming, so that two builds' GDS can be compared by SHA-256.
- Not yet shown: that the detailed routing, ECO, ECO pass and final stages repeat from one input. Each detailed route
  takes about an hour at 41 GB, so two cannot run side by side on this machine. The release run below is the first
  build of 5081fbc from an empty folder. A second one, compared stage by stage with ``make digests``, is still needed.

Global route from run 14's clock-stage database
-----------------------------------------------

A copy of ``flow/global_route.tcl`` with the three dumps added (after the clock nets' route, after the signal nets'
incremental window, after the repair), run on run 14's ``cts.odb`` (``3dc54d95...``). Each run took 6.7 to 7.2 minutes
and peaked at 5.2 GB.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 12 20

   * - trial
     - clock routes
     - signal routes
     - after repair
     - setup / hold before repair, after repair (ps)
   * - a, b: as the flow starts it, 4 threads, two processes
     - 769fecc50c82
     - 0f6118529c25
     - 3862f4e6f478
     - -185.84 / -5.67, +0.48 / +9.06
   * - r1, r2: ``setarch -R`` (no address randomisation)
     - the same
     - the same
     - the same
     - the same
   * - c1: two comment lines added at the top of the script
     - the same
     - the same
     - the same
     - the same
   * - t1: one thread
     - the same
     - the same
     - the same
     - the same
   * - e1: ``env -i`` with only the flow's variables, another HOME, run from the release clone
     - the same
     - the same
     - the same
     - the same
   * - h1: ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX`` (the C library's code paths without those features;
       the loader's diagnostics showed the feature bits cleared)
     - the same
     - the same
     - the same
     - the same
   * - o1: ``taskset -c 0-3`` (four processors)
     - the same
     - the same
     - the same
     - the same

All nine equal run 14's own stage (-185.84 and -5.67 ps before repair, TNS -6,313.10 ps; +0.48 and +9.06 ps after).
The stage therefore repeats from a given database, and the differences between runs had to come from the database it
was given. The tool's source was read for the incremental window: the router keeps its changed nets in a set ordered
by object address and routes them in that order. With the same database the trials found no effect of it; that the nets'
addresses kept the order of their ids in every trial is the likely reason, and was not checked. A build whose heap lays the net table out in another order
could still route differently; that was not produced here.

Clock stage from run 14's placed database
-----------------------------------------

The three clock-stage databases above were compared with ``scripts/db_order.tcl``: ``ORDER=names`` gave one digest
(``9d58cd46...``) for run 14's and its first attempt's, ``ORDER=ids`` two (``66f3c332...`` and ``56e2e586...``). A copy
of ``flow/cts.tcl`` that writes the id-ordered dump at nine points then ran three times on run 14's ``place.odb``: ca
and cb as the flow starts it, cr under ``setarch -R``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - point in the stage
     - ca
     - cb
     - cr
   * - after the first design repair and legalisation; after the tree; after the memories' clock buffers; after the
       branch balancing; after the scan chains' reordering (156 of 1,598 link buffers removed)
     - equal in all three at each point
     - 
     - 
   * - after the second design repair (93 buffers)
     - ccea6a6357
     - b3d0e6d9ae
     - 2d661c3699
   * - after setup repair, after hold repair (3,504 buffers), before saving
     - all different
     - 
     - 
   * - the same points sorted without ids (``ORDER=names`` lines)
     - equal in all three at every point
     - 
     - 

The 93 buffers of the second design repair had the same names and places in all three runs, and ids 83,164 to
83,330 in another order in each: those are the slots that the removed link buffers had freed, which the database
hands out again last freed first. ``flow/scan_order.tcl`` had taken the removal order from ``lsort -unique`` on the
buffers' handles. A handle's text holds the object's address, so under address randomisation the order changed from
run to run.

With the removal in name order (commit 5081fbc), the same copy ran three more times (fa and fb as the flow starts it,
fc with a comment line added at the top): equal at all nine points, ``cts.odb`` byte-identical (``1d63621d90bb...``), and
the same figures as run 14's stage (setup +2.01 ps, hold +8.86 ps, 3,504 hold buffers), since only the ids moved.

Global route of the new clock-stage database
--------------------------------------------

``flow/global_route.tcl`` as written (g1) and with one comment line added (g2), on fa's ``cts.odb``: byte-identical
``global_route.odb`` (``0ff443c61331...``). No overflow. Before repair setup -185.46 ps (TNS -6,716.60 ps) and hold
-5.67 ps, against run 14's -185.84 ps, -6,313.10 ps and -5.67 ps. The repair added 5 buffers and 168 hold buffers (run
14: 6 and none, run 13: 172): setup +1.09 ps, TNS 0, hold +9.57 ps. ``scripts/check_clock.tcl`` on g1's database read
core_clk skew 69.6 ps at SS and 53.4 ps at FF, insertion up to 326.2 ps, and cell_clk skew 59.3 and 39.1 ps. Run 14's
global-route database, read the same way, gave the same five figures, since the clock nets are routed alone before the
signals and their routes did not move.

Release run: the first build of 5081fbc
---------------------------------------

``scripts/release.sh 5081fbc /var/cache/durgan-sar/r15`` started at 20:33 UTC on a fresh clone with an empty build
folder. Beside it, a second fresh clone of the same commit with its own empty folder ran ``make global_route``
(20:47 to 21:12). Both wrote byte-identical files from synthesis to global route, and equal to the trials above:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - SHA-256 in the release run (the second clone: the same up to ``global_route.odb``)
   * - ``synth.v``
     - ``6005aa8fb2e0ec989f8cbdfde18b2e769979648b75642b3a4d01b4720ef9c348``
   * - ``floorplan.odb``
     - ``0364db9a751c5dbe920143507c850a3470c4e338b94cf73c170736c6c0eb2768``
   * - ``pdn.odb``
     - ``295e3e68402031530f5854766dfe6ae473d1999a267b870b7613c469c1207d14``
   * - ``scan.odb``
     - ``f2d8f544908d10058d7756ded6a32dfedf810518617b4e483928480554d81197``
   * - ``place.odb``
     - ``ceb2bb921b44594d37d7a920e39a4e6a54616faf07a18c9580ed9addac5f4bc3``
   * - ``cts.odb``
     - ``1d63621d90bbe36d3377844a47b197df239ffa0cb78a8aee939b705a0d0be296``
   * - ``global_route.odb``
     - ``0ff443c613317ae3d850282863bddf7f57ba90af219a566483e182b7c94a7f44``
   * - ``route.odb``
     - ``5ae23d582ff6bdcc0015d8f775259ec781c236288777423f4dfa763a372db1d6`` (release run only)
   * - ``eco.odb``
     - ``94cd33abbdce3ce2e66fbc5e355eae4d9386780650a902f83d52d5002b284b1b`` (release run only)
   * - ``eco_pass.odb``
     - ``ffeb4d3c64ac6387a3876a78eac58d0b8685ae4affba02bc8c3d979e27ae9104`` (release run only)
   * - ``final.odb``
     - ``b3d24527e538ced9adfd14ec7977e9d9d839d697e897ec0b99492708986c7c91`` (release run only)
   * - ``final.def``
     - ``4c4af5dfebc275fd168a5310f067a42f361b16560e0114b696fb25edfa7f34d2`` (release run only)
   * - ``final.v``
     - ``7986b4c8f1f18e10aa8fb2ea39edcd6e16f7d26f20103c5d997937b1ab199c0c`` (release run only)
   * - ``final.spef``
     - ``5c0eaca105e72887813062b779f7e815f9ac91991d462dd6a36f066bfbbe5ff9`` (release run only)
   * - ``final.gds``
     - ``8b287bb598fc677962633637b29fb4d2b1ac9b8f769347841c4b2ff196305166`` (release run only; dates at zero)

These were taken with ``sha256sum`` on the release folder once its final stage had ended. The release run's own
``make digests``, after the views, then wrote the same fifteen lines into ``build/flow/reports/digests.txt``.

The release run's stages, with the flow's own slack (setup at SS, hold at FF) on its own parasitics:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - minutes
     - release run of 5081fbc (run 14's figures in brackets where they moved)
   * - synthesis to placement
     - 14
     - 70,528 synthesised cells; setup +2.47 ps after placement
   * - clock stage
     - 6
     - 7 trunk nets, 3,504 hold buffers, setup +2.01 ps, hold +8.86 ps on estimates
   * - global route
     - 7
     - no overflow; before repair setup -185.46 ps (TNS -6,716.60 ps), hold -5.67 ps (-185.84, -6,313.10, -5.67);
       5 buffers, 91 cells resized, 3 pin swaps, 1 clone and 168 hold buffers (none): setup +1.09 ps, hold +9.57 ps
       (+0.48, +9.06)
   * - detailed routing
     - 93
     - design repair 417 buffers on 280 nets, 42 resized (303, 39); routing 86.1 minutes at 8 threads, peak 41.0 GB,
       markers per iteration ``39570 6359 4658 222 18 8 8 0`` (``37073 5842 3817 186 1 0``). Its first two iterations ran
       beside the second clone's first stages and a CI run, so the minutes are not comparable with run 14's 61.8.
       On extracted parasitics (the ECO stage's first report) setup -47.79 ps (TNS -1,102.0 ps), hold -2.15 ps (-54.52,
       -902.0, -8.23)
   * - ECO
     - 91
     - 1,222 hold buffers (1,210); 1,518 cells added, moved or changed, 3,014 nets touched (8 clock nets); 81,955 signal
       nets routed again in 82.0 minutes, peak 42.4 GB, markers ``38735 5926 4292 171 9 5 5 0``; after routing setup +1.15
       ps and hold +7.92 ps; the threshold pass made 7 cells on the RX FIFO's write data faster: setup +5.71 ps
   * - ECO pass
     - 5
     - setup +5.71 ps, hold +7.92 ps. The clock step read core_clk skew 81.2 ps at SS (81.5) and moved the same four
       branch buffers under the segmenter's context gates 2 and 3 from SLVT to LVT and then to RVT, eight steps: 71.2 ps
       (72.7). cell_clk read 71.5 ps (73.7) and was left alone
   * - final, GDS
     - 3
     - setup +5.71 ps, TNS 0, hold +7.92 ps; 84,879 cells in the final database (84,792)

.. image:: r15_clock_upper.png
   :width: 600

The release run's final database: the macros, the placed cells as grey density and the upper five levels of both
clock trees (``scripts/clock_dump.tcl`` and ``scripts/clock_png.py``, the commands of ``make pictures``, run with their
output in a folder of their own while the release run wrote its views).

.. image:: r15_clock_tree.png
   :width: 900

The same database: every level of both clock trees.

``make signoff`` in the release run ended after 262 minutes with ``SIGNOFF PASS sar_slice: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults``, and every own check had exit status 0 (cells, floorplan, clock, scan
shift, reset X, the model's tests, the unit testbenches, the Murphi models). The own clock check on the final database
read core_clk skew 71.2 ps at SS and 53.3 ps at FF, insertion up to 326.0 ps, and cell_clk skew 71.5 and 53.3 ps. The
sign-off command's figures were not read into this record. The release bars were still running when this record
landed, and the session's stop ends them, so run 15 has no release verdict. The README's status table keeps run 14's
figures.

What failed or stays open
-------------------------

- Stage trials from one input for detailed routing, the ECO, the ECO pass and the final stage were not run: a
  detailed route needs about 41 GB, so two cannot run side by side, and one after another they would not have ended
  in this session beside the release run.
- The second build of 5081fbc stopped after the global route stage, since its detailed route could not run beside
  the release run's. Whether ``route.odb`` and everything after it repeat, and so whether the final DEF and GDS above
  are what ``make final`` rebuilds, is open until a second full build is compared with the digests above.
- The trials ran on one machine kind only. The issue's clean rebuild ran elsewhere; its clock-stage digest differs
  from both runs here, which the cause above explains without a machine difference, but a machine difference was not
  ruled out for the later stages.
- Whether the installed router's address-ordered set of changed nets can change a route on some heap layout is open
  (above).
