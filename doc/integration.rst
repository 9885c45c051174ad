Integration notes
=================

``sar_slice`` is a hard block of 306 by 153 um with ten SRAM macros inside. The line card places eight copies, one per 100G port. Signals route on M1 to M7 inside the block, and M8 and M9 carry only the block's power straps, so the chip's power mesh lands on them and chip signals may not cross the block on M8 or M9.

The layout figures below (clock arrivals, scan, IR drop, power, views and their sizes) are those of release 1.1.2, the released block (run 23, commit fed72f4), unless a paragraph names another release. Release 1.1.2 changes no pin, port budget or outline against release 1.0.1.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
   * - pkt_in_*, pkt_out_*
     - west (pkt_in on the upper half, pkt_out on the lower)
     - M4
   * - cell_in_*, cell_xoff
     - east, upper half
     - M4
   * - cell_out_*
     - east, lower half
     - M4
   * - cell_clk, cell_rst_n
     - east, middle
     - M4
   * - core_clk
     - north, within 10 um of the northeast corner
     - M5
   * - core_rst_n
     - north, next to core_clk
     - M5
   * - scan_en, scan_in, scan_out
     - south
     - M5

Clocks and resets
-----------------

core_clk must arrive at the northeast corner pin, where the chip's clock spine ends. The block's own tree, described in the specification's clock-tree section (a three-level trunk from the pin, branches balanced to a target, the memories targeted 20 ps ahead of the registers), adds its insertion delay, which the specification limits to 350 ps at SS. On the released block (release 1.1.2: run 23, commit fed72f4) with extracted parasitics, core_clk reaches its registers and memories at 261.8 to 321.0 ps at SS (register median 291.5 ps, memories 269.8 to 308.5 ps) and 173.7 to 230.6 ps at FF (register median 201.9 ps, memories 184.0 to 212.3 ps), and cell_clk at 174.1 to 244.8 ps at SS (median 211.4 ps) and 115.9 to 158.7 ps at FF (median 133.6 ps). These are late arrivals with the 5% derate, from ``scripts/check_clock.tcl``. The sign-off command's clock arrivals in run 23, at the register that its port budgets refer to, without derate, are 270.1 ps (core_clk) and 194.6 ps (cell_clk) at SS, 215.6 and 147.9 ps at TT, and 187.6 and 124.4 ps at FF. The chip should balance the slices with their neighbours from the timing models of the release that it takes. Release 1.0.1's build was shown to repeat; release 1.1.2's has been built once, and a later change to the layout moves the arrivals. cell_clk comes from the SerDes and is asynchronous to core_clk. The chip does not need to balance the two.

Both reset pins are asynchronous, active low, and synchronised inside the block. Each must be held low for at least four cycles of its own clock. Either domain may be reset alone. The first transfer after a reset is accepted once pkt_in_ready rises, within 22 core cycles of the later reset pin's rise while the ports are idle (interface chapter, Resets).

Timing budgets
--------------

The block's constraints are in ``constraints/func.sdc`` and ``constraints/shift.sdc``. Port budgets count from the mean clock arrival at the block's registers, so the chip times its side against the same reference.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - driver and load
   * - pkt_*
     - core_clk, 943 ps
     - 380 ps
     - BUFx4, 4 fF
   * - cell_*
     - cell_clk, 1000 ps
     - 500 ps
     - BUFx4, 10 fF
   * - scan_* in shift mode
     - 10 ns
     - 3 ns
     - BUFx4, 4 fF
   * - core_rst_n, cell_rst_n
     - asynchronous
     - bounded to 900 ps by set_max_delay, no hold check
     - BUFx4

Test
----

scan_en selects the shift mode, in which both clocks run at 10 ns from the tester and every clock gate is open. Chains 0 to 9 are clocked by core_clk and chains 10 and 11 by cell_clk, so no chain mixes clocks. ASAP7's scan flop has only an inverted output, so a chain inverts at every stage. The chains are 1,570 flops long on core_clk and 2,324 or 2,325 on cell_clk (20,349 scan flops in run 23), with scan_in, scan_out and scan_en on the south edge; run 23's final netlist passes the scan shift check (``scripts/scan_shift.sh``) through all twelve. The clock stage stitches each chain again so that flops on one clock leaf follow each other, so chain order is not a placement order.

Power
-----

For static IR drop the block is fed from the chip's bumps, which lie over it on a 50 um grid with VDD and VSS alternating, each bump feeding the M9 straps under its 16 um pad. The banks take 4 mW each and the link memories 1.5 mW each at full access. On run 23's final database the block's own static drop is 1.61% on VDD (11.3 mV of 0.7 V) and 1.51% on VSS (10.6 mV), against the 3% that the specification shares between the block and the chip above its bumps. The sign-off command's workload run gives 118.5 mW at TT for the block in run 23, split by its power figures into 65.7 mW in the memories, 14.5 mW in the clock network, 18.0 mW in the other sequential cells and 20.3 mW in combinational cells. The four parts add up to the total. The command's internal, switching and leakage figures (61.0, 20.9 and 1.6 mW) do not add up to it, and were not read further.

Hand-off views
--------------

``make views`` writes the views that chip integration takes from the block into ``build/flow/views``. The layout, netlist, parasitics, constraints and timing models all come from the final database, in which the final stage has given the top-level bus bits their plain names, so the netlist, the LEF and the timing models have the RTL's bus ports (``pkt_in_data[127:0]`` and the others). The views of release 1.1.2 are those of run 23 (commit fed72f4), written by ``make views`` from its final database on an empty build folder ahead of its sign-off; the sizes in the table are those files' sizes in bytes. The small ones (the LEF, the three timing models, the two SDCs and ``allowed.txt``) are also committed in ``views/``, and every full sign-off run compares them with the views that ``make views`` has just written (the sign-off command's rebuilt check: the LEF, SDCs and list byte for byte, the timing models within 1%). The GDS, netlist and SPEF are too large to commit; their SHA-256 in the README and in the run record serve the same end.

.. list-table::
   :header-rows: 1
   :widths: 24 44 20 12

   * - file
     - view
     - corner or mode
     - bytes
   * - ``sar_slice.gds``
     - layout, streamed from the final DEF by KLayout with the layer map of the platform's technology file (``asap7.lyt``), top cell ``sar_slice``, library and structure dates at zero
     - all
     - 177,875,838
   * - ``sar_slice.lef``
     - abstract with the signal pins, the VDD and VSS pins on the M9 straps, and obstructions over the whole block on M1 to M9
     - all
     - 92,726
   * - ``sar_slice.v``
     - final netlist
     - all
     - 35,515,465
   * - ``sar_slice.spef``
     - parasitics extracted from the routed wires with the rules of the kit (``rcx_patterns.rules``); its ``*DATE`` header line holds the time of writing
     - one extraction for all corners
     - 184,210,287
   * - ``sar_slice_ss.lib``
     - timing model
     - SS (0.63 V, 100 C), func
     - 474,855
   * - ``sar_slice_tt.lib``
     - timing model
     - TT (0.70 V, 25 C), func
     - 474,639
   * - ``sar_slice_ff.lib``
     - timing model
     - FF (0.77 V, 0 C), func
     - 474,248
   * - ``sar_slice_func.sdc``
     - constraints
     - func
     - 261,584
   * - ``sar_slice_shift.sdc``
     - constraints
     - shift
     - 234,017
   * - ``allowed.txt``
     - restricted cell list, one cell a line
     - all
     - 6,707
   * - ``cell_list.py``
     - script that generates the cell list
     - all
     - 3,147

Each SDC is the constraint file of its mode as the timer reads it on the final database with the extracted parasitics at SS, TT and FF, written back by the timer. It holds plain SDC commands in ps and fF with no variable or procedure, so it can be read without any script of the project. Port delays refer to the clock pin of one register (``-reference_pin``), the one whose clock arrival lies nearest the mean arrival of its clock at the three corners, so that the chip times its side of each port against the same point. Those pins are named as in the flat final netlist.

The timing models are written by ``write_timing_model`` in OpenROAD, each in a session with only its own corner loaded, because with several corners loaded the fast model takes the slow clock-to-output delays. They are made from the func SDC without its ``set_driving_cell`` commands. The timer would otherwise count the driving cell of each port into every arc from that port, and the driver of a clock port into every arc of the block. The clock-to-output arcs include the clock insertion delay of the block. The models hold no derate. scan_en is held at 0 in func mode and has no arcs in them, so shift mode is timed at the chip from the netlist, the SPEF and ``sar_slice_shift.sdc``. VDD and VSS appear in the models as input pins without arcs. The kit has only a typical view of the memories, which stands in at every corner, so the SS and FF figures of paths through a memory are estimates.

``make model-readback`` reads each model back in a timing session with only the model and the block's func constraints, and compares the worst setup and hold slack at every port with the flat block's at the same corner, one corner a session (``scripts/model_readback.tcl``). On release 1.0.1's models (run 17, on run 16's files) every timed port differs by more than 5 ps at every corner, with the model on the optimistic side for hold. The largest differences at SS are +38.2 ps in input setup on the data ports (pkt_out_ready; +266.8 ps on core_rst_n), +21.5 ps in input hold, -5.8 ps in output setup and +25.0 ps in output hold, and at FF +25.8, +14.2, -5.0 and +15.1 ps. The models carry no OCV derate on their check arcs, take their clock-to-output arcs from late arrivals only, and see ideal edges at their pins, and a reset's ``-ignore_clock_latency`` bound cannot take out the clock insertion held in the model's arc. On release 1.1.2's models (run 23's own read-back check) the largest differences are +268.36 ps in input setup, +21.87 ps in input hold, +4.20 ps in output setup and +25.55 ps in output hold at SS (847 figures over 5 ps), and +194.24, +13.04, -4.35 and +15.71 ps at FF; release 1.1's (run 21) reached +29.18 ps in output hold at SS; they were not broken down by port. The chip should therefore time hold across the block's ports from the netlist and SPEF, or allow 30 ps of hold margin against the models.

The kit has no layout of the memories either. The GDS holds them as empty cells named after their masters (``fakeram_256x128`` and ``fakeram7_256x32``), which the chip GDS must fill.

The cell list is generated from the installed ASAP7 kit by removal only. To regenerate it and compare it with the delivered list:

.. code-block:: sh

   python3 cell_list.py --platform $FLOW_HOME/platforms/asap7 --out cells
   diff cells/allowed.txt allowed.txt

The script also writes ``cells/dont_use.txt``, the removed cells as a dont-use list for the tools, and ``cells/removed.tsv``, which gives the reason for each removal. A difference from ``allowed.txt`` means that the installed kit is not the one that the block was built with.

``make views`` first rebuilds any stage that is out of date. For a folder that already holds the final files of a run (``final.odb``, ``final.v``, ``final.spef``, ``final.gds`` and ``cells/allowed.txt``), ``make views VIEWS_ONLY=1 FLOW_DIR=FOLDER`` writes the views from those files and rebuilds nothing.

Run 23 wrote release 1.1.2's views with ``make views`` from its final database before its sign-off, whose rebuilt check compared the committed copies with them (7 of 7 equal); no second build of its commit has reached the views to compare them with. Release 1.1.1 (run 22, commit 8a4ce7a) and release 1.1 (run 21) are replaced by release 1.1.2. Run 16, the release run of release 1.0.1, wrote its views with ``make views`` from its final database (after the ECO and the ECO pass), inside its ``make signoff``. The sign-off command judges the final database, GDS and netlist that the views are copied or written from. The committed views were compared by the rebuilt check with those that run 15, the first build of the same commit, wrote on its own empty folder, and all seven were equal (``runs/r16_release.rst``). The timing models of release 1.0.1 were read back against the flat block in run 17 (above). Release 1.0 (run 14, commit 765da2d) is replaced by release 1.0.1; its layout does not rebuild from its commit. Views of earlier runs (08, 10, 13 and 14) are not released.

Known limits
------------

A context must lose fewer than 4096 cells in a row for the far reassembler to see the gap, because the sequence has 12 bits. Up to 256 released packets can wait for pkt_out, and the RX half holds one 9216-byte packet and 91 further cells, so the number of large packets in reassembly at one time is limited by the RX half.
