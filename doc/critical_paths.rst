Critical paths
==============

The worst setup and hold path of each mode and corner, from the sign-off command's timing reports of run 16, the release run of release 1.0.1 (commit 5081fbc; final database after the ECO and the ECO pass, extracted parasitics, 5% OCV). Clock arrivals are at the launching and capturing clock pins, measured from the clock port. A port's delay is referred to the clock pin of one register near its clock's mean arrival (``-reference_pin``). The reports were read for the worst path of each kind; the paths behind it were not all read.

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
     - ``pkt_out_ready`` to ``pkt_out_data[82]_reg``
     - +4.9
     - The input delay of 380 ps counts from the reference register's clock pin (``u_segmenter.closing_payload[41]``, 290.3 ps), so ``pkt_out_ready`` arrives at 671.7 ps. It passes the port buffer, a hold buffer that the clock stage's hold repair put there (``hold12644``, BUFx2 RVT, 47.2 ps), a NOR2, AO21, OR3 and AND2 that form the packet output's load enable, and a BUFx6f that drives 78 loads (57.0 ps), and reaches the AO22 in front of the data bit, which takes 124.0 ps with its input slew of 95 ps. The capture register is clocked at 250.5 ps in the next cycle (1,193.5 ps), less 28 ps uncertainty and 27.8 ps setup. Limit: the port budget leaves 563 ps from the reference for ``pkt_out_ready`` to reach the input logic of the 128 output data registers, and the hold buffer on the way takes 47 ps of it. In run 14 the worst SS path was the reassembler's scan index into the drop counters (+6.0 ps).
   * - SS
     - hold
     - ``u_config_unit.counter[6][1]`` to the scan input of ``u_segmenter.beat_queue[530]``
     - +21.5
     - A scan link: the counter flop's output goes straight to the next flop's scan input (20.5 ps of wire). Launched at 242.7 ps and captured at 299.7 ps behind the beat queue's gate 4 (ICGx4, 62.3 ps).
   * - TT
     - setup
     - ``pkt_out_ready`` to ``pkt_out_data[123]_reg``
     - +138.9
     - The same path as at SS, to another data bit (AO22 113.1 ps).
   * - TT
     - hold
     - ``u_cell_port.in_data[116]`` to the scan input of ``u_cell_port.u_rx_fifo.u_storage.entry[3309]``
     - +18.9
     - A scan link on cell_clk: launched at 146.1 ps and captured at 168.1 ps behind the RX FIFO's entry gate 25.
   * - FF
     - setup
     - ``pkt_out_ready`` to ``pkt_out_data[123]_reg``
     - +210.5
     - The same path as at SS (AO22 108.5 ps). Limit: the port budget.
   * - FF
     - hold
     - ``u_config_unit.entry[4]`` to ``rsp_data[4]``
     - +7.9
     - A configuration entry, launched at 156.1 ps behind its entry gate (``u_config_unit.g_entry[7]``, on a short gated branch off the first level of the tree), through the response mux (clock-to-output 43.6 ps, OA21x2 18.3 ps, OAI22x1 4.9 ps) into the response register, which the register tree clocks at 205.7 ps. Limit: the gated branch launches 50 ps ahead of the register tree at FF, and the path has two gates. Run 14's worst FF hold path ran into bank 5's write data (+8.0 ps); in this run the bank write data paths are at +9.9 ps and up (``u_shared_buffer.u_tx_writer.entry_data[564]`` into bank 2).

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
     - ``u_cell_port.u_tx_fifo.u_storage.entry[1962]`` (core_clk) to ``cell_out_data[0]_reg`` (cell_clk)
     - +244.8
     - The TX FIFO read mux from a core-domain storage word through the FIFO's empty compare and the cell port's ready logic into its output register, under the 900 ps crossing bound (clock-to-output 72.4 ps, three buffers of the ready fan-out 67.0, 62.0 and 94.9 ps). Limit: the crossing bound, not the 10 ns shift clock.
   * - TT
     - setup
     - the same crossing
     - +443.3
     - As at SS.
   * - FF
     - setup
     - the same crossing, to ``cell_out_data[65]_reg``
     - +543.1
     - As at SS.
   * - SS, TT, FF
     - hold
     - the same paths as in functional mode
     - +21.5, +18.9, +7.9
     - Shift mode's hold is the functional mode's, since the same clock tree launches and captures every path.

A faster core clock would fail first on the packet output's ready path at SS, which the port budget bounds, and on the configuration response's hold at FF. A faster shift clock would fail first on the 900 ps crossing bound of the FIFO read paths, which do not depend on the shift period.
