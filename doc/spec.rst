sar_slice specification
=======================

``sar_slice`` is the packet-to-cell segmentation and reassembly slice of the Durgan-SAR line-card fabric interface chip. The chip carries eight slices, one per 100G port. A slice takes packets from the MAC on its west edge, cuts them into 64-byte cells and sends the cells east to the SerDes of the legacy cell-switched planes. Cells from the SerDes are checked, reassembled per source context and returned to the MAC as packets. The slice is implemented flat on ASAP7 as one level with ten SRAM macros. The ports, formats, registers and reset behaviour are given in the interface chapter, and this chapter covers the structure, the sizes and the margins behind them.

Rates
-----

The cell port moves one 128-bit beat per cell_clk cycle in each direction, so a cell of four beats passes every 4 ns, which is 4.24 core cycles at 943 ps. A cell carries 56 payload bytes, so each direction carries 112 Gb/s of payload at full rate.

Every unit on the core side must therefore handle one cell per 4 core cycles with a margin of 6%. The buffer sees four requesters (TX write, RX write, TX read, RX read), each needing four accesses per 4.24 cycles, which is 0.943 accesses per core cycle. Each requester may lose at most 5.7% of its cycles to arbitration. The throughput target is 0.95 of the cell port's full rate in each direction with both directions loaded.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - drives
   * - core_clk
     - 943 ps
     - north edge, within 10 um of the northeast corner
     - every unit but the cell port
   * - cell_clk
     - 1000 ps
     - east edge, middle
     - cell port and the cell sides of both FIFOs

The clocks are asynchronous. Every signal that crosses between them passes a two-flop synchroniser (Gray pointers, reset status levels, XOFF, the admission drop count) or is FIFO storage read under a synchronised pointer. In the scan shift mode both clocks run at 10 ns from the tester, scan_en is 1 and every clock gate is open.

Each reset pin is synchronised by two flops in its own domain, and every flop uses the result synchronously, because no ASAP7 scan flop has an asynchronous reset. Each unit registers the synchronised reset once more, so no reset path spans the die in one cycle.

Clock gates are ICG cells behind the ``clock_gate`` wrapper. They gate each reassembly context entry, each FIFO entry and the wide staging registers, with scan_en on the test enable.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - clock
     - function
   * - packet_input
     - core
     - skid register on pkt_in, tag decode, configuration packets to the configuration unit once the segmenter's input register is empty
   * - segmenter
     - core
     - cuts packets into cells, header, per-context TX sequence and plane, CRC, discard limit and closing cells, writes cells to the TX half
   * - shared_buffer
     - core
     - eight 256x128 banks, one-cycle bank arbiter, write staging of two cells per writer, write and read crossbars
   * - pointer_manager
     - core
     - free-slot maps, TX link memory and four plane queues, TX scheduler, RX link memory with appends, the release list and the drop walker
   * - reassembler
     - core
     - CRC and sequence check per context, context table, timeout scanner, writes cells to the RX half, releases or drops packets
   * - packet_output
     - core
     - walks the release list, repacks payload behind a new tag, merges configuration responses
   * - config_unit
     - core
     - command parsing, registers, counters, responses
   * - cell_port
     - cell
     - cell_in and cell_out registers, XOFF synchronisers, the TX and RX FIFOs and the reset handshake

Transmit path: pkt_in, packet_input, segmenter, buffer TX half and plane queue, TX scheduler, TX FIFO, cell_out. Receive path: cell_in, RX FIFO, reassembler, buffer RX half and context chain, release list, packet_output, pkt_out.

Shared buffer
-------------

The buffer holds 512 cell slots in eight ``fakeram_256x128`` banks. Slot s belongs to TX when s[8] is 0 and to RX when it is 1. Beat b of slot s is word s[8:1] of bank 4*s[0]+b, so a cell spans four banks, one word in each.

.. list-table:: Access pipeline
   :header-rows: 1

   * - cycle
     - stage
   * - t
     - request flops to the arbiter, grant back to the requester
   * - t+1
     - the registered grant selects address and write data into the bank, the SRAM samples at the end of the cycle
   * - t+2
     - SRAM access into the bank output register
   * - t+3
     - read crossbar into the requester's return register

Read data is in the return register four cycles after the request. The specification's bound is five cycles, and the fifth is kept for a repeater register on the return path if placed timing needs one.

Readers come before writers, and priority rotates within each pair. A reader asks for one bank per cycle and reads a cell's beats in order. A writer holds two cells, offers the bank of every unwritten beat of both and takes at most one grant. The allocator prefers a slot of the other parity than its last one, so consecutive cells mostly lie in opposite bank groups and a writer nearly always has two or more banks to choose from. It takes the same parity when the preferred one has no free slot, so "no free slot" means that the half is full. A cell is written when its four beats are granted, and cells complete in order.

The write crossbar is a two-way select per bank, beside the bank. The read crossbar is an AND-OR chain per reader of the eight bank output registers, running along the macro row toward that reader's edge, so no bank is crossed by more than 2x128 read bits and 2x128 write bits.

Pointer manager
---------------

The free-slot maps are two 256-bit flop vectors with a find-first-free and a registered ready slot per half. The TX link memory (``fakeram7_256x32``) holds the next slot and the last flag of each TX slot. Four plane queues keep head, tail and count in flops. A plane holds at most 64 cells, a quarter of the TX half, so the four planes together can fill it. Ordinary cells use 63 places and one place is kept for a closing cell.

The RX link memory holds the next slot of each context's chain. A released chain is joined to one release list through the same memory, with only the list's head, tail and count in flops, so up to 256 released packets can wait for pkt_out without a descriptor queue. The packet output takes packet boundaries from the cells' last flags. A dropped chain enters a four-entry drop queue, and the drop walker frees its slots by walking the link memory. The RX link port serves appends first, then release joins, then the packet output's next-slot reads, then the drop walker.

Reassembler
-----------

The context table has 16 entries (CONTEXTS) in flops, each behind its own clock gate. A context holds its state (idle, active, discard), expected sequence, head, tail, cell count, byte count and age. The header beat reads its context, the four beats accumulate the CRC, and the cell commits after beat 3. A cell takes at least four core cycles, so the next header can read the same context in the commit cycle, and the commit forwards its new state to that read. This is the only bypass.

The timeout scanner visits one context per cycle and ages it on a global tick every 1024 core cycles. It never writes a context whose header is read in that cycle or that has a cell between header and commit, so a commit and a scanner write never meet.

A release descriptor is pushed only when the buffer reports that all four beats of the packet's last cell have been written, because the RX writer can lag the commit by several cycles under load and the packet output would otherwise read a stale beat.

FIFOs
-----

Both FIFOs use Gray pointers with two-flop synchronisers and keep their storage in flops in the write domain, one clock gate per entry.

.. list-table::
   :header-rows: 1

   * - FIFO
     - entries
     - width
     - loop
     - cover
   * - TX
     - 16
     - 131 (data, sop, plane)
     - 11 entries: read pointer into the core domain, request, four pipeline cycles, FIFO write, write pointer into the cell domain
     - 5 entries for reader stalls
   * - RX
     - 32
     - 129 (data, sop)
     - 6 entries of pointer round trip and 4 held back for admission
     - 22 entries, five cells, for reassembler stalls

The TX scheduler reserves one FIFO entry for each beat when it requests the read, because an SRAM read cannot be held back, and returns the entry when the beat is written. A cell may therefore pause between its beats. This is safe because the cell side starts a cell only when its four beats are present. The full credit loop (request, four cycles of read latency, the FIFO write, the registered free count and both pointer synchronisers) measured about 15 entries in simulation, more than the 11 that the table gives, so a reservation of four entries per cell left the port idle 17% of the time, and reservation per beat keeps it busy. The RX FIFO admits a cell only when four entries are free and otherwise drops the whole cell and counts it in the cell domain.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - cell slots
     - 512
     - 256 per direction, one word per bank per slot
   * - TX plane cap
     - 64
     - four planes fill the TX half of 256
   * - RX half
     - 256 cells
     - one 9216-byte packet (165 cells) and 91 more
   * - release list
     - 256 packets
     - one per RX slot at most
   * - drop queue
     - 4 chains
     - the reassembler stalls when it is full
   * - contexts
     - 16
     - set from the cell count of the first full synthesis (see Area)

Area
----

The first full synthesis, at 32 contexts, gave 75,129 cells with 21,422 flops. Most flops hold storage that the plan keeps in flops. The two FIFOs take 6,224 flops, the writers' two-cell staging 2,048 and the bank output and return registers 1,280. The context table at 32 contexts takes 1,536 and the configuration counters 896. CONTEXTS moves the count least of these, so it is set to 16, the bottom of the accepted range and the value nearest to the planned 52,000 cells.

.. list-table::
   :header-rows: 1

   * - item
     - CONTEXTS 32
     - CONTEXTS 16
   * - synthesised cells
     - 75,129
     - 70,038
   * - placed cells
     - 80,909
     - 73,685
   * - synthesised cell area with scan flops
     -
     - 12,716 um2
   * - macro area
     - 11,938 um2
     - 11,938 um2

The count stays about 40% above the planned estimate. At 54% starting utilization the cells and macros need a core of about 45,700 um2, so the outline grows from the planned 280 by 140 um to 306 by 153 um at RTL freeze.

Floorplan
---------

The outline is 306 by 153 um, long east to west, fixed at RTL freeze so that the synthesised cells with scan flops plus the macros fill 54% of the core. The banks are 16.72 by 84 um with every pin on one vertical edge on M4, and they stay at R0 or MY. They stand in one row across the middle of the die as four pairs, [B0 B1] [B2 B3] [link memories] [B4 B5] [B6 B7]. In each pair the two banks face a 16 um channel that holds their bank output registers, write selects, read crossbar slices and hold buffers. The two link memories are stacked in the centre column with the arbiter, the free-slot maps and the queue pointers beside them. The packet-side units sit in the west region and the west halves of the north and south strips, and the cell-side units, both FIFOs and the reassembler sit in the east.

Signals route on M1 to M7, and M8 and M9 carry power only. Packet and cell pins are on M4, north and south pins on M5. Over the macro row only M6 runs east to west, and the distributed crossbars keep that crossing to about 540 wires against about 1300 M6 tracks.

The power grid has M1 and M2 follow-pin rails joined by V1 arrays, M5 and M6 straps, M7 straps, and dense M8 and M9 straps at the top (1.8 um wide, at 6.0 and 12.5 um pitch). The M2 rails give every grid V1 cut the M2 end cap that the V1 corner spacing rule asks for next to a signal via. The macros' M4 supply pins are joined by M5 straps over each macro. For static IR drop the slice is fed at the chip's bumps, which lie over it on a 50 um grid with VDD and VSS alternating, each bump feeding the M9 straps under its 16 um pad.

The specification's 3% of 0.7 V (21 mV) is shared out over the grid as below, with the rest held in reserve for the chip's own drop above the bumps. Because each rail's bumps stand 100 um apart along a row, the spreading in M9 and M8 takes the largest part. The figures measured on run 08's cells with this grid are from ``scripts/ir_breakdown.tcl``, which solves the drop again with each layer group's resistance changed by 5% and splits the worst point's drop accordingly.

.. list-table::
   :header-rows: 1

   * - layers
     - budget (mV)
     - VDD, measured (mV)
     - VSS, measured (mV)
   * - M1 and M2 rails, V1 to V4
     - 3.5
     - 2.3
     - 2.2
   * - M5 and V5
     - 1.0
     - 0.5
     - 0.4
   * - M6 and V6
     - 1.5
     - 0.8
     - 0.8
   * - M7 and V7
     - 1.5
     - 0.7
     - 0.7
   * - M8 and V8
     - 5.5
     - 3.6
     - 4.2
   * - M9
     - 5.0
     - 3.5
     - 2.3
   * - reserve
     - 3.0
     -
     -
   * - total
     - 21.0
     - 11.3 (1.62%)
     - 10.7 (1.52%)

Clock tree
----------

core_clk enters at the northeast corner and must reach the packet-side flops at the far west edge. cell_clk enters on the east edge and clocks the cell port in the east region. The specification's limits are 350 ps of core clock insertion delay at SS and 80 ps of skew in each domain at every corner, and 60 ps of clock-pin slew at TT. The tree that ``flow/cts.tcl`` builds is the following.

- Kinds. Tree buffers are BUFx4, BUFx6f, BUFx8 and BUFx12f in SLVT, with a BUFx12f root, and the lift step's delay buffers are BUFx2 in SLVT. Clock gates are ICGx8DC in LVT, the largest LVT gate of the list: synthesis maps them to ICGx1, and they are sized up before the tree. SLVT buffers and inverters are allowed on the clock, and SLVT clock gates and cells below 1x are not.
- Levels. The tree builder builds one register tree for each clock from its port. The nets from core_clk down to the third level of buffers form the trunk, seven nets that carry double spacing at the minimum width (below). Under the trunk the builder's own levels reach the leaves, with the clock gates inside them: each gate drives its next level itself, since the builder's single buffer under it is removed.
- Leaves. A leaf net drives at most 10 clock pins within 30 um. A leaf whose pins still spread wider is cut into parts, each driven by a buffer of the leaf's kind from the same parent net; a leaf buffer more than 8 um from its pins moves to their centre; and a register left on a long net of the upper tree moves to the nearest leaf below that net.
- Special branches. The cell port's 278 port registers hang on a BUFx12f branch of their own at the east edge. Each bank and link memory is taken off the builder's tree while it builds, and rejoins the register tree through a BUFx6f of its own beside its clock pin, on the nearest tree net from the third level on.
- Balancing. The builder's latency buffers are removed. The flow then moves each branch (a clock gate, a memory's buffer, or a buffer that drives only sinks) to the tree net whose arrival, with the spur added, comes nearest the target. Targets are on placement estimates at M5 resistance at SS: 315 ps for core_clk and 205 ps for cell_clk, with 25 ps of tolerance, and 20 ps earlier for the memories.
- Lift. The balancing finds no late enough net within its reach for some branches at the west edge and for some memories. Once the trunk rule is set, the flow measures every core_clk sink on placement estimates at SS, sets a floor 60 ps below the latest arrival, and puts a BUFx2 delay buffer between each branch that has a sink below the floor and the net that feeds it, as long as that branch's latest sink stays 15 ps under the clock's latest; it repeats this up to five times. The 20 ps left of the 80 ps window are for the step from the estimates to routed wires: in run 19 each sink's routed arrival differed from its clock-stage estimate by -18.9 to +15.2 ps (1% and 99%: -15.1 and +11.3 ps).
- Routing. The global route stage routes the clock nets first and alone, and the signal nets after them in an incremental window (below). The ECO pass's clock step then reads the skew on extracted parasitics at SS: while a clock's skew is over 76 ps, it moves the clock cells above the earliest sink to a slower threshold flavour, keeping the wires, as long as each swap lowers the skew, does not raise the latest arrival and leaves the net's slew at 55 ps or less. A second step then slows every clock cell directly above a sink that lies more than 76 ps before the latest arrival, and the cells one and two levels above those still early, as long as neither the earliest nor the latest arrival gets worse.

The insertion and skew budgets follow from these levels and the kit's measured delays (next paragraphs): at SS about 316 ps from the pin to the farthest west register, with the lift step holding the clock stage's estimates within 60 ps and leaving 20 ps of the 80 ps window for the routed wires. Release 1.1.2's tree (run 23) reads 321.0 ps of insertion and 59.2 ps of core skew at SS (57.0 ps at FF), and 70.7 ps of cell skew (42.8 ps at FF), on extracted parasitics; the ECO pass's clock step made no swap. The clock stage's estimates put its latest sink at 332.4 ps. Release 1.1.1's tree (run 22) read 355.9 ps of insertion, over the limit on the 30 registers of three leaves that their branch reached through a repeater and 60 to 95 um of wire, and 75.8 ps of core skew at SS (78.0 ps at FF). Release 1.1's tree (run 21) read 342.6 ps of insertion and 68.9 ps of core skew at SS. Release 1.0.1's tree (run 16) reads 326.0 ps, 71.2 and 53.3 ps core, and 71.5 and 53.3 ps cell.

The banks. The memories' target is 20 ps ahead of the registers' so that their 50 ps input hold and their read path have room. On release 1.1.2's block (run 23) the memories' clock pins see 269.8 to 308.5 ps at SS against a register median of 291.5 ps, so they lie from 21.7 ps ahead of it to 17.0 ps after it, and 184.0 to 212.3 ps at FF against 201.9 ps (run 14: 253.6 to 295.6 ps at SS against 289.4 ps). The tree does not hold each bank ahead of the flops that drive it: in run 14 bank 5's clock arrived at 195.9 ps at FF, 37 ps after the RX writer's registers that drive its write data. The memories' 50 ps input hold is met by the write-data logic's own delay and by the hold buffers that the flow's hold repairs put where needed, and it is checked at every corner with the rest of hold timing; bank 5's write data was run 14's worst hold path at FF (+8.0 ps; run 13: +1.1 ps).

The double-width trunk cannot be drawn with this kit, because every routing layer's width table goes from the minimum width straight to five times it, and junctions on a double-width wire break the rectangle-only rule. The trunk nets keep double spacing at the minimum width.

The insertion budget at SS follows from the kit's measured delays. A BUFx12f stage with 107 um of trunk wire takes about 47 ps (about 0.45 ps/um), the pin buffer 20 ps, a local buffer stage 23 to 33 ps and an ICGx4 57 ps (an ICGx8DC into the same eight buffers about 27 ps less at its output, on run 19's clock-stage database). The farthest west register lies about 430 um of wire and eight stages from the pin, which takes about 316 ps and leaves about 34 ps for the spread of the tree below the 350 ps limit. The global router's detours on long clock nets add 20 to 40 ps, so the limit holds with no margin on this die. The clock stage balances each branch's median arrival to within 25 ps of a target on placement estimates at M5 resistance (315 ps for core_clk, 205 ps for cell_clk), which leaves 30 ps of the 80 ps window for the spread inside a branch. The balancing alone left 104.5 ps of core spread in run 19, since some branches found no net of the right arrival within reach, and the lift step then narrows it (above). The step from those estimates to routed wires was larger than that up to run 12, because the signals took M6 over the macro row first (below). With the clock nets routed first, release 1.0's tree (run 14) read 326.3 ps of insertion and 72.7 ps of core skew at SS, the last 8.8 ps after the ECO pass's clock step (a slower flavour for the clock buffers above the earliest registers while the skew is over 76 ps).

Three rules of the clock stage follow from run 09's routed reports:

- The cell port's port registers, the ends of paths from its input pins and the starts of paths to its output pins (278 registers), hang on a branch buffer of their own near the east edge, so that the tree builder gives them one compact tree, and the balancing moves that branch as one. The specification holds them within 50 ps of the cell clock's mean arrival. A port register that placement pulled more than 40 um west of the others (the XOFF samples, towards their core-side synchroniser) is put back beside them first; its crossing into the core domain is bounded by the 900 ps crossing limit.
- Leaf clusters hold at most 10 clock pins within 30 um. A leaf whose pins still spread wider is split into parts, each driven by a buffer of the leaf's own kind from the same parent net, as long as the parent keeps at most 10 loads; a leaf buffer that stands more than 8 um from its pins moves to their centre; and a register left on a long net of the upper tree moves to the nearest leaf below that net. The specification's clock-pin slew limit is 60 ps at TT, and run 09's routed leaves of up to 17 pins over 40 to 75 um reached 160 ps.
- The builder's single root buffer under each clock gate is removed, so that the gate drives its next level itself and the balancing hangs it that much later in the tree. An enable path then has that much more of the period: in run 09 the context gates were clocked at 172 ps against enables launched at 355 ps.

The tree is balanced on placement estimates, which assume a straight wire from each driver to its loads. That holds on the routed block only if the clock nets get those wires. Inside the macro row only M6 crosses the macros east to west, and when the signals and the clock nets are routed together the signals fill it first, so a clock net whose pins lie on both sides of a bank is taken out to the strips and back. In run 12 that added up to 74 ps of wire delay to single clock nets and gave the routed trees core skew 128.4 ps, insertion 400.4 ps and cell skew 178.7 ps at SS. The global route therefore routes the clock nets first and alone, and then the signal nets around them (``flow/global_route.tcl``). On run 13's clock-stage database, global-route parasitics then read core skew 70.1 ps, insertion 326.4 ps and cell skew 74.6 ps at SS (122.1, 402.0 and 168.1 ps with the route done at once), still with no overflow.

Scan chains
-----------

Every flop except the synchronisers' first stages is a scan flop (SDFH, which has only QN, so each stage inverts). Ten chains run on core_clk and two on cell_clk, about 1,570 and 2,320 flops long, with scan_in, scan_out and scan_en on the south edge. The chains are first stitched by location after global placement, each up the west half of a vertical strip and down its east half. Once the clock tree is built they are stitched again so that flops on one leaf net follow each other, in the order of their place in the first stitching.

A scan link between two flops on one leaf sees no skew, and the flop's clock-to-output delay covers the scan input's hold time at FF with the 8 ps uncertainty. A link between two leaves sees up to the skew window and needs a hold buffer about as often as not. Hold buffers are therefore expected at about 0.6 to 0.9 per link between leaves, plus the functional hold repairs. On run 08's placed block, 17,282 of 20,344 links lie within a leaf after the second stitching, and hold repair at the clock stage took 2,823 buffers against 12,009 with the first order.

Cell list
---------

The yield-approved list is built at build time from the installed ASAP7 libraries by removal only. It removes every cell whose drive is below 1x (the xp sizes), every AO, AOI, OA and OAI cell in which any AND or OR stage has three or more inputs, and every SLVT flop, latch and clock gate. Taps, fillers and decaps stay. The SRAM flavour of the cells is not used. Synthesis, every repair, the clock tree, hold fixing and every ECO read only the list, and a list check runs on the synthesised, placed, routed and final netlists. SLVT instances may be at most 32% of the standard-cell instances, taps, fillers and decaps excluded.

Model checking
--------------

The per-context reassembly messages and the reassembler pipeline are model-checked in Murphi before and alongside the RTL (``make model``, outside CI). The message model runs at two contexts with a 2-bit sequence. The pipeline model steps the reassembler, the RX pointer paths, the packet output and one TX plane queue one core cycle per rule, at three RX slots and one staged write, which is one slot and one staged write below the smallest colliding size, because the full size did not finish within five minutes. The rules that the models settled are part of this specification:

- A release waits for a count of done pulses, not for the done pulse of a slot number. The reassembler counts the cells handed to the RX write port and not yet written, a release records at commit how many of them precede and include its last cell, and it is pushed once that many done pulses have arrived. Matching by slot number released a packet early when the slot of a dropped bad-CRC cell was taken again while its write was still staged.
- The enqueue of a TX plane queue forwards its slot to the scheduler's next-slot register when the queue holds no cell after the dequeue of the same cycle. The release list does the same for a chain that joins in the cycle in which the last listed cell is taken.
- The scanner skips its visit in a cycle in which a commit pushes a drop or the drop queue is full. A commit that finds the drop queue full or the release register busy stalls the input.
- A context must lose fewer than 4096 cells in a row for a gap to be seen. A longer run of losses that is a multiple of 4096 cells joins two packets, and this is a limit of the cell format.

The model findings and what each model leaves out are listed with the models.
