Critical paths
==============

The worst setup and hold path of each mode and corner, from the sign-off command's timing reports of run 13, the first run it signs off (final database after the ECO and the ECO pass, extracted parasitics, 5% OCV). Clock arrivals are at the launching and capturing clock pins, measured from the clock port. A port's delay is referred to the clock pin of one register near its clock's mean arrival (``-reference_pin``). The reports were read for the worst path of each kind; the paths behind it were not all read.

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
     - ``u_reassembler.scan_index[3]`` to the enable of ``u_reassembler.g_context[0].u_gate.u_icg``
     - +5.9
     - The launch flop is clocked at 274.2 ps and the clock gate at 156.0 ps (1,099.0 ps in the next cycle), so the enable path gets 118 ps less than a period. Its largest stages are a BUFx2 (84.9 ps) and the launch flop's clock-to-output (75.6 ps). Limit: the gate's place high in the tree, as in run 10, where the same path missed by 23.7 ps.
   * - SS
     - hold
     - ``drop_head[0]`` to ``u_reassembler.g_context[8].value[29]``
     - +18.6
     - Launched at 249.1 ps and captured at 309.6 ps, behind a context gate.
   * - TT
     - setup
     - ``cell_out_ready`` to ``cell_out_data[99]_reg``
     - +160.5
     - The cell port's ready input into its output register (AOI21x1 75.8 ps, BUFx6f 48.1 ps), captured at 162.7 ps. Limit: the port budget.
   * - TT
     - hold
     - ``u_packet_output.queue[1][44]`` to ``u_shared_buffer.u_read_return.bank_out[813]``
     - +16.9
     - A link from the packet output into the read return, launched at 200.2 ps and captured at 241.0 ps under a bank gate.
   * - FF
     - setup
     - ``cell_out_ready`` to ``cell_out_data[99]_reg``
     - +215.9
     - As at TT. Limit: the port budget.
   * - FF
     - hold
     - ``u_shared_buffer.u_rx_writer.entry_data[45]`` to the write data of bank 5 (``wd_in[45]``)
     - +1.1
     - The RX writer's staged data, launched at 157.2 ps under its beat gate, through 96 ps of write-data logic into a bank that its own clock buffer clocks at 198.5 ps, against the memory's 50 ps input hold. Limit: the bank clock arrives 41 ps after the writer's registers, where the plan schedules the bank clocks ahead of the flops that drive them.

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
     - ``u_cell_port.u_tx_fifo.u_storage.entry[2093]`` (core_clk) to ``cell_out_data[12]_reg`` (cell_clk)
     - +251.7
     - The TX FIFO read mux from a core-domain storage word into the cell port's output register, under the 900 ps crossing bound (BUFx2 95.5 ps, clock-to-output 70.8 ps). Limit: the crossing bound, not the 10 ns shift clock.
   * - TT
     - setup
     - the same crossing, to ``cell_out_data[84]_reg``
     - +446.8
     - As at SS.
   * - FF
     - setup
     - the same crossing, to ``cell_out_data[99]_reg``
     - +540.8
     - As at SS.
   * - SS, TT, FF
     - hold
     - the same paths as in functional mode
     - +18.6, +16.9, +1.1
     - Shift mode's hold is the functional mode's, since the same clock tree launches and captures every path.

A faster core clock would fail first on the context gate enables at SS and on the bank write-data hold at FF. A faster shift clock would fail first on the 900 ps crossing bound of the FIFO read paths, which do not depend on the shift period.
