Critical paths
==============

The worst setup and hold path of each mode and corner, from the sign-off command's timing reports of run 10, the release run (final database after one ECO round, extracted parasitics, 5% OCV). Run 10 is not signed off, so several of these paths miss. Clock arrivals are at the launching and capturing clock pins, measured from the clock port; a port's delay is referred to the clock pin of one register near its clock's mean arrival (``-reference_pin``).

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
     - ``u_reassembler.scan_index[0]`` to the enable of ``u_reassembler.g_context[12].u_gate.u_icg``
     - -23.7
     - The launch flop is clocked at 286.2 ps and the clock gate at 173.6 ps (1,116.6 ps in the next cycle), so the 780.9 ps enable path gets 112.6 ps less than a period. The path runs through the context compare (two placement buffers with 22 and 20 loads, 124 ps), the bad-cell decode and the gate's enable NAND; its largest stages are OA21x2 86 ps and clock-to-output 80 ps. Limit: the gate's place high in the tree, since a gate is clocked earlier than its own registers by its subtree's delay.
   * - SS
     - hold
     - ``u_shared_buffer.u_read_return.bank_out[406]`` to the scan input of ``bank_out[19]``
     - +9.1
     - A scan link between two read-return leaves, launched at 312.1 ps and captured at 365.4 ps.
   * - TT
     - setup
     - ``pkt_out_ready`` to ``pkt_out_data[77]_reg``
     - +119.5
     - The packet output's ready input through three hold buffers and the output register's hold-or-load select (OA21x2 92.7 ps, BUFx5 64.5 ps). The reference pin is clocked at 264.0 ps and the capture register at 235.6 ps. Limit: port budget (380 ps input delay) and the hold buffers on the port.
   * - TT
     - hold
     - ``u_shared_buffer.u_read_return.bank_out[57]`` to the scan input of ``bank_out[440]``
     - +6.9
     - A scan link into a register whose clock pin has a slow edge (87 ps slew at TT), launched at 227.2 ps and captured at 250.9 ps.
   * - FF
     - setup
     - ``pkt_out_ready`` to ``pkt_out_data[77]_reg``
     - +196.4
     - As at TT. Limit: port budget.
   * - FF
     - hold
     - ``u_shared_buffer.u_read_return.bank_out[936]`` to the scan input of ``u_packet_output.queue[0][57]``
     - -2.2
     - A scan link from the read return into the packet output, launched at 215.0 ps and captured at 242.9 ps. Limit: clock skew between the two leaves, 27.9 ps, against a direct link.

Of the functional mode's 69 setup misses at SS (TNS -824.7 ps), the worst end on the reassembler's context clock gates, the drop counters behind the same decode, and ``pkt_out_data`` behind ``pkt_out_ready``; the full list of the 69 was not read. A faster speed grade would fail first on the same gate enables.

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
     - +257.1
     - The TX FIFO read mux from a core-domain storage word into the cell port's output register, under the 900 ps crossing bound (BUFx2 95.6 ps, clock-to-output 69.8 ps). Limit: the crossing bound, not the 10 ns shift clock.
   * - TT
     - setup
     - the same crossing, to ``cell_out_data[3]_reg``
     - +448.6
     - As at SS.
   * - FF
     - setup
     - the same crossing, to ``cell_out_data[5]_reg``
     - +536.2
     - As at SS.
   * - SS, TT, FF
     - hold
     - the same scan links as in functional mode
     - +9.1, +6.9, -2.2
     - Shift mode's hold is the functional mode's, since the same clock tree launches and captures every scan link. Limit: clock skew between leaves.

In shift mode the scan links at FF hold the only misses. A faster shift clock would fail first on the 900 ps crossing bound of the FIFO read paths, which do not depend on the shift period.
