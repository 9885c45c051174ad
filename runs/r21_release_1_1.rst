Run 21: release 1.1 from synthesis with the plane-change repair completed and the scan-enable split
====================================================================================================

Run 21 built release 1.1 by the whole flow from an empty folder at commit 04d041f (``make final THREADS=4``: stages
at 4 threads, detailed routing at 8). Against run 20 its stage inputs differ in two places, so every stage ran again:

- the RTL (commit 270fdae): the segmenter discards a packet at once while the plane that its context waits to leave
  is at its cap after an expiry;
- the ECO stage (commit 04d041f): scan-enable nets are split from half the slew limit before the stage routes every
  signal net again.

A first attempt of this run at the same stage inputs was stopped by a restart of the machine during its detailed
routing; its build folder was lost with the machine, so none of its files could be compared with this run's (see
the last section).

Why the RTL change
------------------

The first repair of the plane-change case (release 1.1's third port repair) left one case of the same cause. A packet
whose context has a plane change pending belongs to its old plane while that plane's queue is not empty, and the
interface discards such a packet at once while that plane is at its cap after an expiry. The segmenter's ``at_once``
read, for such a draining packet, only ``drain_expired`` of the old plane and not the old plane's own discard state,
so the first packet of a context moved off a plane that was already discarding waited for the whole discard limit,
and every packet behind it on pkt_in waited with it. On commit 5b83be4's RTL the new testbench run
``plane_move_discarding`` reads: the packet of context 2 held pkt_in for 2009 core cycles from its sop, and the cells
of the packets behind it on planes 0, 1 and 3 took 2089 core cycles to leave cell_out; ``xoff_plane_move`` reads 1033
core cycles for the first packet of moved context 4. The repair adds the old plane's discard state to ``at_once`` for
a draining packet. On the repaired RTL the packet is discarded 8 core cycles after its sop and the other planes'
cells leave within 88; the reference model has the same repair and its own test. The other uses of
``plane_expired``, ``drain_expired`` and ``plane_select`` in the segmenter were read: each already names the plane on
which the packet is placed.

Why the ECO change
------------------

Run 20 missed the cell library's 320 ps slew limit at TT and FF on 71 scan-enable pins of one net (``net9689``). The
net was under the ECO stage's split threshold (85% of the limit) on the routing stage's wires; the stage's reroute of
every signal net gave it a longer tree (Elmore delay from the driver to its far SE pins 47 ps before and 87 ps after,
at about the same wire capacitance), and after the reroute the stage only swaps flavours (``runs/r20_clock_stage.rst``).
Scan-enable nets carry a static level in func mode and meet shift mode's timing with hundreds of picoseconds to spare,
so the ECO stage now splits every scan-enable net whose far pins are over half the slew limit before the reroute.
Stages
------

From the start of synthesis to the GDS: 193 minutes (10:35 to 13:48 UTC), on an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - minutes
     - run 21
   * - synthesis to placement
     - 12
     - 70,314 synthesised cells; setup +22.63 ps after placement (run 20 used run 19's placement, +14.98 ps)
   * - clock stage
     - 8
     - 107 delay buffers from the lift step (68, 32 and 7 in three passes; a fourth found none), 4,252 hold
       buffers; setup +4.10 ps, hold +9.65 ps on estimates
   * - global route
     - 7
     - no overflow; before repair setup -156.75 ps (TNS -40,739.96 ps), hold -2.52 ps; 208 hold buffers: setup
       +0.35 ps, hold +9.38 ps
   * - detailed routing
     - 76
     - design repair 355 buffers on 232 nets, 28 resized; routing 68.8 minutes at 8 threads, peak 41.6 GB, markers
       per iteration ``38679 6037 4351 177 12 0``
   * - ECO
     - 83
     - on the routed wires setup -45.37 ps (TNS -2,565.86 ps) and hold -5.57 ps; 228 slow nets split, 199
       scan-enable nets split (41 more over half the limit have all their pins within 20 um of the driver and were
       left), 5 design-repair buffers, 79 cells resized for setup, 1,593 hold buffers; 2,048 cells added, moved or
       changed, 4,016 nets touched (9 clock nets); routed again in 75.0 minutes with markers
       ``40484 5526 4146 171 5 0``, peak 42.1 GB; setup -6.63 ps and hold -8.21 ps after the reroute, then 5
       threshold swaps (3 for setup, 2 for hold): setup +6.16 ps, TNS 0, hold +1.60 ps
   * - ECO pass, final, GDS
     - 7
     - core_clk skew 68.9 ps and cell_clk 72.0 ps at SS, under the clock step's 76 ps target, so no clock swap; setup +0.80 ps on
       its own extraction, then 11 cells to a faster flavour for setup: setup +5.14 ps, hold +1.60 ps

Sign-off
--------

``make views`` and ``make digests`` ran first, and the views were copied into ``views/`` (commit baf2fd8); against
run 20's, the LEF and the cell list are unchanged and the timing models and SDCs are new. ``make compare-digests``
then passed against the new list ``runs/r21_digests.txt``. The steps of ``scripts/signoff_all.sh`` ran in run 21's
checkout with ``make views`` left out, since it had just written the same files: ``make final``, which found every
stage current, ``make digests``, the own checks, and the sign-off command with ``-j 6 --record``.

The first sign-off run ended with the electrical check failing on ``pending/*: nothing fails under the pending row
sar_slice:electrical: remove the row``, with slew under the limit at every corner and every other check that had
ended passing; it was stopped, the row was taken out of ``signoff/pending`` (commit af0deb2), and the steps ran again
(38 minutes). The sign-off command ended::

  SIGNOFF PASS sar_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in a checkout outside the project's own place; ``signoff lock`` passes on the
project. The rebuilt check passed 7 of 7 against the views committed with this run. Slew, the check that run 20
failed::

  pass slew/func/SS: 0 pins over; worst u_shared_buffer.g_bank[7].u_bank.wdata[37]_AO21x1_ASAP7_75t_L_Y_B_NOR2x1_ASAP7_75t_L_Y/B 0.2887 ns (at most 0.32)
  pass slew/func/TT: 0 pins over; worst u_segmenter.cell_queue_beat[503]/SE 0.2738 ns (at most 0.32)
  pass slew/func/FF: 0 pins over; worst u_segmenter.cell_queue_beat[503]/SE 0.287 ns (at most 0.32)

Beside it, the sign-off command ran with its release bars (``--release -j 4``, its own output folder) on the same
files; see the section Release bars.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 20
     - run 21
   * - setup at SS, TT, FF (func)
     - +5.02, +152.0, +207.4 ps
     - +6.70, +138.4, +195.9 ps
   * - hold at FF, TT, SS
     - +2.78, +17.4, +24.0 ps
     - +1.60, +19.5, +21.9 ps
   * - setup at SS (shift)
     - +211.1 ps
     - +214.2 ps
   * - worst signal slew at SS, TT, FF
     - 316.5, 324.3, 343.7 ps (failed at TT and FF)
     - 288.7, 273.8, 287.0 ps
   * - clock-pin slew at TT
     - 49.76 ps
     - 40.06 ps (``u_reassembler.g_context[0].value[11]``)
   * - sign-off skew figure, port-register skew (core_clk, SS)
     - 63.9 ps, 33.1 ps
     - 64.9 ps, 29.1 ps
   * - IR drop, VDD and VSS
     - 1.58%, 1.53%
     - 1.60%, 1.46%
   * - power at TT
     - 118.5 mW (clock network 14.3 mW)
     - 118.3 mW (clock network 14.3 mW)
   * - DRC markers in the 14 rules that stock blocks break
     - 125,928, not judged
     - 126,329, not judged

The own checks all passed: the cell list (70,314 synthesised, 74,259 placed, 83,916 routed and 85,941 final cells,
5.0% SLVT final), the floorplan and scan check, scan shift through all twelve chains, the four-state reset run on the
synthesised and on the final netlist, the reference model's tests, the unit testbenches, the Murphi models, the timing
models' read-back and the clock check::

  core_clk slow: 15770 sinks, insertion 273.7 to 342.6 ps, skew 68.9 ps
  cell_clk slow: 4663 sinks, insertion 167.8 to 239.8 ps, skew 72.0 ps
  core_clk fast: 15770 sinks, insertion 184.7 to 245.9 ps, skew 61.2 ps
  cell_clk fast: 4663 sinks, insertion 114.3 to 160.6 ps, skew 46.3 ps
  clock check PASS (slow), clock check PASS (fast)

The core insertion at SS, 342.6 ps, is 28.0 ps later than run 20's and 7.4 ps under the specification's 350 ps. The
clock stage's estimates already put the latest sink at 335.6 ps (run 20: 323.7 ps), and at 330.6 ps before the lift
step, which put 107 delay buffers in this run against 56 in run 20; why the tree is later on this placement was not
analysed. The memories' clock pins see 284.1 to 303.7 ps at SS against a
register median of 298.4 ps, and 195.2 to 216.0 ps at FF against 210.7 ps. The timing models read back against the
flat block differ by up to +272.06 ps in input setup, +20.15 ps in input hold, -6.16 ps in output setup and
+29.18 ps in output hold at SS (888 figures over 5 ps), for the causes that the integration notes give.

The bench figures of the two repaired plane-change cases, from the sign-off command's bench run on the RTL:
``bench_moved_packet_cycles`` 8 (the packet of a context moved off a discarding plane), ``bench_behind_moved_cycles``
88 (the packets behind it), and 1.0 of the cell port's rate in each of xoff_plane_move's three cases. TX rate 1.0000
and RX rate 0.9999 in the workload run.

.. image:: r21_clock_upper.png
   :width: 600

The upper five levels of both clock trees on run 21's final database (``make pictures``); ``r21_clock_tree.png``
shows every level, ``r21_ir_VDD.png`` and ``r21_ir_VSS.png`` the static drop of each rail (worst 11.2 mV at
(158.5, 54.3) um on VDD, 10.2 mV at (304.1, 96.1) um on VSS), and ``r21_congestion.png`` the global route's usage
per tile (``make congestion``; no overflow).

Release bars
------------

The sign-off command ran a second time on the same files with its release bars (``signoff run signoff/sar_slice.toml
--release -j 4 --out build/signoff/release``, 49 minutes, started after the pending row was removed and beside the
second sign-off run), and ended::

  SIGNOFF PASS sar_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its record check compared its 55 figures with those that the ``--record`` run had just written into
``runs/signoff.csv``, and all were equal.

What failed or went unchecked
-----------------------------

- The first sign-off run failed the electrical check on the stale pending row alone, and was stopped after 16 of its
  checks had ended; the second run, after the row was removed, passed every check.
- Hold at FF is +1.60 ps (run 20: +2.78 ps), on the scan path ``cfg_timeout[5]`` to ``cfg_timeout[1]/SI``; setup at SS
  is +6.70 ps. Both pass, with thin margins.
- The core insertion at SS is 342.6 ps, 7.4 ps under the specification's 350 ps and 28.0 ps later than run 20's; the
  cause on this placement was not analysed.
- 41 scan-enable nets whose far pins were over half the slew limit before the reroute were not split, since all
  their pins lie within 20 um of the driver; the sign-off's worst scan-enable slew after the reroute is 287.0 ps at
  FF (``u_segmenter.cell_queue_beat[503]/SE``).
- A second build of 04d041f to show that the layout repeats was not made. A first attempt at the same stage inputs,
  stopped by a machine restart during detailed routing, noted +11.60 ps of setup after placement against this run's
  +22.63 ps; its files were lost with the machine, so whether the two placements differ was not checked.
- The critical-path notes are still release 1.0.1's (run 16); the integration notes now give release 1.1's figures,
  and their read-back figures were not broken down by port.
