Interface figures from simulation
=================================

Two figures of the interface come from simulation of the bench with a probe run added, rather than from a bench
run that checks them. ``runs/interface_figures.patch`` adds the probe runs ``intake_probe`` and ``runt_probe`` to
``tb/sar_slice_tb.sv``. It applies to the testbench at commit 04748fd and was run there, on that commit's RTL, with
``tb/run_bench.sh +test=intake_probe +limit_ns=20000000`` and ``tb/run_bench.sh +test=runt_probe +limit_ns=50000000``.
The patch is not part of the build or of CI.

Intake of an idle slice
-----------------------

``intake_probe`` offers one data packet of each length from 2 to 64 beats, each after 100 quiet core cycles with the
other ports idle, and prints the cycles from the sop to the eop beyond n - 1. Packets of up to 49 beats were taken
without a pause, and every packet of 50 to 64 beats was held for one cycle. The interface states the rate up to
32 beats, which ``idle_intake`` checks, and says only that a longer packet can be held for single cycles.

::

  PROBE intake beats 49 extra 0
  PROBE intake beats 50 extra 1

Runts at the RX FIFO
--------------------

``runt_probe`` sends whole one-cell packets at one beat per cell_clk cycle, then a run of runts of one, two or three
beats each (a sop beat, the rest of the runt, and the next sop in the following cycle), then 20 whole cells, and
reads register 0x0018 before and after. Each case ran after 1 to 23 whole cells, and all 23 gave the same count:

.. list-table::
   :header-rows: 1

   * - runt length
     - runts in a row
     - cells dropped at admission
   * - 1 beat
     - 5, 6, 7, 8
     - 0, 0, 1, 2
   * - 2 beats
     - 7, 8, 9, 10
     - 0, 0, 1, 1
   * - 3 beats
     - 11 to 13, 14, 15
     - 0, 1, 1

An earlier form of the probe that began with the three-beat runts right after reset had 14 runts after one whole
cell drop no cell, so the interface gives fourteen or fifteen for three-beat runts.

The bench's RX model does not know which whole cell the RX FIFO dropped, so the probe run ends with mismatches
for the packets that never left; the counts above are read from the register and are not checked by the bench.
