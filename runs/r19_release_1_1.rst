Run 19: release 1.1 from the repaired RTL, stopped at core_clk skew
=====================================================================

Run 19 built release 1.1 with the whole flow from an empty folder: interface revision 1.1's register change and the
repairs of five port faults are in the RTL (commit ca39d85), and every stage ran again from synthesis in a fresh
clone (``make final``, stages at 4 threads and detailed routing at 8, 215 minutes). The ECO that carried release
1.1's register change on release 1.0.1's layout (runs 17 and 18) is not used.

What run 19 decided
-------------------

- Release 1.1 is not signed off. core_clk skew at SS is 96.0 ps on the final database (own clock check, and
  88.3 ps in the sign-off command's skew figure), against the specification's 80 ps. Release 1.0.1's layout
  had 81.2 ps before its ECO pass and 71.2 ps after; this layout had 105.4 ps before it.
- The ECO pass's clock step had taken the gated tree's root buffer from SLVT to RVT for a gain under 0.1 ps, since
  its earliest and its latest sinks both lay below that buffer, and so raised core_clk insertion at SS from 334.1 to
  354.3 ps, over the specification's 350 ps. The step now keeps no swap that raises the latest arrival.
- Three versions of the clock step on the same ECO database (below) took the skew from 105.4 to 103.1, 103.1 and
  96.0 ps. The last one is the flow of commit bf805e0, and the sign-off run (below) judged its database.
- Every other figure of the flow is within its target: setup +5.73 ps and hold +7.45 ps on the flow's own
  parasitics, no routing marker, and cell_clk skew 74.5 ps at SS.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - minutes
     - run 19
   * - synthesis to placement
     - 14
     - 70,181 synthesised cells, no SLVT; setup +14.98 ps after placement
   * - clock stage
     - 7
     - 3,731 hold buffers; setup +2.05 ps, hold +8.10 ps on estimates
   * - global route
     - 12
     - no overflow; before repair setup -101.41 ps (TNS -8,294.84 ps), hold -4.13 ps; 2 buffers and 262 hold
       buffers: setup +1.46 ps, hold +9.34 ps
   * - detailed routing
     - 92
     - design repair 419 buffers on 269 nets, 33 resized; routing 85.5 minutes at 8 threads, peak 41.1 GB, markers per
       iteration ``40632 6232 4156 288 96 4 4 0``; on extracted parasitics setup -43.04 ps (TNS -586.85 ps), hold
       -5.96 ps
   * - ECO
     - 82
     - 238 slow nets split, 1,529 hold buffers; 1,787 cells added, moved or changed, 3,505 nets touched (2 clock
       nets); routed again with markers ``40320 6026 4198 319 41 5 5 0``, peak 42.2 GB; setup +5.87 ps, hold +8.93 ps
   * - ECO pass, final, GDS
     - 8
     - setup +5.73 ps, TNS 0, hold +7.45 ps (commit bf805e0's pass, below)

The clock step
--------------

The ECO pass's clock step reads core_clk's sinks (register clock pins and the memories' clock pins) at SS on
extracted parasitics. On this ECO database the earliest sink was ``u_segmenter.hold[25]`` at 228.7 ps and the latest
``u_cell_port.u_tx_fifo.u_storage.entry[853]`` at 334.1 ps, 105.4 ps apart. The late tail is the TX FIFO's storage,
clocked through its entry gates (``u_cell_port.u_tx_fifo.u_storage.g_entry[*].u_gate``, ICGx4 LVT) under the gated
tree, whose leaf and branch buffers are SLVT already; the restricted list holds no SLVT clock gate, so no flavour swap
can bring that tail earlier. The early tail is the segmenter's beat vector, the memories of bank 0 and of the RX link
memory, and the packet input register. The step can only slow the early tail.

.. list-table::
   :header-rows: 1
   :widths: 14 52 17 17

   * - commit
     - clock step
     - core_clk skew at SS
     - latest arrival
   * - ca39d85
     - greedy: the cells above the earliest sink to a slower flavour while the skew goes down, at most 40 swaps
     - 103.1 ps
     - 354.3 ps
   * - 632b59e
     - the same, keeping no swap that raises the latest arrival, at most 120 swaps
     - 103.1 ps
     - 334.1 ps
   * - bf805e0
     - then every cell directly above a sink below the floor (latest arrival less 76 ps), and the cells one and two
       levels above the sinks still below it, to a slower flavour while neither the earliest nor the latest arrival
       gets worse (79 swaps)
     - 96.0 ps
     - 334.1 ps

The greedy step stopped where many early sinks lie under sibling leaves a fraction of a picosecond apart: slowing one
leaf moved a sibling 0.05 ps earlier, through the parent's load, and the swap was refused. In bf805e0's step the
earliest sink, ``u_segmenter.beat_vector[92]`` at 238.1 ps, hangs on ``clkbuf_leaf_267_core_clk_regs``, now RVT, under
``clkbuf_leaf_7_core_clk``, whose swap the step refused because it did not keep the clock's earliest and latest
arrivals. What limits the skew is the clock tree that the clock stage built for this netlist: the spread is wider than
release 1.0.1's (5% of core_clk sinks by 264.9 ps and 95% by 322.2 ps, against the latest at 334.1 ps) and the late
tail is in gated branches that a flavour swap cannot speed up. A rebuild from the clock stage, about three hours to
the final database, is the next attempt.

Sign-off
--------

``make signoff`` ran in run 19's checkout at commit bf805e0 (``SIGNOFF_ARGS=--record``, 6 jobs): ``make final``
found every stage current, ``make views`` wrote the views, and the sign-off command ran beside the own checks. It
ended::

  SIGNOFF FAIL sar_slice (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check compared release 1.0.1's committed views with run 19's and found the timing models and SDCs
changed (2 of 7 items passed). Run 19's views were then committed (86e636f), and ``signoff run
signoff/sar_slice.toml --only rebuilt`` passed 7 of 7 on the same folder. The record check was not applicable because
``--record`` wrote ``runs/signoff.csv`` in that run. Every other check passed, slack, clocks, drc, routing, lvs, ir,
equiv, bench, gatesim, coverage and mutants among them (the same three mutants survive as in run 16).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 16 (release 1.0.1)
     - run 19
   * - setup at SS, TT, FF (func)
     - +4.85, +138.9, +210.5 ps
     - +5.73, +151.9, +198.4 ps
   * - hold at FF, TT, SS
     - +7.92, +18.9, +21.5 ps
     - +7.46, +17.0, +18.9 ps
   * - setup at SS (shift)
     - +244.8 ps
     - +187.6 ps
   * - clock-pin slew at TT
     - 59.56 ps
     - 47.32 ps (``u_shared_buffer.u_read_return.bank_out[74]``)
   * - core_clk port-register skew at SS
     - within 47.15 ps
     - 38.5 ps
   * - IR drop, VDD and VSS
     - 1.49%, 1.47%
     - 1.58%, 1.49%
   * - power at TT
     - 117.9 mW
     - 117.9 mW
   * - DRC markers in the 14 rules that stock blocks break
     - not read
     - 126,008, not judged

The own checks: the cell list (70,181 synthesised, 74,170 placed, 83,207 routed and 84,979 final cells, 4.8% SLVT
final), the floorplan and scan check, scan shift through all twelve chains (20,349 flops), the four-state reset run
on the synthesised and on the final netlist (0 unknown samples, every bit of pkt_out_bytes and cell_out_plane
included), the reference model's 34 tests, the 7 unit testbenches, the Murphi models and the timing models' read-back
all passed. The clock check failed::

  core_clk slow: 15770 sinks, insertion 238.1 to 334.1 ps, skew 96.0 ps
  core_clk slow: skew 96.0 ps is over 80 ps
  cell_clk slow: 4663 sinks, insertion 170.0 to 244.6 ps, skew 74.5 ps
  core_clk fast: 15770 sinks, insertion 163.9 to 230.9 ps, skew 66.9 ps
  cell_clk fast: 4663 sinks, insertion 108.8 to 153.5 ps, skew 44.7 ps

The timing models read back against the flat block differ by up to +254.9 ps in input setup, +23.0
ps in input hold, +4.6 ps in output setup and +22.8 ps in output hold at SS, 848 figures over 5 ps, for the causes
that the integration notes give.

.. image:: r19_clock_upper.png
   :width: 600

The upper five levels of both clock trees on run 19's final database (``make pictures``); ``r19_clock_tree.png``
shows every level, and ``r19_ir_VDD.png`` and ``r19_ir_VSS.png`` the static drop of each rail (worst 11.1 mV at
(240.9, 89.9) um on VDD, 10.4 mV at (167.7, 81.5) um on VSS).

What failed or went unchecked
-----------------------------

- core_clk skew at SS, 96.0 ps against 80 ps: the target is missed, and stands in ``signoff/pending``.
- A full sign-off run with run 19's views committed was not made; the rebuilt check passed alone after the commit.
- The release bars were not run, since the block is not signed off.
- The build was made once. Whether a second build of bf805e0 writes the same files, as runs 15 and 16 did for
  release 1.0.1, was not tried.
- The integration notes' layout figures are still release 1.0.1's, since release 1.1 is not released.
- The ECO pass's three clock-step versions were tried on one ECO database; the clock stage itself, which set the
  spread, was not run again.
