Critical paths
==============

The worst setup and hold path of each mode and corner, from the sign-off command's timing reports of run 23, the release run of release 1.1.2 (commit fed72f4). The reports were made on the final database of the whole flow's build after the ECO and the ECO pass, with extracted parasitics and 5% OCV. The sign-off command was run on that database for its slack, clock and electrical checks only, and it passed its slack checks in both modes at every corner. They list the five worst paths of each path group (core_clk, cell_clk and the crossing bounds), and the worst of each kind was taken across all groups. It agrees with the worst slack of the command's per-endpoint table in both modes at every corner. Clock arrivals are at the launching and capturing clock pins, measured from the clock port, and a cell's delay includes the wire into it, as the reports give it. A port's delay is referred to the clock pin of one register near its clock's mean arrival (``-reference_pin``). Each worst path was read in full, and the paths behind it were not all read. A figure taken from the per-endpoint table alone is marked as such. Figures of paths that end at a bank or link memory rest on the memories' typical-only timing views and are estimates. Where a path is of the same kind as one of run 22 (release 1.1.1, commit 8a4ce7a), run 22's slack is given for comparison.

Functional mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 10 44

   * - corner
     - check
     - start and end
     - slack (ps)
     - where the time goes, and what limits it
   * - SS
     - setup
     - ``u_shared_buffer.u_rx_writer.cell_received[0][1]`` to ``rxf_data[10]``
     - +7.1
     - The RX writer's cell state decides whether the writer can take another beat, and that decision passes through the reassembler's input stage into the load enable of the RX FIFO's 128-bit output register. The launch register is clocked at 275.5 ps (clock-to-output 81.5 ps, five loads). The writer's logic (OR3, NOR3, NAND2, OA21 and an OR2x2 with 9 loads) brings it to 549.0 ps. The reassembler's input-stage cells (AND4x1 73.5 ps, NAND3 16.7 ps, INVx1 28.4 ps and an OR3x2 that drives 23.0 fF in 70.8 ps) bring it to 738.4 ps, and the load enable (OA21x2 93.5 ps, an AND2x2 in SLVT with 11 loads 72.0 ps and a BUFx10 with 49 loads 66.9 ps) to 970.8 ps. An AND3x1 that drives 8.6 fF into a single load, most of it wire, takes 159.7 ps, and the AOI21 in front of the data pin (18.0 ps) brings the path to 1,148.6 ps. The capture register is clocked at 244.7 ps in the next cycle (1,187.7 ps), 30.8 ps ahead of the launch, less 28 ps uncertainty and 21.0 ps setup, with 17.0 ps of reconvergence credit. The path is limited by the one-cycle handshake from the buffer writer's state through the reassembler to the RX FIFO's output register, and by the 1x AND3 at its end, which drives a long wire. The context scanner's index (``u_reassembler.scan_index[0]``) into the enable of context 11's clock gate follows at +7.1 ps as well (7.13 against 7.09 ps in the per-endpoint table). That gate is clocked 122.1 ps ahead of the launch and needs 87.1 ps of setup. The segmenter's ``close_header[34]`` to ``first_payload[3]`` follows at +8.6 ps. In run 22 the worst SS path was the registered core reset's fan-out into the reassembler contexts (+5.1 ps), which is at +63.1 ps here (per-endpoint table).
   * - SS
     - hold
     - ``u_cell_port.u_drop_sync.gray_seen[10]`` to the scan input of ``u_config_unit.drops_held[2]``
     - +18.9
     - A scan link with no logic (clock-to-output 69.9 ps, 0.5 ps of wire). The launch register is clocked at 262.9 ps on a register-tree leaf, and the capture register at 305.8 ps behind the configuration unit's snapshot gate (ICGx8DC, with a BUFx2 delay buffer above it). The flop's clock-to-output covers the later capture, 8 ps uncertainty and 6.6 ps hold time, less 6.0 ps of reconvergence credit. Run 22's worst SS hold path was also a scan link into a register behind a gate (+25.7 ps).
   * - TT
     - setup
     - ``cell_out_ready`` to ``cell_out_data[69]_reg``
     - +125.4
     - The input delay of 500 ps counts from the reference register's clock pin (``u_cell_port.u_rx_fifo.u_storage.entry[3475]``, 160.4 ps), so ``cell_out_ready`` arrives at 661.4 ps. It passes the port buffer (28.6 ps), the OA21x2 that forms the TX FIFO's load enable (8 loads, 63.6 ps), a BUFx10 with 29 loads (54.3 ps), a BUFx6f with 8 loads (65.8 ps) and a BUFx10 with 49 loads (33.6 ps), and reaches the NAND2 and OA21x2 in front of the data bit (48.8 and 19.5 ps) at 975.7 ps. The capture register hangs on the cell port's own branch and is clocked at 147.3 ps in the next cycle (1,147.3 ps), less 30 ps uncertainty and 16.2 ps setup. The path is limited by the cell side's port budget, which leaves 486.9 ps from the port to the capture clock pin for ``cell_out_ready`` to reach the load logic of the 128 output data registers. The load enable's fan-out now takes three buffers where run 22 had two (run 22: +158.6 ps on ``cell_out_data[121]_reg``).
   * - TT
     - hold
     - ``u_cell_port.u_drop_sync.gray_seen[10]`` to the scan input of ``u_config_unit.drops_held[2]``
     - +16.4
     - The same scan link as at SS, launched at 215.5 ps and captured at 240.1 ps behind the snapshot gate. The SDFHx1's clock-to-output (48.2 ps, 0.6 ps of wire) covers the later capture, 8 ps uncertainty and 4.6 ps hold time, less 4.8 ps of reconvergence credit (run 22: +18.7 ps on a scan link within one leaf).
   * - FF
     - setup
     - ``cell_out_ready`` to ``cell_out_data[69]_reg``
     - +181.8
     - The same path as at TT, from a reference clock pin at 134.6 ps (``u_cell_port.u_rx_fifo.u_storage.entry[1650]``) to a capture clock pin at 124.2 ps. The port buffer takes 20.2 ps, the load enable 51.3 ps, the BUFx10, BUFx6f and BUFx10 44.3, 59.8 and 26.7 ps, and the NAND2 and OA21x2 46.6 and 15.1 ps. The path is limited by the port budget (run 22: +216.5 ps).
   * - FF
     - hold
     - ``u_shared_buffer.u_rx_writer.entry_data[117]`` to bank 7's write data (``u_shared_buffer.g_bank[7].u_bank.u_ram/wd_in[117]``)
     - +7.0 (estimate)
     - The RX writer's entry register is launched at 161.1 ps behind its beat gate (``u_shared_buffer.u_rx_writer.g_entry[1].g_beat[3]``, ICGx8DC), on a short gated branch off the first level of the tree with one BUFx2 delay buffer above the gate. Its data passes the writer's data select (clock-to-output 28.7 ps, OA22x2 13.1 ps, AND3x1 13.3 ps), an ECO split buffer (BUFx6f with 4 loads, 14.4 ps) and the bank wrapper's NOR2 and AO21 (13.0 and 26.4 ps), and reaches the macro pin at 273.0 ps. Bank 7's clock pin is at 212.3 ps, behind one BUFx2 delay buffer and the bank's own BUFx6f. The memory's 50 ps input hold and 8 ps uncertainty, less 4.3 ps of reconvergence credit, set the required time at 266.0 ps. The path is limited by the memory's input hold against a launch 51.2 ps ahead of the bank's clock. No hold buffer sits on this path. The same register into bank 5 follows at +7.1 ps (run 22: +3.0 ps into bank 4 from the same writer).

Scan shift mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 10 44

   * - corner
     - check
     - start and end
     - slack (ps)
     - where the time goes, and what limits it
   * - SS
     - setup
     - ``u_cell_port.u_tx_fifo.u_storage.entry[1307]`` (core_clk) to ``cell_out_data[90]_reg`` (cell_clk)
     - +221.5
     - A crossing under the 900 ps bound, which ignores clock latency, so the path counts from the launch clock pin. A bit of a TX FIFO word passes the storage read mux (clock-to-output 73.3 ps, then OA21, OA21, OR3, AO21 and an AND2x2 with three loads to 243.8 ps) and the start decision against the synchronised write pointer (OR3 39.3 ps, INVx1 11.5 ps, AO21 39.6 ps) to 334.2 ps. The load enable follows (OA21x2, 8 loads, 66.1 ps), then its three fan-out buffers (BUFx10 70.4 ps, BUFx6f 71.8 ps, BUFx10 with 49 loads 46.6 ps) and the OA21 and AO21 in front of the data bit (47.7 and 17.7 ps). The path arrives at 654.6 ps against 876.0 ps (the bound less 24.0 ps setup). It is limited by the crossing bound, not by the 10 ns shift clock. Functional mode reports the same path at the same slack in its crossing group, behind the core reset input's bound into its synchroniser (+190.4 ps), which shift mode does not time because it holds both reset inputs inactive. Run 22's worst crossing ended at the read pointer's Gray code (+173.6 ps). That path is at +232.0 ps here (per-endpoint table).
   * - TT
     - setup
     - the same start to ``cell_out_data[73]_reg``
     - +413.0
     - The same read mux and start decision (to 230.9 ps), then the load enable (42.4 ps), the three fan-out buffers (51.3, 60.2 and 33.0 ps) and the OAI21 and OA21 in front of the data bit (39.7 and 18.0 ps). It arrives at 475.5 ps against 888.5 ps. The limit is the crossing bound (run 22: +405.5 ps).
   * - FF
     - setup
     - the same start to ``cell_out_data[69]_reg``
     - +510.2
     - As at TT, at 376.8 ps against 887.0 ps (start decision to 158.9 ps, load enable 25.4 ps, buffers 44.3, 59.8 and 26.7 ps, NAND2 46.6 ps, OA21 15.1 ps). The limit is the crossing bound (run 22: +523.7 ps).
   * - SS, TT, FF
     - hold
     - the same paths as in functional mode
     - +18.9, +16.4, +7.0
     - Shift mode's hold reports are identical to functional mode's at every corner, since the same clock tree launches and captures every path. In the per-endpoint table the hold slacks differ only at the 132 cell output ports, whose load is lighter in shift mode (4 against 10 fF), and at FF at 104 register endpoints by less than 0.2 ps. All of these endpoints keep +38 ps or more.

A faster core clock would fail first at SS, where the block has little margin anywhere (65 setup endpoints within 20 ps and 377 within 50 ps, counted in the per-endpoint table of functional mode at SS). The first paths to fail would be the handshake from the RX writer through the reassembler into the RX FIFO's output register (+7.1 ps), the context scanner's index into the enables of the context clock gates (+7.1 to +10.2 ps over seven contexts) and the segmenter's header close into its first payload register (+8.6 ps). The packet output's ready path under its port budget (+14.7 ps) and the configuration counter's carry chain (+18.3 ps) follow, both from the per-endpoint table and not read in full. The registered core reset's fan-out, run 22's worst path, now keeps +56.1 ps or more. A faster cell clock would fail first on the TX FIFO's read side at SS, from ``cell_out_ready`` into the output data registers (+20.4 ps) and from the read pointer into the same registers (+20.9 ps). Bank 7's write data at FF (+7.0 ps, estimate) is the closest hold path, and it does not depend on the period. A faster shift clock would fail first on the 900 ps crossing bound of the TX FIFO read paths, which does not depend on the shift period, since shift mode's own clock groups keep 6.45 ns or more of setup slack.
