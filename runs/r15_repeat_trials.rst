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

What failed or stays open
-------------------------

- Stage trials from one input for detailed routing, the ECO, the ECO pass and the final stage were not run: a
  detailed route needs about 41 GB, so two cannot run side by side, and one after another they would not have ended
  in this session beside the release run.
- The trials ran on one machine kind only. The issue's clean rebuild ran elsewhere; its clock-stage digest differs
  from both runs here, which the cause above explains without a machine difference, but a machine difference was not
  ruled out for the later stages.
- Whether the installed router's address-ordered set of changed nets can change a route on some heap layout is open
  (above).
