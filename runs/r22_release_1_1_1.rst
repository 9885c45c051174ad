Run 22: release 1.1.1 from synthesis with the discard-rule repair
=================================================================

Run 22 built release 1.1.1 by the whole flow from an empty folder at commit 8a4ce7a (``make final THREADS=4``:
stages at 4 threads, detailed routing at 8). Against run 21 (commit 04d041f) only the RTL differs, in
``rtl/segmenter.sv``, so every stage ran again.

Why the RTL change
------------------

The segmenter set both of a plane's discard flags on ``expire``, which is ``(waiting && over_limit) || at_once``.
A packet discarded at once under one rule therefore started the other. A draining packet discarded at once because
its old plane was at its cap after an expiry set ``drain_expired``, which then held until that plane was empty, so
after XOFF had ended every packet of the moved context was discarded until the old plane drained. A draining packet
discarded at once by ``drain_expired`` set ``plane_expired`` of its old plane, so a packet of a context that never
moved was discarded at the cap without waiting for the discard limit. Both flags are now set on ``waited_out``
(``waiting && over_limit``) alone, with the same choice of plane. The reference model had no such path in its code,
but its plane-change test called ``expire()`` after a discard at once; that call is gone (commit cc7e362).

The new testbench run ``discard_rule_start`` fails on commit e5dcc43's segmenter with nine mismatches, among them::

  xoff status with plane 2 below its cap and not empty register 0010 reads 00000040, expected 00000000
  packet of context 6 waiting to leave plane 2 below its cap taken 8 core cycles after its sop, expected a wait until plane 2 is empty
  packet of context 11 at the cap of plane 3 taken 8 core cycles after its sop, before the discard limit of 1000

On the repaired RTL the two packets wait 243 and 1009 core cycles, and xoff_plane_move's figures are unchanged
(first packets 8, 1033 and 8 core cycles, rate 1.0000 in each case).

The first mutant check on the repaired RTL drew a mutant that no bench run caught: ``drain_expired`` of plane 1
never set (rtl/segmenter.sv line 498, the compare with plane 1 stuck at 0). The existing runs made a drain expiry
only on planes 0 and 3. The testbench run ``drain_rule_planes`` (commit 6ff9c6d) makes one on each plane and fails
with ``register 0010 reads 00000002 with plane 1 below its cap and not empty after the drain expiry of context 5,
expected 00000022``; the mutant is now caught. Both runs are in the bench run that holds xoff.

Stages
------

From the start of synthesis to the GDS: 196 minutes (16:20 to 19:36 UTC), on an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - minutes
     - run 22
   * - synthesis to placement
     - 11
     - 70,167 synthesised cells; setup +8.85 ps after placement (run 21: +22.63 ps)
   * - clock stage
     - 10
     - 666 branches lifted in four passes (489, 72, 54 and 51; run 21: 107 in three), latest sink 344.2 ps on
       estimates (run 21: 335.6 ps), 4,105 hold buffers; setup +3.10 ps, hold +8.83 ps on estimates
   * - global route
     - 8
     - no overflow; before repair setup -115.19 ps (TNS -20,732.80 ps), hold -5.29 ps; 250 hold buffers: setup
       -0.20 ps (TNS -0.20 ps), hold +10.01 ps
   * - detailed routing
     - 77
     - design repair 288 buffers on 186 nets, 21 resized; routing 69.2 minutes at 8 threads, peak 41.3 GB, markers
       per iteration ``40508 5963 4421 159 3 2 0``
   * - ECO
     - 82
     - on the routed wires setup -46.73 ps (TNS -1,503.06 ps) and hold -4.73 ps; 239 slow nets split, 193
       scan-enable nets split, 1,185 hold buffers; 2,226 cells added, moved or changed, 4,341 nets touched (6 clock
       nets); routed again in 67.4 minutes with markers ``40486 5898 3983 120 6 0``, peak 43.5 GB; setup -1.16 ps and hold +3.03 ps after the
       reroute, then 12 cells to a faster flavour: setup +5.07 ps, TNS 0, hold +3.03 ps
   * - ECO pass, final, GDS
     - 7
     - core_clk skew 83.9 ps at SS on its own extraction, over the clock step's 76 ps target: 11 clock buffers to a
       slower flavour above the earliest registers took it to 75.8 ps; cell_clk 73.6 ps, no swap; 10 threshold
       swaps; setup +5.07 ps, hold +3.03 ps

A second build of the same commit from a fresh clone and an empty folder (``make global_route THREADS=4``) wrote
byte-identical ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``scan.odb``, ``place.odb`` and ``cts.odb``. Its global
route was stopped to leave memory to the first build's detailed routing, so the later stages were not compared.

Sign-off
--------

``make views`` and ``make digests`` ran first on run 22's final database; against release 1.1's views the LEF and the
cell list are unchanged and the timing models and SDCs are new. The small views were copied into the checkout's
``views/`` and committed unchanged (commit 9d67951), with ``runs/r22_digests.txt``, against which ``make
compare-digests`` passes. The checkout was then brought to main's head of that time (commit 1ed1c46, which holds the
discard_rule_start and drain_rule_planes runs; no stage input differs from 8a4ce7a), and the steps of
``scripts/signoff_all.sh`` ran with ``make views`` left out, since it had just written the same files: ``make final``,
which found every stage current, ``make digests``, the own checks, and the sign-off command with ``-j 6 --record``
(39 minutes). The sign-off command ended::

  SIGNOFF PASS sar_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in a checkout outside the project's own place; ``signoff lock`` passes on the
project. The rebuilt check passed 7 of 7 against the committed views. Lines from its report::

  pass setup/func/SS: 0.005067 ns (at least 0)
  pass hold/shift/FF: 0.003033 ns (at least 0), u_shared_buffer.u_rx_writer.entry_data[921]/QN to u_shared_buffer.g_bank[4].u_bank.u_ram/wd_in[25]
  pass slew/func/SS: 0 pins over; worst u_shared_buffer.g_bank[7].u_bank.wdata[126]_AO21x1_ASAP7_75t_L_Y/A2 0.302 ns (at most 0.32)
  pass slew/func/TT: 52.594 ps (at most 60), u_reassembler.g_context[11].value[25]/CLK; 0 of 20413 pins over
  pass drop/VDD: 1.5684 % (at most 3), 11 mV at port_buffer_122 (304.587, 112.59)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 21 (release 1.1)
     - run 22 (release 1.1.1)
   * - setup at SS, TT, FF (func)
     - +6.70, +138.4, +195.9 ps
     - +5.07, +158.6, +216.5 ps
   * - hold at FF, TT, SS
     - +1.60, +19.5, +21.9 ps
     - +3.03, +18.7, +25.7 ps
   * - setup at SS, TT, FF (shift)
     - +214.2, +413.2, +515.5 ps
     - +173.6, +405.5, +523.7 ps
   * - worst signal slew at SS, TT, FF
     - 288.7, 273.8, 287.0 ps
     - 302.0, 270.9, 269.9 ps
   * - clock-pin slew at TT
     - 40.06 ps
     - 52.59 ps (``u_reassembler.g_context[11].value[25]``)
   * - core skew at SS and FF, core insertion at SS (own check)
     - 68.9, 61.2 ps; 342.6 ps
     - 75.8, 78.0 ps; 355.9 ps (over 350)
   * - cell skew at SS and FF (own check)
     - 72.0, 46.3 ps
     - 73.6, 45.2 ps
   * - sign-off skew figure, port-register skew
     - 64.9 ps, 29.1 ps
     - 74.5 ps, 29.1 ps (cell_clk at SS)
   * - IR drop, VDD and VSS
     - 1.60%, 1.46%
     - 1.57%, 1.49%
   * - power at TT
     - 118.3 mW (clock network 14.3 mW)
     - 119.4 mW (clock network 15.2 mW)
   * - final cells, SLVT share
     - 85,941, 5.0%
     - 86,401, 5.6%
   * - DRC markers in the 14 rules that stock blocks break
     - 126,329, not judged
     - 126,046, not judged

The own checks passed but the clock check: the cell list (70,167 synthesised, 74,079 placed, 84,185 routed and
86,401 final cells, 5.6% SLVT final), the floorplan and scan check, scan shift through all twelve chains (20,349
flops), the four-state reset run on the synthesised and on the final netlist, the reference model's tests (37), the
unit testbenches (7), the Murphi models and the timing models' read-back. The clock check fails at SS on the core
insertion delay alone (next section). The memories' clock pins see 296.7 to 304.7 ps at SS against a register median
of 302.8 ps, and 202.5 to 213.4 ps at FF against 213.8 ps. The timing models read back against the flat block differ
by up to +269.15 ps in input setup, +20.40 ps in input hold, +4.80 ps in output setup and +24.69 ps in output hold at
SS (848 figures over 5 ps), and +196.68, +12.59, -3.94 and +15.74 ps at FF.

The bench figures of the two new runs, from the sign-off command's bench run: ``bench_plane_two_wait_cycles`` 243 and
``bench_plane_three_cap_wait_cycles`` 1009 (the packets that a discard at once must not discard),
``bench_plane0_drain_at_once_cycles`` to ``bench_plane3_drain_at_once_cycles`` 8 each after a drain expiry of 209
core cycles on each plane. TX rate 1.0000 and RX rate 0.9999 in the workload run, and 1.0 of the cell port's rate in
each of xoff_plane_move's three cases.

.. image:: r22_clock_upper.png
   :width: 600

The upper five levels of both clock trees on run 22's final database (``make pictures``); ``r22_clock_tree.png``
shows every level, ``r22_ir_VDD.png`` and ``r22_ir_VSS.png`` the static drop of each rail (worst 11.0 mV at
(304.6, 112.6) um on VDD, 10.5 mV at (304.7, 91.8) um on VSS), and ``r22_congestion.png`` the global route's usage
per tile (``make congestion``; no overflow).

Release bars
------------

The sign-off command ran a second time on the same files with its release bars (``signoff run signoff/sar_slice.toml
--release -j 4 --out build/signoff/release``, 48 minutes, started with the ``--record`` run and beside it), and
ended::

  SIGNOFF PASS sar_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its record check compared its 69 figures with those in ``runs/signoff.csv`` and all were equal.

The clock insertion miss
------------------------

The own clock check fails at SS on the core insertion: the latest sink, ``u_segmenter.wait_count[8]/CLK``, reads
355.9 ps, 5.9 ps over the specification's 350 ps (late arrival with the 5% derate, as the check has always read it).
Skew passes in both domains at both corners::

  core_clk slow: 15770 sinks, insertion 280.1 to 355.9 ps, skew 75.8 ps
  core_clk slow: insertion delay 355.9 ps is over 350 ps
  cell_clk slow: 4663 sinks, insertion 167.9 to 241.5 ps, skew 73.6 ps
  clock check FAIL (slow, 1 failures)
  core_clk fast: 15770 sinks, insertion 184.9 to 262.9 ps, skew 78.0 ps
  cell_clk fast: 4663 sinks, insertion 112.0 to 157.2 ps, skew 45.2 ps
  clock check PASS (fast)

Only 30 sinks are over 350 ps, the registers of three leaf buffers (``clkbuf_leaf_153``, ``_159`` and ``_165``, at x
105 to 114 um and y 67 to 81 um), among them ``cfg_discard_limit``, ``cfg_timeout`` and ``wait_count`` bits. Branch
buffer ``clkbuf_6_36_0_core_clk_regs`` at (198.8, 55.9) um feeds them through ``wire9980``, a BUFx16f repeater at
(166.9, 43.2) um that the clock stage put on the branch net. At SS the repeater's output reads 275.3 ps, the three
leaves' inputs 310.9 to 312.1 ps after 60 to 95 um of wire, and their outputs 351.1 to 353.7 ps, since the leaf stage
takes about 40 ps from the slow edge that the wire gives it. The next sink reads 342.6 ps (bank 0's read-return
clock). The clock stage's estimates already put these leaves latest, at 344.2 ps (run 21: 335.6 ps), and the routed
wires added 11.7 ps. The ECO pass's clock step only slows branches above the earliest registers, for skew, and moved
no late one. No branch buffer of the fifth or sixth level stands within 40 um of the three leaves.

A fix must shorten the wire from the branch to these leaves: in the clock stage, by a repeater or branch buffer
placed near them, or by ECO on the routed database, with hold repair on the paths that the 30 registers launch if
they arrive earlier. Neither was made in this run. The item stands in ``signoff/pending`` with its figure.

What failed or went unchecked
-----------------------------

- The own clock check fails at SS on the core insertion delay (355.9 ps against the specification's 350 ps); the
  item stands in ``signoff/pending``, and no fix has been tried.
- Hold at FF is +3.03 ps, on a bank's write data (``u_shared_buffer.u_rx_writer.entry_data[921]`` to bank 4's
  ``wd_in[25]``); setup at SS is +5.07 ps; core skew at FF is 78.0 ps of the 80 ps allowed. All pass, with thin
  margins.
- The second build of 8a4ce7a repeated every file up to the clock stage; its global route was stopped, so the later
  stages were not shown to repeat.
- The first mutant check on the new RTL left a fourth survivor (plane 1's drain flag), which drain_rule_planes now
  catches; the sign-off run's mutant check shows the same three survivors as runs 13 to 21.
- The sign-off command wrote its figures into ``runs/signoff.csv`` (``--record``); 14 of them are new, those of the
  two new bench runs.
