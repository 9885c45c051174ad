Run 20: release 1.1 with the clock stage rebuilt
================================================

Run 20 built release 1.1 again from the clock stage on, with two changes to it (commit bdfcc2a): the clock gates are
ICGx8DC, the largest LVT gate of the restricted list, in place of ICGx4, and a lift step puts delay buffers ahead of
the branches that the balancing leaves early. The stages from synthesis to placement are run 19's: their inputs are
unchanged, and ``make final`` in run 20's checkout, with run 19's synthesis, floorplan, grid and placement files
copied into its build folder, found them current by their content sums and started at the clock stage (stages at 4
threads, detailed routing at 8).

Why the clock stage
-------------------

Run 19's routed core_clk skew at SS was 96.0 ps against the specification's 80 ps, after three versions of the ECO
pass's clock step. Its clock-stage database already held the spread: on placement estimates at SS its core_clk sinks
lay from 231.7 to 336.2 ps (104.5 ps), and each sink's routed arrival was within -18.9 to +15.2 ps of its estimate,
so the routed tree kept what the clock stage left. The arrivals of every sink at both stages were read from run 19's
databases; the tails were:

- Late: the gated branches of the TX FIFO storage, the segmenter's four cell queues and the read-return banks. Their
  gates' clock inputs hang on the earliest tree nets available (about 200 ps). Of the gates read, the TX FIFO's
  entry 1 and cell queue 3's ICGx4 took 63 and 71 ps into eight BUFx12f over 63 and 65 um, with two buffer levels
  below them, and these two and read-return bank 7's took 106 to 139 ps from gate input to register.
- Early: ungated leaves of the packet input register, the segmenter's head data and beat vector and the
  configuration data at the west edge, and the memories of bank 0 and of the RX links (232 to 255 ps). The balancing
  moves a branch only onto a tree net within 45 um whose arrival comes nearer the target, and found none there.

On run 19's clock-stage database the gate of cell queue 3 was swapped to each larger LVT gate in turn and timed
again: its registers moved from 321.7-329.6 ps (ICGx4) to 315.8-323.6 (ICGx5), 295.5-303.4 (ICGx6p67DC) and
291.2-299.1 ps (ICGx8DC).

The clock stage now
-------------------

- Every clock gate is sized to ICGx8DC before the tree is built, so that the builder builds each gated branch
  below it.
- After the balancing and the trunk rule, the lift step measures every core_clk sink on placement estimates at SS,
  sets a floor 60 ps below the latest arrival, and puts a BUFx2 SLVT delay buffer between each branch that has a sink
  below the floor and the net that feeds it, as long as that branch's latest sink stays 15 ps under the clock's
  latest. Up to five passes; run 20 used three (38, 15 and 3 buffers, 56 in all; a fourth pass found none).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - core_clk at SS, own clock check
     - run 19
     - run 20
     - stage
   * - clock stage, placement estimates
     - 231.7 to 336.2 ps, 104.5 ps
     - 263.8 to 323.7 ps, 59.9 ps
     - cts
   * - routed, extracted
     - 228.8 to 335.6 ps (dump of every sink)
     - 247.0 to 314.7 ps, 67.7 ps
     - route
   * - final, extracted
     - 238.1 to 334.1 ps, 96.0 ps
     - 248.2 to 314.6 ps, 66.4 ps
     - final

At FF the clock stage reads 166.5 to 222.8 ps (56.3 ps; run 19: 79.2 ps). cell_clk is not lifted: 70.6 ps at SS
at the clock stage (run 19: 69.8 ps).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - minutes
     - run 20
   * - synthesis to placement
     - (run 19's)
     - run 19's files: 70,181 synthesised cells; setup +14.98 ps after placement
   * - clock stage
     - 9
     - 56 delay buffers, 4,041 hold buffers; setup +2.38 ps, hold +8.42 ps on estimates
   * - global route
     - 8
     - no overflow; before repair setup -170.65 ps (TNS -38,373.63 ps), hold -3.15 ps; 203 hold buffers: setup
       +0.48 ps, hold +10.00 ps
   * - detailed routing
     - 100
     - design repair 498 buffers on 336 nets, 56 resized; routing 86.3 minutes at 8 threads, peak 41.6 GB, markers
       per iteration ``41542 6781 4845 324 58 8 8 0``
   * - ECO
     - 113
     - 208 slow nets split, 1,847 hold buffers; 2,082 cells added, moved or changed, 4,063 nets touched (7 clock
       nets); routed again in 103.5 minutes with markers ``41517 6293 4600 269 22 0``, peak 42.7 GB; setup -11.21 ps
       and hold +2.78 ps after the reroute, then 17 threshold swaps (16 cells for setup, and one slew driver taken two flavours faster): setup +5.02 ps, TNS
       0, hold +2.78 ps
   * - ECO pass, final, GDS
     - 10
     - core_clk skew 66.4 ps and cell_clk 71.2 ps at SS, under the clock step's 76 ps target, so no clock swap; no
       other swap; setup +5.02 ps, hold +2.78 ps

From the start of the global route to the GDS: 227 minutes (02:55 to 06:42 UTC).

Sign-off
--------

``make views`` and ``make digests`` ran first, and the views were copied into ``views/``. Then the steps of
``scripts/signoff_all.sh`` ran in run 20's checkout with ``make views`` left out, since it had just written the same
files (``make final``, which found every stage current, ``make digests``, the own checks, and the sign-off command
with ``-j 6 --record``; 45 minutes). The sign-off command ended::

  SIGNOFF FAIL sar_slice (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in a checkout outside the project's own place; ``signoff lock`` passes on the
project. The rebuilt check passed 7 of 7 against the views committed with this run. The electrical check failed on
slew at TT and FF in both modes:

::

  fail slew/func/TT: 6 pins over; worst u_config_unit.counter[12][2]/SE 0.3243 ns (at most 0.32)
  fail slew/func/FF: 17 pins over; worst u_config_unit.counter[12][2]/SE 0.3437 ns (at most 0.32)
  pass slew/func/SS: 0 pins over; worst u_config_unit.counter[12][2]/SE 0.3165 ns (at most 0.32)

The pins are 71 scan-enable inputs on one net (``net9689``, driven by ``wire9689``, a BUFx24 SLVT), under the
configuration unit's counters 9 to 15, event_held, group_value[25] and a few read-return flops. The driver's own
output slew is 32 ps at SS, so the slew at the pins comes from the net's wire. The ECO stage splits long nets over
85% of the slew limit before it routes every signal net again, and after that reroute it can only swap a driver's
flavour. The net was under the split threshold on the routing stage's wires, and the reroute gave it another tree:
its extracted wire capacitance stayed about the same (13.29 fF from the routing stage's SPEF, 13.38 fF from the ECO
stage's), but the Elmore delay from the driver to its far SE pins, computed from the two SPEFs' resistor trees, rose
from 47 to 87 ps. The flavour step, which reads the two corners that the flow loads (SS and FF), then took the driver
from RVT to LVT and to SLVT for about 1 ps a swap, which could not bring the net under the limit. This cause was
established on run 20's databases after its sign-off. The next attempt splits scan-enable nets from half the slew limit before the reroute. The item
stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 19
     - run 20
   * - setup at SS, TT, FF (func)
     - +5.73, +151.9, +198.4 ps
     - +5.02, +152.0, +207.4 ps
   * - hold at FF, TT, SS
     - +7.46, +17.0, +18.9 ps
     - +2.78, +17.4, +24.0 ps
   * - setup at SS (shift)
     - +187.6 ps
     - +211.1 ps
   * - clock-pin slew at TT
     - 47.32 ps
     - 49.76 ps (``u_shared_buffer.u_read_return.bank_out[74]``)
   * - sign-off skew figure, port-register skew (core_clk, SS)
     - 88.3 ps, 38.5 ps
     - 63.9 ps, 33.1 ps
   * - IR drop, VDD and VSS
     - 1.58%, 1.49%
     - 1.58%, 1.53%
   * - power at TT
     - 117.9 mW
     - 118.5 mW (clock network 14.3 mW)
   * - DRC markers in the 14 rules that stock blocks break
     - 126,008, not judged
     - 125,928, not judged

The own checks all passed: the cell list (70,181 synthesised, 74,170 placed, 83,590 routed and 85,651 final cells,
4.9% SLVT final), the floorplan and scan check, scan shift through all twelve chains (20,349 flops), the four-state
reset run on the synthesised and on the final netlist, the reference model's tests, the unit testbenches, the Murphi
models, the timing models' read-back and the clock check::

  core_clk slow: 15770 sinks, insertion 248.2 to 314.6 ps, skew 66.4 ps
  cell_clk slow: 4663 sinks, insertion 164.8 to 236.0 ps, skew 71.2 ps
  core_clk fast: 15770 sinks, insertion 169.8 to 225.8 ps, skew 56.0 ps
  cell_clk fast: 4663 sinks, insertion 109.5 to 155.1 ps, skew 45.6 ps
  clock check PASS (slow), clock check PASS (fast)

The memories' clock pins see 261.2 to 296.8 ps at SS against a register median of 285.6 ps. The timing models read
back against the flat block differ by up to +254.75 ps in input setup, +21.73 ps in input hold, -4.66 ps in output
setup and +25.25 ps in output hold at SS (848 figures over 5 ps), for the causes that the integration notes give. The
mutant check caught 28 of 30 (19 of 20 in control logic), as in run 19.

.. image:: r20_clock_upper.png
   :width: 600

The upper five levels of both clock trees on run 20's final database (``make pictures``); ``r20_clock_tree.png``
shows every level, and ``r20_ir_VDD.png`` and ``r20_ir_VSS.png`` the static drop of each rail (worst 11.0 mV at
(240.9, 89.9) um on VDD, 10.7 mV at (167.6, 81.5) um on VSS).

What failed or went unchecked
-----------------------------

- Slew at TT and FF on one scan-enable net, over the cell library's 320 ps: the electrical check fails, and
  release 1.1 is not signed off. The ECO stage's reroute gave the net a longer tree after its split step had judged
  it on the routing stage's wires.
- Hold at FF is +2.78 ps, against +7.46 ps in run 19; it passes, with less margin.
- The release bars were not run, since the block is not signed off.
- The stages from synthesis to placement were not run again; they are run 19's files, found current by their
  content sums. A build from an empty folder of bdfcc2a, and a second build to show that the layout repeats, were
  not made.
- The integration notes' layout figures are still release 1.0.1's, since release 1.1 is not released.
