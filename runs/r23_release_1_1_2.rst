Run 23: release 1.1.2 from synthesis with the configuration ordering repair
==========================================================================

Run 23 built release 1.1.2 by the whole flow from an empty folder (``make final THREADS=4``: stages at 4 threads,
detailed routing at 8). Its stages up to the ECO ran on the inputs of commit 04748fd, which fed72f4 leaves unchanged
for them, and the ECO pass and final stage ran again at fed72f4 with the pass's new hold step (section Stages). The
clock stage ran once from the committed script in a side folder, beside the trial below, and its database was
copied into the build folder with the input sums of that script. Against run 22 (commit 8a4ce7a) the RTL differs in
``rtl/packet_input.sv``, ``rtl/segmenter.sv`` and ``rtl/sar_slice.sv``, so every stage ran again.

Why the RTL change
------------------

The packet input handed a configuration packet to the configuration unit as soon as the data packet ahead of it
had passed into the segmenter's two-entry input register. A data packet of one or two beats could sit whole in that
register while the segmenter held the previous packet's last cell for a place on a plane at its cap. The segmenter
reads TX enable and the context's plane only when it starts a packet from that register, so a configuration packet
taken after the data packet could still change what the data packet met: a write of TX enable 0 dropped it as
TX-disabled (counter 9), and a write of its plane register sent it on the new plane. The segmenter now shows its
input register empty (``seg_empty``), and the packet input hands a configuration packet over only then, so every
data packet taken before it has started. A configuration packet behind a data packet that waits for a place on a
plane held by XOFF now waits with it, and its response leaves after that data packet has started.

The new testbench run ``config_order`` (in the bench run with tx_errors and config_cut) sends 112 cases: a packet A
of context 6 whose last cell waits at plane 2's cap, a packet B of 9 to 32 bytes of context 5 (or 33 to 200 bytes
as a control) taken in the next cycle, and a configuration packet C in the cycle after that, which writes TX enable
0 or context 5's plane register. On the RTL of commit 1899a52 it fails with 384 mismatches, the first::

  B of 9 bytes behind A cut after 5 beats, then C writing TX enable 0: 1 expected cells not out on cell_out 3000 core cycles after plane 2 was released

On the repaired RTL all 112 cases pass, no response leaves while plane 2 is held, and the latest leaves 37 core
cycles after its release (``bench_config_order_response_after_release_most``). Every other figure of the bench run
is unchanged: TX rate 1.0000, RX rate 0.9999, idle_intake's 124 packets of up to 32 beats with no extra cycle, and
xoff_plane_move's first packets at 8, 1033 and 8 core cycles with rate 1.0 in each case.

The clock stage and the insertion limit
---------------------------------------

Release 1.1.1 missed the specification's 350 ps core insertion at SS by 5.9 ps, on three leaves at the end of a long
branch wire that the clock stage's estimates had already put latest (344.2 ps). Because the lift step takes its
floor from the latest sink, a few late leaves also delay every branch that it lifts. Before this run's clock stage
a trial added a step that pulls late branches under a ceiling ahead of the lift (``pull_late_branches``, kept as
``runs/r23_trials/pull_late_branches.patch``, which applies to ``flow/`` at commit 04748fd and is not part of the
build or of CI): a branch whose latest sink read over 332 ps on estimates moved to the
tree net within 60 um that brought that sink nearest 322 ps. Both clock stages ran side by side from run 23's
placed database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock stage, estimates at SS
     - as committed
     - with the pull step
   * - latest before the lift
     - 341.9 ps
     - 341.9 ps (9 leaves moved)
   * - branches lifted
     - 285
     - 243
   * - core_clk latest sink after the stage
     - 332.4 ps
     - 338.4 ps
   * - 95th percentile, median
     - 315.1, 295.5 ps
     - 320.8, 295.1 ps
   * - setup, hold
     - +1.07, +9.87 ps
     - +3.26, +7.94 ps

The pull step made the latest sink 6 ps later. It moved nine leaves of 335 to 340 ps onto two sixth-level nets
(``clknet_6_20_0`` and ``clknet_6_21_0``), and it left the latest sink (341.9 ps) where it was, since no net within
reach could bring it 3 ps earlier. The added load on the two nets is the likely cause of the later sinks after the
lift; it was not measured. The step was not kept, and run 23 was built
with the committed clock stage, whose latest sink on estimates (332.4 ps) lies 11.8 ps under run 22's.

Stages
------

Synthesis to placement ran at 04:53 UTC, the clock stage at 05:08, global route at 05:18 and detailed routing from
05:30; the first final database was written at 08:12 and the second, after the ECO pass's hold step, at 08:31.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - minutes
     - run 23
   * - synthesis to placement
     - 15
     - 70,091 synthesised cells (run 22: 70,167); setup +0.88 ps after placement (run 22: +8.85 ps)
   * - clock stage
     - 10
     - 285 branches lifted (run 22: 666), latest sink 332.4 ps on estimates (run 22: 344.2 ps), 4,130 hold buffers;
       setup +1.07 ps, hold +9.87 ps on estimates
   * - global route
     - 11
     - no overflow; before repair setup -112.18 ps (TNS -5,291.94 ps), hold -3.60 ps; 162 hold buffers: setup
       +0.02 ps, TNS 0, hold +10.01 ps
   * - detailed routing
     - 86
     - design repair 312 buffers on 210 nets, 35 resized; routing 68.0 minutes at 8 threads, peak 40.9 GB, markers
       per iteration ``38808 6303 4498 211 10 3 3 0``
   * - ECO
     - 76
     - on the routed wires setup -18.87 ps (TNS -33.68 ps) and hold -1.59 ps; 240 slow nets split, 184
       scan-enable nets split, 1,400 hold buffers; 1,840 cells added, moved or changed, 3,618 nets touched (3 clock
       nets); routed again in 69.3 minutes with markers ``39626 5851 4192 211 21 1 1 0``, peak 43.0 GB; setup
       -2.33 ps and hold -0.74 ps after the reroute, then 30 cells to another flavour: setup +5.13 ps, TNS 0, hold
       +2.99 ps
   * - ECO pass, final, GDS
     - 9
     - core_clk skew 59.2 ps and cell_clk 70.7 ps at SS on its own extraction, under the clock step's 76 ps target, so
       no clock swap; 3 cells to a faster flavour for setup: setup +7.09 ps, hold +2.99 ps at FF, on bank 7's write
       data. The new hold step (commit fed72f4) took three cells on that path to RVT: hold +6.98 ps, setup +7.09 ps

Sign-off
--------

``make views`` and ``make digests`` ran first on run 23's final database; against release 1.1.1's views the LEF and
the cell list are unchanged and the timing models and SDCs are new. The small views were copied into the checkout's
``views/`` and committed unchanged (commit 8802fa8), with ``runs/r23_digests.txt``, against which ``make
compare-digests`` passes. The steps of ``scripts/signoff_all.sh`` then ran at commit 8802fa8 with ``make views``
left out, since it had just written the same files: ``make final``, which found every stage current, ``make
digests``, the own checks, and the sign-off command with ``-j 6 --record`` (36 minutes). The sign-off command
ended::

  SIGNOFF PASS sar_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check passed 7 of 7 against the committed views. Lines from its report::

  pass setup/func/SS: 0.007088 ns (at least 0)
  pass hold/func/FF: 0.00698 ns (at least 0)
  pass slew/func/TT: 56.55 ps (at most 60), u_reassembler.g_context[12].value[2]/CLK; 0 of 20413 pins over
  pass slew/func/SS: 0 pins over; worst u_shared_buffer.g_bank[6].u_bank.wdata[125]_AO21x1_ASAP7_75t_L_Y/A2 0.3106 ns (at most 0.32)
  pass drop/VDD: 1.6083 % (at most 3), 11.3 mV at clkdelay_8 (158.463, 45.09)

Every own check passed: the cell list (70,091 synthesised, 74,055 placed, 83,609 routed and 85,443 final cells,
5.2% SLVT final), the floorplan and scan check, scan shift through all twelve chains (20,349 flops), the four-state
reset run on the synthesised and on the final netlist, the reference model's tests (37), the unit testbenches (7),
the Murphi models, the timing models' read-back, and the clock check at both corners::

  core_clk slow: 15770 sinks, insertion 261.8 to 321.0 ps, skew 59.2 ps
  cell_clk slow: 4663 sinks, insertion 174.1 to 244.8 ps, skew 70.7 ps
  clock check PASS (slow)
  core_clk fast: 15770 sinks, insertion 173.7 to 230.6 ps, skew 57.0 ps
  cell_clk fast: 4663 sinks, insertion 115.9 to 158.7 ps, skew 42.8 ps
  clock check PASS (fast)

The core insertion at SS is 29.0 ps under the specification's 350 ps, so the pending list is empty. The memories'
clock pins see 269.8 to 308.5 ps at SS against a register median of 291.5 ps. The timing models read back against
the flat block differ by up to +268.36 ps in input setup, +21.87 ps in input hold, +4.20 ps in output setup and
+25.55 ps in output hold at SS (847 figures over 5 ps), and +194.24, +13.04, -4.35 and +15.71 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 22 (release 1.1.1)
     - run 23 (release 1.1.2)
   * - setup at SS, TT, FF (func)
     - +5.07, +158.6, +216.5 ps
     - +7.09, +125.4, +181.8 ps
   * - hold at FF, TT, SS
     - +3.03, +18.7, +25.7 ps
     - +6.98, +16.4, +18.9 ps
   * - setup at SS, TT, FF (shift)
     - +173.6, +405.5, +523.7 ps
     - +221.5, +413.0, +510.2 ps
   * - worst signal slew at SS, TT, FF
     - 302.0, 270.9, 269.9 ps
     - 310.6, 278.4, 288.4 ps
   * - worst capacitance
     - 16.4 fF
     - 15.99 fF
   * - clock-pin slew at TT
     - 52.59 ps
     - 56.55 ps (``u_reassembler.g_context[12].value[2]``)
   * - core skew at SS and FF, core insertion at SS (own check)
     - 75.8, 78.0 ps; 355.9 ps (over 350)
     - 59.2, 57.0 ps; 321.0 ps
   * - cell skew at SS and FF (own check)
     - 73.6, 45.2 ps
     - 70.7, 42.8 ps
   * - sign-off skew figure, port-register skew
     - 74.5 ps, 29.1 ps
     - 63.7 ps, 32.1 ps (cell_clk at SS)
   * - IR drop, VDD and VSS
     - 1.57%, 1.49%
     - 1.61%, 1.51%
   * - power at TT
     - 119.4 mW (clock network 15.2 mW)
     - 118.5 mW (clock network 14.5 mW)
   * - TX and RX rate in the workload run
     - 1.0000, 0.9999
     - 1.0000, 0.9999
   * - final cells, SLVT share
     - 86,401, 5.6%
     - 85,443, 5.2%
   * - DRC markers in the 14 rules that stock blocks break
     - 126,046, not judged
     - 125,501, not judged

Against release 1.1.1, setup at SS, hold at FF, the clock insertion, both domains' skew, the worst capacitance and
power are better. Setup at TT and FF, hold at TT and SS, the worst signal slew at every corner, the clock-pin slew at
TT, the port-register skew and the IR drop on both rails are worse, each within its limit. The throughput and the
intake rate are those of release 1.1.1 (bench run figures above).

.. image:: r23_clock_upper.png
   :width: 600

The upper five levels of both clock trees on run 23's final database (``make pictures``); ``r23_clock_tree.png``
shows every level, ``r23_ir_VDD.png`` and ``r23_ir_VSS.png`` the static drop of each rail (worst 11.3 mV at
(158.5, 45.1) um on VDD, 10.6 mV at (304.7, 89.6) um on VSS), and ``r23_congestion.png`` the global route's usage
per tile (``make congestion``; no overflow).

Release bars
------------

The sign-off command ran a second time on the same files with its release bars (``signoff run signoff/sar_slice.toml
--release -j 4 --out build/signoff/release``, 52 minutes, started with the ``--record`` run and beside it), and
ended::

  SIGNOFF PASS sar_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared its 79 figures with those in ``runs/signoff.csv`` and all were equal.

What failed or went unchecked
-----------------------------

- Run 23 was built once. No second build of commit fed72f4 has been made, so its stages were not shown to repeat.
- The core insertion meets the limit on this layout, but no step of the flow holds the latest sink under it. The
  trial that tried one made it later, and the routed tree read 11.4 ps under the clock stage's estimate where run
  22's read 11.7 ps over it; the cause of that difference was not traced.
- The first ECO pass left hold at FF at +2.99 ps, under release 1.1.1's +3.03 ps. The hold step added at commit
  fed72f4 raised it to +6.98 ps. The first final database was read only by the sign-off command's slack, clocks and
  electrical checks and by the own clock check, which gave the same clock figures as above.
- Setup at TT and FF, hold at TT and SS, the worst signal slew, the clock-pin slew at TT (56.55 ps of 60 ps), the
  port-register skew and the IR drop are worse than in run 22, each within its limit.
- The sign-off run's mutant check shows the same three survivors as runs 13 to 22.
