Critical paths
==============

The worst setup and hold path of each mode and corner, from the sign-off command's timing reports of run 22, the release run of release 1.1.1 (commit 8a4ce7a). The reports were made on the final database after the ECO and the ECO pass, with extracted parasitics and 5% OCV, and the sign-off command passed its slack checks in both modes at every corner. They list the five worst paths of each path group (core_clk, cell_clk and the crossing bounds), and the worst of each kind was taken across all groups. It agrees with the worst slack of the command's per-endpoint table. Clock arrivals are at the launching and capturing clock pins, measured from the clock port, and a cell's delay includes the wire into it, as the reports give it. A port's delay is referred to the clock pin of one register near its clock's mean arrival (``-reference_pin``). Each worst path was read in full, and the paths behind it were not all read. Figures of paths that end at a bank or link memory rest on the memories' typical-only timing views and are estimates.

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
     - ``u_cell_port.core_reset_q`` to ``u_reassembler.g_context[10].value[32]``
     - +5.1
     - The registered core reset is the one register that synthesis kept for the reset stages of the core-domain modules. It is clocked at 307.4 ps and drives 17 loads (clock-to-output 101.6 ps). Its fan-out tree reaches the context registers through seven buffers: BUFx3 (83.5 ps), four BUFx5 (69.0, 92.9, 137.3 ps with 57 loads, and 106.0 ps), an ECO split buffer (BUFx6f, 60.8 ps) and a BUFx5 in SLVT with 58 loads (100.2 ps), 649.7 ps in all. Two OA21x2 in front of the data pin (70.5 and 24.5 ps) bring it to 1,153.6 ps. The capture register sits behind context 10's clock gate (ICGx8DC) and is clocked at 262.8 ps in the next cycle (1,205.8 ps), less 28 ps uncertainty and 25.0 ps setup, with 5.9 ps of reconvergence credit. The path is limited by the synchronous reset's fan-out, which must reach every context register within one cycle, and by the gated branch, which clocks the capture 44.6 ps ahead of the launch. The configuration counter's 32-bit carry chain (``u_config_unit.counter[1][1]`` to ``counter[1][31]``, 16 OR stages) follows at +6.8 ps. In run 16 the worst SS path was the packet output's ready path (+4.9 ps), which is at +49.7 ps here.
   * - SS
     - hold
     - ``u_config_unit.group_value[17][19]`` to the scan input of ``ctx_status[88]``
     - +25.7
     - A scan link with no logic (clock-to-output 66.8 ps, 0.2 ps of wire). The launch register is clocked at 269.9 ps on a register-tree leaf, and the capture register at 301.3 ps behind the reassembler's context 6 gate (ICGx8DC, with a delay buffer of the lift step above it). The flop's clock-to-output covers the later capture, 8 ps uncertainty and 7.7 ps hold time, less 5.9 ps of reconvergence credit.
   * - TT
     - setup
     - ``cell_out_ready`` to ``cell_out_data[121]_reg``
     - +158.6
     - The input delay of 500 ps counts from the reference register's clock pin (``u_cell_port.u_rx_fifo.u_storage.entry[4088]``, 159.4 ps), so ``cell_out_ready`` arrives at 660.5 ps. It passes the port buffer (29.9 ps), the OA21x2 that forms the TX FIFO's load enable (11 loads, 70.0 ps), a BUFx6f with 24 loads (63.3 ps) and a BUFx10 with 56 loads (61.2 ps), and reaches the NAND2 and OA21x2 in front of the data bit (39.0 and 19.5 ps) at 943.5 ps. The capture register hangs on the cell port's own branch and is clocked at 148.2 ps in the next cycle (1,148.2 ps), less 30 ps uncertainty and 16.1 ps setup. The path is limited by the cell side's port budget, which leaves 488.8 ps from the port to the capture clock pin for ``cell_out_ready`` to reach the load logic of the 128 output data registers.
   * - TT
     - hold
     - ``u_shared_buffer.rxw_select[5]`` to the scan input of ``u_shared_buffer.u_rx_writer.select[1][2]``
     - +18.7
     - A scan link between two flops on one leaf (``clkbuf_leaf_361_core_clk_regs``), launched at 211.6 ps and captured at 243.8 ps, of which 31.9 ps come back as reconvergence credit. The SDFHx4's clock-to-output (33.6 ps) covers 8 ps uncertainty and 6.7 ps hold time.
   * - FF
     - setup
     - ``cell_out_ready`` to ``cell_out_data[121]_reg``
     - +216.5
     - The same path as at TT, from a reference clock pin at 133.5 ps (``u_cell_port.u_rx_fifo.u_storage.entry[291]``) to a capture clock pin at 125.1 ps. The port buffer takes 20.9 ps, the load enable 54.7 ps, the BUFx6f and BUFx10 53.0 and 51.7 ps, and the NAND2 and OA21x2 36.0 and 15.0 ps. The path is limited by the port budget.
   * - FF
     - hold
     - ``u_shared_buffer.u_rx_writer.entry_data[921]`` to bank 4's write data (``u_shared_buffer.g_bank[4].u_bank.u_ram/wd_in[25]``)
     - +3.0 (estimate)
     - The RX writer's entry register is launched at 163.0 ps behind its beat gate (``u_shared_buffer.u_rx_writer.g_entry[0].g_beat[0]``, ICGx8DC), on a short gated branch off the first level of the tree. Its data passes the write-data select (clock-to-output 29.4 ps, OA22x2 13.8 ps, AND4x1 8.7 ps), a hold buffer (``hold13287``, BUFx2 RVT, 11.7 ps), a BUFx3 (12.8 ps) and the bank wrapper's NOR2 and AO21 (6.6 and 18.7 ps), and reaches the macro pin at 265.5 ps. Bank 4's clock pin is at 208.7 ps, behind two BUFx2 delay buffers of the lift step and the bank's own BUFx6f. The memory's 50 ps input hold and 8 ps uncertainty, less 4.2 ps of reconvergence credit, set the required time at 262.5 ps. The path is limited by the memory's input hold against a launch 45.7 ps ahead of the bank's clock, and the hold buffer's 11.7 ps is more than the slack. The same register into bank 5 follows at +6.5 ps.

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
     - ``u_cell_port.u_tx_fifo.u_storage.entry[1831]`` (core_clk) to ``u_cell_port.u_tx_fifo.read_gray[2]`` (cell_clk)
     - +173.6
     - A crossing under the 900 ps bound, which ignores clock latency, so the path counts from the launch clock pin. The start-of-cell bit of a TX FIFO word passes the storage read mux (clock-to-output 69.5 ps, four AO21 and AND3 stages of 23.7 to 31.2 ps, and an OAI21 with three loads at 70.7 ps) and the start decision against the count of available beats (AND4 48.4 ps, AO21 51.6 ps, OAI21 24.9 ps). The read pointer's increment into its Gray code follows (AO21 40.6 ps, OR2 35.2 ps, OAI21 45.5 ps, an AND3x1 in SLVT that drives 17.2 fF in 107.1 ps, OA21x2 76.0 ps), and the path arrives at 690.5 ps against 864.1 ps (the bound less 35.9 ps setup). It is limited by the crossing bound, not by the 10 ns shift clock. Functional mode reports the same path at the same slack in its crossing group.
   * - TT
     - setup
     - the same start to ``cell_out_data[63]_reg``
     - +405.5
     - The same read mux and start decision (to 240.8 ps), then the load enable (OA21x2, 11 loads, 56.4 ps), a BUFx3 with 14 loads (59.5 ps), an AND3 (44.5 ps), a BUFx2 that drives 17.8 fF (30.5 ps) and the AOI21 in front of the data bit (47.9 ps). It arrives at 479.6 ps against 885.2 ps. The limit is the crossing bound.
   * - FF
     - setup
     - the same crossing
     - +523.7
     - As at TT, at 365.2 ps against 889.0 ps (load enable 38.2 ps, BUFx3 47.2 ps, AOI21 43.1 ps).
   * - SS, TT, FF
     - hold
     - the same paths as in functional mode
     - +25.7, +18.7, +3.0
     - Shift mode's hold reports are identical to functional mode's at every corner, since the same clock tree launches and captures every path. In the per-endpoint table the hold slacks differ only at the cell output ports, whose load is lighter in shift mode, and at FF at 26 register endpoints by less than 1 ps. All of these endpoints keep +30 ps or more.

A faster core clock would fail first at SS, where the block has little margin anywhere (74 setup endpoints within 20 ps and 508 within 50 ps). The first paths to fail would be the registered core reset's fan-out into the reassembler contexts (+5.1 ps) and the configuration counter's carry chain (+6.8 ps), and then the packet output's ready path under its port budget (+49.7 ps). A faster cell clock would fail first on the TX FIFO's read side at SS, from the synchronised write pointer into the read pointer's Gray code (+10.5 ps) and from the read pointer into the output data registers (+15.2 ps). Bank 4's write data at FF (+3.0 ps, estimate) is the closest hold path, and it does not depend on the period. A faster shift clock would fail first on the 900 ps crossing bound of the TX FIFO read paths, which does not depend on the shift period, since shift mode's own clock groups keep 6.48 ns or more of setup slack.
