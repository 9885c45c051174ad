Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was worked through the plan later. Each finding below was fixed in the plan or in this specification. The last column names the testbench run (``+test=NAME`` of the top-level testbench), the unit testbench or the Murphi model that covers it. The status of every run is in the README's results table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A queued cell leaves with nothing that names its plane, so XOFF and per-plane steering have no effect outside
     - high
     - plane in the header under the CRC, new port cell_out_plane, TX FIFO 131 bits wide
     - every run that decodes cell_out checks the header plane against cell_out_plane and the context's plane register; xoff
   * - 2
     - Enqueue meeting a dequeue on a one-cell queue loads a stale next pointer and sends a freed slot
     - high
     - enqueue served first on the TX link port, with the new slot forwarded to the scheduler
     - Murphi pipeline model; unit pointer_manager_tb; tx_errors and config at light load (every packet starts on an empty queue)
   * - 3
     - One context on several planes breaks its sequence
     - high
     - per-context plane register, a context keeps to one plane
     - config (plane change while cells are queued); per-context sequence check in every run
   * - 4
     - Without a first-cell mark a packet's tail is released as a packet after a reset or timeout
     - high
     - first flag, sequence running on across packets, state table
     - Murphi message model; rx_errors (idle non-first cell); core_reset
   * - 5
     - Strict even/odd allocation starves a long RX packet
     - high
     - parity preference with fallback to the same parity
     - rx_slots (a long packet interleaved cell by cell with one-cell packets)
   * - 6
     - pkt_in_bytes cannot encode 16
     - medium
     - 0 means 16 on both packet ports
     - directed vectors with lengths 16 and 64 (tx_errors, workload)
   * - 7
     - Timeout scanner and a header read in the same cycle free a chain twice
     - high
     - scanner never writes a context being read or between header and commit
     - Murphi pipeline model; rx_timeout
   * - 8
     - One plane held in XOFF stops pkt_in and configuration
     - high
     - plane cap of 64 and the discard limit
     - xoff
   * - 9
     - A reset of one domain alone cuts a cell in half
     - medium
     - TX FIFO cell side starts only whole cells and finishes a started one; cell_in discarding changes only at sop; runts dropped
     - core_reset; cell_reset; unit cell_port_tb
   * - 10
     - An over-length packet arrives truncated but marked good
     - medium
     - abort flag on the closing cell, dropped by the reassembler
     - tx_errors (over-length and cut-short packets looped back)
   * - 11
     - Writers lose more than 5.7% of cycles to the readers
     - high
     - each writer holds two cells and offers every unwritten beat
     - workload (FIGURE tx_rate and rx_rate); unit shared_buffer_tb grant rates
   * - 12
     - The FIFO depths leave out part of each loop
     - medium
     - TX FIFO 16 with its cover of 5 stated, RX FIFO 32
     - workload (no admission drop at full load); rx_admission

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A received packet is released while the RX writer still holds beats of its last cell, so stale data goes out
     - high
     - the release waits for the buffer's report that the last cell's four beats are written
     - Murphi pipeline model (writer lagging); backpressure; workload
   * - 2
     - A packet discarded part-way has no last cell, and the scheduler then waits on its plane and blocks the others
     - high
     - one place per plane kept for a closing cell with last and abort
     - xoff
   * - 3
     - The 16-entry release queue overflows when short packets follow a long one
     - high
     - released chains joined into one list through the RX link memory, up to 256 packets
     - backpressure (a 9216-byte packet followed by many 64-byte packets)
   * - 4
     - A core reset during a stalled output cell leaves the TX FIFO pointers inconsistent and resends old cells
     - high
     - reset handshake, both sides restart at a cell boundary with both pointers cleared
     - core_reset (cell_out_ready low while the reset is applied); unit cell_port_tb
   * - 5
     - Changing a context's plane register while its cells are queued reorders or destroys packets
     - medium
     - a new plane takes effect only when the old plane's queue is empty
     - config; xoff_plane_move (the moved context keeps its sequence on its new plane)
   * - 6
     - One plane in XOFF reduces the other three to a few percent of the port rate
     - high
     - after one expiry, later packets for that plane are discarded at once until its queue falls below the cap; a packet whose plane change waits for a held old plane belongs to that plane, so it is discarded at once while that plane is at its cap after an expiry, and after one expiry of such a waiting packet until the old plane is empty
     - xoff; xoff_plane_move (0.95 or more of the port rate with the old plane held full, holding one cell, and with a context moved onto a held plane); plane_move_discarding (a context moved off a held plane that discards at its cap has its packet discarded within 50 core cycles of the sop, and the packets of the other planes behind it leave at once); discard_rule_start (a discard at once starts neither rule: a moved context's packet waits for its old plane to empty once that plane is below its cap, and a packet of a context that stays on a plane at its cap waits for the discard limit); drain_rule_planes (on each of the four planes, an expiry of a packet that waits for its old plane to empty sets the plane's bit below the cap and discards the next such packet at once)

Release 1.1
-----------

Release 1.1 reads each plane's discard state in register 0x0010. This case was worked through the change before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A packet whose context has a plane change pending expires, and its expiry sets a bit that clears once the old plane is below 63 cells, so software can read 0 while the context's packets are still discarded
     - medium
     - a packet belongs to its old plane while that queue is not empty and to its new plane after; bit 4+p is set while either discard rule of the interface's "plane after an expiry" row discards packets of plane p at once
     - ``+test=plane_discard`` (its pending plane change part); unit ``segmenter_tb``; the reference model's plane discard tests

Model counterexamples
---------------------

The Murphi models found these cases while the plan was model-checked. Each became a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - case
     - rule adopted
     - covered by
   * - A release matched to the RX writer's done pulse by slot number goes out early when the slot of a dropped bad-CRC cell is taken again while its write is staged
     - releases wait for a count of done pulses
     - rx_errors (bad-CRC cell followed at once by a one-cell packet, 96 rounds under load); Murphi pipeline model. The testbench case did not reach the staged-reuse window in this design, which is listed as a weakness
   * - A commit stalled on a full drop queue sees its own cell's done pulse before it commits
     - the count of outstanding writes is taken at commit
     - rx_admission (back-to-back restarts on long open chains)
   * - A timeout and a header of the same context
     - the scanner never writes a context being read or between header and commit
     - rx_timeout (cells streamed across the point where contexts fall due); Murphi pipeline model with a planted fault
   * - Enqueue meeting a dequeue on a one-cell TX plane queue
     - the forward decision uses the count after the dequeue of the same cycle
     - tx_errors and config (one-cell packets at light load); Murphi pipeline model with a planted fault
   * - A release joining a list whose last cell is being taken
     - the join writes the list head when no cell is left after the take
     - backpressure (stall sweep on pkt_out)
