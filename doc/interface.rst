Interface
=========

``sar_slice`` has two clock domains. The packet side runs on ``core_clk`` and faces the MAC on the west edge. The cell side runs on ``cell_clk`` and faces the SerDes on the east edge. Every output is driven from a flop. This chapter describes revision 1.1 of the interface.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - core_clk
     - in
     -
     - core clock, 943 ps
   * - core_rst_n
     - in
     - async
     - core domain reset, active low
   * - cell_clk
     - in
     -
     - cell clock, 1000 ps, asynchronous to core_clk
   * - cell_rst_n
     - in
     - async
     - cell domain reset, active low
   * - pkt_in_valid
     - in
     - core
     - packet beat offered
   * - pkt_in_ready
     - out
     - core
     - packet beat accepted when valid and ready are both high
   * - pkt_in_data[127:0]
     - in
     - core
     - packet bytes, byte k on bits 8k+7 to 8k
   * - pkt_in_sop
     - in
     - core
     - first beat of a packet
   * - pkt_in_eop
     - in
     - core
     - last beat of a packet
   * - pkt_in_bytes[3:0]
     - in
     - core
     - valid bytes of an eop beat, 0 means 16
   * - pkt_out_valid
     - out
     - core
     - packet beat offered
   * - pkt_out_ready
     - in
     - core
     - packet beat taken when valid and ready are both high
   * - pkt_out_data[127:0]
     - out
     - core
     - packet bytes
   * - pkt_out_sop, pkt_out_eop
     - out
     - core
     - first and last beat of a packet
   * - pkt_out_bytes[3:0]
     - out
     - core
     - valid bytes of an eop beat, 0 means 16
   * - cell_in_valid
     - in
     - cell
     - cell beat present (no ready, the SerDes cannot be stalled)
   * - cell_in_data[127:0]
     - in
     - cell
     - cell beat
   * - cell_in_sop
     - in
     - cell
     - beat 0 of a cell
   * - cell_out_valid
     - out
     - cell
     - cell beat offered
   * - cell_out_ready
     - in
     - cell
     - cell beat taken when valid and ready are both high
   * - cell_out_data[127:0]
     - out
     - cell
     - cell beat
   * - cell_out_sop
     - out
     - cell
     - beat 0 of a cell
   * - cell_out_plane[1:0]
     - out
     - cell
     - plane of the cell, valid with cell_out_sop
   * - cell_xoff[3:0]
     - in
     - cell
     - per-plane flow control from the SerDes
   * - scan_en
     - in
     - shift
     - scan shift enable, 0 in functional mode
   * - scan_in[11:0], scan_out[11:0]
     - in, out
     - shift
     - twelve scan chains, 0 to 9 on core_clk and 10 and 11 on cell_clk

A beat offered on pkt_in, pkt_out or cell_out stays offered and unchanged until it is taken. The MAC must keep to this on pkt_in, and on pkt_out and cell_out only a reset of the port's own domain withdraws an offered beat.

Packets
-------

A packet is a sequence of 128-bit beats from a sop beat to an eop beat. Every beat but the eop beat carries 16 bytes. Byte k of a beat is on bits 8k+7 to 8k. The first 8 bytes of every packet are the tag. The packet length counts the tag, and lengths from 9 to 9216 bytes are legal.

.. list-table:: Packet tag (bits of the first beat)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - type: 0 data, 1 configuration
   * - 15:1
     - reserved, 0
   * - 27:16
     - destination
   * - 31:28
     - reserved, 0
   * - 37:32
     - context
   * - 63:38
     - reserved, 0

pkt_in_ready is low while either domain is in reset or while the reset handshake holds the core side, so no beat is taken then. A beat without sop outside a packet is dropped at the input and takes no buffer space. A data packet shorter than 9 bytes is discarded and counted as a discarded packet.

Intake rate: when no beat has been offered on pkt_in for 100 core cycles and the other ports are idle, the slice takes a data packet of up to 32 beats (512 bytes) at one beat per core cycle, so pkt_in_ready stays high from the packet's sop to its eop and the eop beat is taken n - 1 cycles after the sop beat of an n-beat packet. This holds for a packet with a context below 16, TX enabled and its plane below its cap. A longer packet can be held for single cycles.

Cells
-----

A cell is four beats with sop on beat 0. cell_in may pause between the beats of a cell. Beat 0 carries the 8-byte header in bits 63:0 and payload bytes 0 to 7 in bits 127:64. Beat b (1 to 3) carries payload bytes 16b-8 to 16b+7.

.. list-table:: Cell header (bits of beat 0)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - destination
   * - 17:12
     - context
   * - 29:18
     - sequence
   * - 30
     - first
   * - 31
     - last
   * - 32
     - abort
   * - 34:33
     - plane
   * - 40:35
     - payload length, 1 to 56
   * - 47:41
     - reserved, 0
   * - 63:48
     - CRC-16

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, most significant bit of each byte first, no reflection and no final inversion). It covers header bytes 0 to 5 and then the 56 payload bytes, padding included. Payload bytes beyond the length are 0.

Segmentation
~~~~~~~~~~~~

A data packet of length L carries P = L - 8 payload bytes in ceil(P/56) cells. Cell c carries payload bytes 56c to 56c+55, which are packet bytes 8+56c onwards, and the last cell carries P - 56(n-1) bytes. Every cell takes destination and context from the tag. The sequence is the context's TX sequence, which starts at 0 after reset, counts one per cell sent and wraps at 4096. The first flag is set on cell 0 and the last flag on the final cell. The plane is the context's plane (see the plane registers).

Cells of one context stay in order, because all of them travel on one plane and a plane queue is first in, first out. The TX scheduler serves planes round robin at packet boundaries, so the cells of one packet leave back to back unless XOFF stops the plane. It leaves a plane at a cell boundary when that plane's cell_xoff bit is set or its plane enable is 0.

After cell_xoff[p] rises, at most five more cells of plane p start on cell_out, besides a cell in progress. The TX scheduler reserves a TX FIFO entry for every beat that it reads, so the 16 entries hold at most four cells that have not started. One more cell can leave the plane queue before the XOFF level has passed its cell_clk register and its two-flop synchroniser into the core domain.

Special cases on transmit:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - behaviour
   * - packet over 9216 bytes
     - closed at 9216 bytes with last and abort on its closing cell, remaining beats discarded and counted. A packet that reaches 9216 bytes without eop is over-length, whatever follows.
   * - new sop before eop
     - the open packet is closed the same way (a closing cell with last and abort), and the new packet starts. The sop of a configuration packet cuts an open data packet in the same way. The closing cell of a cut or an over-length packet is an ordinary cell, and only the closing cell of a discard-limit expiry uses the kept place. A cut at a cell boundary adds a closing cell of length 1, whose payload byte is 0.
   * - plane at its cap
     - a plane queue holds at most 64 cells, and ordinary cells may use 63 of them, so one place is always kept for a closing cell. A cell counts in its plane's queue from the allocation of its slot until the grant of its last read, as in the free-slot count.
   * - discard limit expires
     - when the next cell has waited longer than the discard limit, the rest of the packet is discarded and counted; if cells of the packet were queued, a closing cell (length 1, last and abort) is queued in the kept place; a discarded packet uses no sequence number for the cells it does not send
   * - plane after an expiry
     - once the discard limit has expired for a plane, later packets for that plane are discarded at once until its queue falls below 63 cells (one cycle later if it already is). A packet whose context has a plane change pending belongs to its old plane while that plane's queue is not empty, and to its new plane after. Because XOFF can keep the old plane from emptying, the expiry of a packet that waits for it to empty also makes later packets that wait the same way discarded at once, until the old plane's queue is empty. Bit 4+p of register 0x0010 is set for plane p while either rule discards its packets at once.
   * - context of 16 or more, or TX disabled
     - the whole packet is dropped and counted, and no cell is sent. TX enable is read at a packet's sop. Packets already started, and cells already queued, are still sent.
   * - plane register changed
     - the new plane takes effect at the start of a packet when the old plane's queue is empty; until then the packet waits as at a full queue, and the discard limit applies

Reassembly
~~~~~~~~~~

Each received cell is checked in this order. A cell whose sop comes in beats 1 to 3 is a runt and is dropped without touching a context. A runt takes the reassembler four core cycles, as a whole cell does, so a run of runts on a full-rate cell_in fills the RX FIFO. From seven runts of one beat in a row (nine of two beats, fourteen or fifteen of three), whole cells that follow the runts are dropped at admission and counted in register 0x0018. A cell with a bad CRC is dropped without touching a context. With RX enable 0, every other cell is dropped and counted in counter 23 at this point, and no context changes. Contexts keep their state, and their timeouts run. A cell whose context is 16 or more is dropped. A malformed cell (length 0 or over 56, a length other than 56 without last, or abort without last) drops its context's packet. The remaining cells follow the context state table.

.. list-table:: Context states
   :header-rows: 1

   * - state
     - cell
     - action
   * - idle
     - first
     - start a packet, adopt the cell's sequence
   * - idle
     - not first
     - drop the cell, count it
   * - active
     - first
     - drop the old packet, start a new one
   * - active
     - expected sequence
     - append; on last release the packet, or drop it if abort is set
   * - active
     - other sequence
     - drop the packet, go to discard (to idle if the cell has last)
   * - discard
     - first
     - start a new packet
   * - discard
     - last
     - go to idle
   * - discard
     - other
     - drop the cell
   * - active or discard
     - timeout
     - drop the packet, go to idle

A cell that must be stored and finds no free RX slot drops its packet, and the context goes to discard (idle if the cell has last). A context times out when it receives no cell for more than the timeout register's count of ticks (1024 core cycles each). Every drop frees the packet's slots and is counted.

Reassembly is store and forward. A packet is released only after its last cell has arrived with a good CRC, no gap and no abort, and only once all four beats of that last cell have been written to the buffer. Released packets leave on pkt_out in release order. The RX half holds 256 cells, which is one 9216-byte packet (165 cells) and 91 more cells, so this bound limits how many large packets can be in progress at once. Up to 256 released packets can wait for pkt_out.

The packet output reads up to eight cells ahead of a stalled pkt_out, beyond the cell whose beat is on the port, and their slots count as free once read. Its output queue has 10 entries and admits a read while at most 8 are filled or awaited, and a cell of up to 8 payload bytes fills one entry.

The output tag carries type 0, the destination and the context of the packet's first cell, and zeros elsewhere. The output length is 8 plus the sum of the cells' payload lengths.

Configuration
-------------

A configuration packet has tag type 1 and carries up to eight commands of 8 bytes each, two per beat.

.. list-table:: Command and response
   :header-rows: 1

   * - bits
     - command
     - response
   * - 15:0
     - register byte address
     - register byte address
   * - 23:16
     - opcode: 0x01 read, 0x02 write
     - status: 0x81 read done, 0x82 write done, 0xC0 error
   * - 31:24
     - 0
     - 0
   * - 63:32
     - write data
     - read data, or the value written; 0 on error

The response is one packet with tag type 1 (the other 63 tag bits copied from the request) and one 8-byte response per command, so its length is 8 + 8N bytes. A write returns the write data of its command as given, before any masking to the register's width. A configuration packet that holds only its tag gets a tag-only response and is not an error. Commands past the eighth and a trailing partial command are ignored, and such a packet is counted as a configuration error. An unknown address, a write to a read-only register and an unknown opcode each give status 0xC0. The response is built whole and leaves on pkt_out between two packets, ahead of the next data packet. Until the last beat of a response has been handed to the packet output, the slice takes at most two beats of the next configuration packet. It takes the rest once that hand-over is done, when up to two response beats may still wait for pkt_out, and only then runs the new packet's commands. A configuration packet also waits until every data packet taken before it has started, so its response can wait while such a packet waits for a place on a plane that XOFF holds. A configuration packet cut by a new sop is ignored and gets no response. The configuration error counter counts only packets with more than eight commands or a trailing partial command.

.. list-table:: Registers
   :header-rows: 1
   :widths: 18 10 20 52

   * - address
     - access
     - reset
     - function
   * - 0x0000
     - RO
     - 0x53415202
     - identification
   * - 0x0004
     - RW
     - 0x000000F3
     - control: bit 0 TX enable, bit 1 RX enable, bits 7:4 plane enables
   * - 0x0008
     - RW
     - 64
     - reassembly timeout in ticks of 1024 core cycles, 8 bits, 0 disables
   * - 0x000C
     - RW
     - 1024
     - discard limit in core cycles, 16 bits
   * - 0x0010
     - RO
     -
     - bits 3:0 XOFF status, bits 7:4 discard state of planes 0 to 3 (bit 4+p for plane p, see Segmentation), bits 31:8 read 0
   * - 0x0014
     - RO
     -
     - free slots: bits 8:0 TX, bits 24:16 RX
   * - 0x0018
     - RO
     - 0
     - RX FIFO admission drops
   * - 0x0100 + 4c
     - RW
     - c mod 4
     - plane of context c (c below 16)
   * - 0x0200 + 4c
     - RO
     -
     - status of context c: bits 1:0 state (0 idle, 1 active, 2 discard), bits 27:16 expected sequence
   * - 0x0400 + 4k
     - RO
     - 0
     - counter k (32 bits, wrapping), listed below

.. list-table:: Counters
   :header-rows: 1

   * - k
     - counts
     - k
     - counts
   * - 0
     - data packets in
     - 14
     - RX cells with context 16 or more
   * - 1
     - configuration packets in
     - 15
     - malformed cells
   * - 2
     - cells queued
     - 16
     - unexpected cells (idle, not first)
   * - 3
     - data packets whose last cell was queued without abort
     - 17
     - restarts (first cell on an active context)
   * - 4
     - over-length packets
     - 18
     - gaps
   * - 5
     - cut-short packets
     - 19
     - timeouts
   * - 6
     - discarded packets
     - 20
     - no free RX slot
   * - 7
     - discarded beats: those taken after a packet's discard point (the rest of an over-length packet, of an expired packet from the beat at which it stopped, and of a packet discarded at once after its sop) and the beat of a short packet, but not stray beats or the beats of packets dropped whole
     - 21
     - aborted packets
   * - 8
     - TX packets with context 16 or more
     - 22
     - packets released
   * - 9
     - TX packets dropped while disabled
     - 23
     - RX cells dropped while disabled
   * - 10
     - cells sent
     - 24
     - packets out
   * - 11
     - RX cells received: every cell that reaches the reassembler, runts excepted
     - 25
     - configuration responses, counted when the response's last beat leaves pkt_out
   * - 12
     - runt cells
     - 26
     - configuration errors
   * - 13
     - bad CRC cells
     - 27
     - RX slots freed: every slot returned to the free map, including one that a cell took at its header and gave back when its CRC failed or it proved a runt

A packet dropped whole for its context or for TX disabled counts in counter 0 and in counter 8 or 9 only, even if it is also short, cut or over-length. A packet of 1 to 4 bytes has no context field, so it is never dropped for its context and counts as short unless TX is disabled. A discarded packet counts as cut short or over-length only if it was cut, or reached its 9216th byte, before it was discarded. An over-length packet whose closing cell meets the discard limit therefore counts only as discarded.

Resets
------

Each domain has its own reset pin, asynchronous to its clock. Each is synchronised by two flops, and every flop then uses the synchronised reset synchronously. The reset must be held low for at least four cycles of its clock.

A core reset alone clears every core unit: the packet side, the buffer's free maps and queues, the context table and the configuration registers. Cells in the TX FIFO and the RX FIFO at that moment are lost. A cell reset alone clears the cell port. In both cases the far receiver drops the affected packets on the sequence gap. Buffer slots are never lost, because the free maps are reset with the queues that own them. The discard bits of register 0x0010 belong to the core side. A core reset clears them with the plane queues, and a cell reset alone does not clear them. The XOFF samples are reset with the cell port, however, so during a cell reset alone the core sees every plane released until XOFF has been sampled again. A plane that cell_xoff holds across a cell reset can therefore send a cell, and its queue can fall below 63 cells and clear its discard bit. This is the behaviour of revision 1.0 too.

While a domain is in reset, and until its first beat after the reset, that domain's control outputs are low: pkt_out_valid, pkt_out_sop, pkt_out_eop and pkt_out_bytes on the core side, and cell_out_valid, cell_out_sop and cell_out_plane on the cell side. They are low within six cycles of their own clock after the reset pin falls. The data outputs are not reset. While either domain is in reset, pkt_in_ready is low, cell_in beats are discarded and both halves of both FIFOs are held empty but for a cell_out cell that has started. cell_out_valid is low while the cell domain is in reset. A core reset alone lets a started cell finish, and a cell has started once its first beat is offered, whether or not that beat has been taken. The two FIFO halves restart by a handshake of levels that cross between the domains:

1. The core side announces its reset and stays stopped until the cell side has acknowledged it.
2. The cell side finishes a cell_out cell that it has started, stops cell_in at once, clears its pointers and announces that it has stopped. A cell_in cell in progress is dropped, and its remaining beats are discarded up to the next cell_in_sop, so the handshake never waits for cell_in.
3. The core side clears its pointers and announces that it has stopped. The cell side then restarts, and the core side follows once it sees the cell side running.

So both halves restart with both pointers cleared, whichever domain was reset, and no cell_out cell is cut, resent or overwritten before it is read. The first access after a reset ends is accepted once pkt_in_ready rises. With idle ports, pkt_in_ready rises within 22 core cycles of the later reset pin's rise. The longest case is a core reset of the minimum length, whose announcement leaves the core side only as the pin rises. The handshake then needs six more crossings, three each way, through 10 cell_clk and 11 core_clk register stages when every synchroniser waits a full period, which is 20.4 ns or 21.6 core cycles at the rated clocks. Beats arriving on cell_in add up to two cell_clk cycles (24 core cycles), and a cell_out cell in progress must first be taken whole.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - outcome
   * - a bank
     - one access per bank per cycle; readers win over writers, and priority rotates within the reader pair and within the writer pair
   * - a reused slot
     - a slot is freed when the grant of its last read is given, and a write to it after reallocation is granted at least one cycle later, so the read sees the old cell
   * - a writer's two cells
     - cells complete in order; a cell is written when its four beats are granted
   * - a TX queue with one cell
     - an enqueue is served before a dequeue read on the link memory, and the enqueue forwards the new slot to the scheduler, so no stale link is used
   * - the RX link memory
     - appends first, then release joins, then packet output reads, then the drop walker
   * - a context entry between header and commit
     - a commit forwards its new state to a header read of the same context in the same cycle
   * - the timeout scanner
     - it never writes a context whose header is read in that cycle or that has a cell between header and commit, so it cannot meet a commit
   * - a released packet and its last cell's write
     - the release waits until the buffer reports all four beats of that cell written
   * - pkt_out
     - a configuration response leaves between two packets, ahead of the next data packet; the order of a response and of packets released at the same time is otherwise free
   * - a configuration write and a packet in flight
     - a plane register write takes effect as in Segmentation; control, timeout and discard limit take effect on the next cycle. A data packet taken on pkt_in before a configuration packet meets TX enable and its plane register as they were before that packet's writes, because a configuration packet's commands run only after every data packet taken before it has started. A data packet that follows a configuration packet on pkt_in may meet the registers before or after that packet's writes, and the writes have all taken effect once the configuration response leaves.

Revisions
---------

Revision 1.0 of the interface differs in two registers. Its identification register reads 0x53415201, and bits 7:4 of register 0x0010 read 0. Release 1.0.1, which has revision 1.0, also behaves differently in five cases that release 1.1 repairs:

- a reassembly timeout of 255 ticks never fires;
- a context in discard times out although its cells keep arriving;
- a packet whose plane change waits for a plane that XOFF holds waits for the discard limit every time;
- a core reset while cell_in has stopped inside a cell completes only when another cell arrives;
- a data packet cut by a configuration packet is closed only at the next data sop.

Release 1.1, which has revision 1.1, differs from release 1.1.1 in one case. A packet discarded at once under one of the two rules of the row "plane after an expiry" starts the other rule for its plane. Packets that should wait for the old plane to empty after XOFF has ended are then discarded, and a packet of a context that stays on a plane at its cap is discarded without waiting for the discard limit.

Releases 1.1 and 1.1.1 differ from release 1.1.2 in one more case. A data packet of up to 32 bytes taken on pkt_in just before a configuration packet, while the packet ahead of it waits for a place on a plane at its cap, can meet that configuration packet's writes of TX enable or of its plane register. It is then dropped as TX-disabled or sent on the new plane. Release 1.0.1 hands a configuration packet to the configuration unit in the same way.
