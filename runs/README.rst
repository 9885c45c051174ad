Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS in func mode, hold is the worst of SS and FF, and area is the placed standard-cell and macro area with its utilization.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `01 <r01_first_synthesis.rst>`_
     - 608ef45
     - placement
     - -468.4
     - -44,957
     - not run
     - not run
     - not run
     - 25,824 (68%)
   * - `02 <r02_reassembler_fix.rst>`_
     - 5ab43d5
     - placement
     - +1.7
     - 0
     - not run
     - not run
     - not run
     - 24,892 (65%)
   * - `03 <r03_first_clock_tree.rst>`_
     - 52b9656
     - global route
     - -178.4
     - -8,477
     - -245.2
     - 0
     - not run
     - 24,892 (65%)
   * - `04 <r04_outline_and_tree.rst>`_
     - 763f708
     - clock tree
     - +0.4
     - 0
     - -49.3
     - not run
     - not run
     - 24,900 (54.5%)
   * - `05 <r05_global_route_hold.rst>`_
     - 0fc0d44
     - global route, hold repair stopped
     - +0.1
     - 0
     - -111.6
     - 0
     - not run
     - 24,900 (54.5%)
   * - `06 <r06_clock_stage_hold.rst>`_
     - 159e828
     - global route, stopped at DPL-0050
     - +0.2
     - 0
     - -87.7
     - 0
     - not run
     - 27,056 (59%)
   * - `07 <r07_rebuild_and_detailed_route.rst>`_
     - 218794b
     - detailed routing, stopped at iteration 55
     - -0.25
     - -0.25
     - -22.48
     - 0
     - 31 to 95 router markers, not converging
     - not read
   * - `08 <r08_first_routed_block.rst>`_
     - c7208f3
     - detailed routing and GDS; ECO stopped; complete sign-off run
     - -19.1
     - -70.6
     - -28.3
     - 0
     - 1 router marker (M4 spacing between the stacked link memories)
     - not read
   * - `09 <r09_closure_pass.rst>`_
     - 4703244
     - detailed routing and GDS, final from the routing stage; complete sign-off run
     - -78.8
     - -1,413
     - -59.4
     - 0
     - 0 router markers
     - 25,009 (55%)
   * - `09, ECO <r09_closure_pass.rst#eco-on-run-09-s-routed-database>`_
     - dec8ec7
     - one ECO round on run 09's routed database, every net routed again; complete sign-off run
     - -6.3
     - -16.4
     - -8.5
     - 0
     - 0 router markers
     - 25,009 (55%) placed; 89,139 cells final
   * - `10 <r10_release.rst>`_
     - 7025e78
     - release run: make signoff on a clean checkout, one ECO round, complete sign-off run and the release bars
     - -23.7
     - -824.7
     - -2.2
     - 0
     - 0 router markers
     - 26,461 (58.4%) final, 87,634 cells
   * - `11 <r11_eco_threshold_pass.rst>`_
     - 4fc8834
     - ECO stage again on run 10's routed database (slew splits, threshold-flavour pass), final, make signoff's checks and sign-off run; the ECO database lost the router's patches
     - +2.7
     - 0
     - +0.3
     - 0
     - 0 router markers in the ECO's routing; the sign-off rule check fails on the lost patches
     - 87,794 cells final
   * - `12 <r12_rebuild_eco_pass.rst>`_
     - 82ea172
     - make signoff on an empty build folder; the ECO keeps the router's patches; complete sign-off run
     - -1.3 (sign-off command; the flow read +7.0)
     - not kept
     - +0.9
     - 0
     - 0 router markers; the deck's markers only in the rules that stock blocks break
     - 14,553 standard cells, final
   * - `12b <r12_rebuild_eco_pass.rst>`_
     - 4f6fbf5
     - ECO pass stage and final on a copy of run 12's ECO database; sign-off run with its record
     - +4.5 (sign-off command)
     - 0
     - +0.9
     - 0
     - as run 12
     - 14,553 standard cells, final
   * - `13 <r13_clock_first_route.rst>`_
     - bdcbf37
     - make signoff on an empty build folder, clock nets routed first, clock skew swaps in the ECO pass; complete sign-off run with its record
     - +5.9 (sign-off command)
     - 0
     - +1.1
     - 0
     - 0 router markers; DRC passes on the windows that the deck ran
     - 85,007 cells final
   * - `14 <r14_release.rst>`_
     - 765da2d
     - release 1.0: scripts/release.sh on a fresh clone and an empty build folder (make signoff, then the release bars); a first attempt at 0335244 stopped at global route (GRT-0228)
     - +6.0 (sign-off command)
     - 0
     - +8.0
     - 0
     - 0 router markers; DRC passes on the windows that the deck ran
     - 84,792 cells final
   * - `15 <r15_repeat_trials.rst>`_
     - 5081fbc
     - repeat trials of the clock and global route stages (cause: the scan link buffers' removal order), then scripts/release.sh of 5081fbc on a fresh clone, with a second clone built to global route beside it; make signoff gave SIGNOFF PASS (28 passed) with every own check passing; the release bars did not finish
     - +5.7 (flow's own)
     - 0
     - +7.9 (flow's own)
     - 0
     - 0 router markers after the ECO's reroute (flow's own count)
     - 84,879 cells final
   * - `16 <r16_release.rst>`_
     - 5081fbc
     - release 1.0.1: scripts/release.sh on a fresh clone and an empty build folder (make signoff, then the release bars), the second full build of 5081fbc; every stage's result byte-identical to run 15's (the SPEF apart from its date line)
     - +4.9 (sign-off command)
     - 0
     - +7.9
     - 0
     - 0 router markers; DRC passes on the windows that the deck ran
     - 84,880 cells final
   * - `17 <r17_eco_route.rst>`_
     - 0e9b6c6 to ffd974a
     - release 1.1's ECO stage on run 16's database, in the working checkout: edit, routing versions (special wires; kept nets; lengthened line ends; keep-outs), repeat runs, one full sign-off with --record (FAIL on routing and drc), the release 1.0.1 model readback
     - +5.1 (sign-off command)
     - 0
     - +7.9
     - 0
     - 10 routing-check markers on the first routing, 0 with the keep-outs (routing and DRC checks on a scratch build)
     - 84,895 cells final
   * - `18 <r18_release_1_1.rst>`_
     - 245399f
     - release run of release 1.1 from run 16's flow folder: ECO, views and the ECO's sign-off, SIGNOFF FAIL (routing, drc, rebuilt) with the cell-list and eco_drc own checks failing; release bars stopped
     - +5.1 (sign-off command)
     - 0
     - +7.9
     - 0
     - 4 Corner_Spacing markers (routing check), M2.S.6 once (DRC)
     - 84,895 cells final
   * - `19 <r19_release_1_1.rst>`_
     - ca39d85, bf805e0
     - release 1.1 from the repaired RTL, the whole flow from an empty folder, three versions of the ECO pass's clock step, and the sign-off with --record: SIGNOFF FAIL on rebuilt alone (passed after the views were committed), own clock check FAIL on core_clk skew 96.0 ps
     - +5.7
     - 0
     - +7.5
     - 0
     - 0
     - 26,268 (57.9%)
   * - `20 <r20_clock_stage.rst>`_
     - bdfcc2a
     - release 1.1 from run 19's placement with the clock stage rebuilt (ICGx8DC gates, lift step), the whole flow from the clock stage and the sign-off with --record: SIGNOFF FAIL on electrical (slew at TT and FF on one scan-enable net), own checks all pass, core_clk skew 66.4 ps at SS
     - +5.0
     - 0
     - +2.8
     - 0
     - 0
     - 26,382 (58.2%)
   * - `21 <r21_release_1_1.rst>`_
     - 04d041f
     - release 1.1 by the whole flow from an empty folder, with the plane-change remainder's RTL repair and the ECO stage's scan-enable split, and the sign-off with --record: SIGNOFF PASS (28 passed), own checks all pass, slew 288.7 ps at worst, core_clk skew 68.9 ps and insertion 342.6 ps at SS
     - +6.7
     - 0
     - +1.6
     - 0
     - 0
     - 26,411 (58.3%)
   * - `22 <r22_release_1_1_1.rst>`_
     - 8a4ce7a
     - release 1.1.1 by the whole flow from an empty folder, with the segmenter repair that lets only a wait past the discard limit start a plane's discard rules, and the sign-off with --record: SIGNOFF PASS (28 passed), own checks all pass but the clock check, which fails at SS on core insertion 355.9 ps (skew 75.8 ps)
     - +5.1
     - 0
     - +3.0
     - 0
     - 0
     - 26,443 (58.4%)
   * - `23 <r23_release_1_1_2.rst>`_
     - fed72f4
     - release 1.1.2 by the whole flow from an empty folder, with the packet input's repair that holds a configuration packet until the segmenter's input register is empty, the ECO pass's second hold step, and the sign-off with --record: SIGNOFF PASS (29 passed), every own check passes, core insertion 321.0 ps at SS (skew 59.2 ps); a clock-stage trial that pulled late branches made the latest sink later and was not kept
     - +7.1
     - 0
     - +7.0
     - 0
     - 0
     - 26,364 (58.2%)
