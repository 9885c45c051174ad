Critical paths
==============

The worst setup and hold path of each mode and corner, from the sign-off command's timing reports of run 14, the release run (commit 765da2d; final database after the ECO and the ECO pass, extracted parasitics, 5% OCV). Clock arrivals are at the launching and capturing clock pins, measured from the clock port. A port's delay is referred to the clock pin of one register near its clock's mean arrival (``-reference_pin``). The reports were read for the worst path of each kind; the paths behind it were not all read.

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
     - ``u_reassembler.scan_index[2]`` to ``drop_count[4]``
     - +6.0
     - The launch flop is clocked at 271.1 ps and the capture flop at 239.1 ps (1,182.1 ps in the next cycle), so the path gets 32 ps less than a period. Its largest stages are the launch flop's clock-to-output into its load (107.4 ps) and an SLVT AND4x2 (69.8 ps). The ECO's threshold pass put six cells of the drop counters' next-state logic to SLVT to reach it. Limit: the reassembler's scan index feeds the drop counters' increment through a wide AND, and the counters are clocked 32 ps before the scan index. In run 13 the worst SS path was a context gate's enable (+5.9 ps).
   * - SS
     - hold
     - ``u_shared_buffer.u_read_return.bank_out[189]`` to ``u_reassembler.g_context[4].value[1]``
     - +20.3
     - Launched at 265.3 ps and captured at 295.9 ps behind a context gate (ICGx4 79.1 ps).
   * - TT
     - setup
     - ``cell_out_ready`` to ``cell_out_data[8]_reg``
     - +158.2
     - The cell port's ready input into its output register (BUFx2 75.9 ps, OA21x2 53.5 ps). Limit: the port budget.
   * - TT
     - hold
     - ``rxw_data[113]`` to ``u_shared_buffer.u_rx_writer.entry_data[497]``
     - +17.6
     - Launched at 191.8 ps and captured at 223.4 ps under the RX writer's beat gate.
   * - FF
     - setup
     - ``pkt_out_ready`` to ``pkt_out_data[77]_reg``
     - +221.6
     - The packet port's ready input into its output register (OA21x2 94.7 ps). Limit: the port budget.
   * - FF
     - hold
     - ``u_shared_buffer.u_rx_writer.entry_data[661]`` to the write data of bank 5 (``wd_in[21]``)
     - +8.0
     - The RX writer's staged data, launched at 158.7 ps under its beat gate, through 99 ps of write-data logic (clock-to-output 29.4 ps, OA22x2, AND3x1, NOR2x1, AO21x1) into a bank that its own clock buffer (``memory_clock_7``) clocks at 195.9 ps, against the memory's 50 ps input hold. Limit: the bank clock arrives 37 ps after the writer's registers. The tree targets the memories 20 ps ahead of the registers as a whole, not each bank ahead of the flops that drive it (the specification's clock-tree section). Run 13 had the same path end at +1.1 ps (``wd_in[45]``).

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
     - ``u_cell_port.u_tx_fifo.u_storage.entry[2093]`` (core_clk) to ``cell_out_data[84]_reg`` (cell_clk)
     - +257.9
     - The TX FIFO read mux from a core-domain storage word into the cell port's output register, under the 900 ps crossing bound (BUFx2 94.2 ps, clock-to-output 69.4 ps). Limit: the crossing bound, not the 10 ns shift clock.
   * - TT
     - setup
     - the same crossing
     - +450.8
     - As at SS.
   * - FF
     - setup
     - the same crossing, from ``entry[1962]`` to ``cell_out_data[90]_reg``
     - +552.1
     - As at SS.
   * - SS, TT, FF
     - hold
     - the same paths as in functional mode
     - +20.3, +17.6, +8.0
     - Shift mode's hold is the functional mode's, since the same clock tree launches and captures every path.

A faster core clock would fail first on the drop counters' and the context gates' enable paths at SS, and on the bank write-data hold at FF. A faster shift clock would fail first on the 900 ps crossing bound of the FIFO read paths, which do not depend on the shift period.
