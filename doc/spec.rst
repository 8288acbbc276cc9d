Load-store unit specification
=============================

The load-store unit (``lsu``) is the whole memory interface of a four-thread RV32 core.
It takes decoded loads, stores, push beats and pops from the pipeline, checks each address
against 16 programmable regions, sends every access over one 64-bit AXI4 master with 16 IDs,
and writes load results back to the pipeline two registers at a time.
Stores wait in a 32-entry store buffer that also forwards data to younger loads of the same
thread. Read data returns out of order across IDs and is put back into each thread's program
order by a 256-beat reorder buffer (ROB). Region setup, ECC status and error injection are
reached over an AHB-Lite slave on the fabric clock.

The block is hardened flat as one level in IHP SG13G2 at 137 MHz (7.30 ns), with ten two-port
SRAMs. Port and register tables are in the interface document (*Interface of the load-store
unit*). This document gives the rules that the RTL, the reference model and the testbench share.

Terms
-----

- *Cycle n* is the clock period that ends at core clock *edge n*. A transfer *at edge n*
  means that valid and ready are both high in cycle n.
- *Block* is a 64-byte aligned address range, ``addr[31:6]``. *Word* is ``addr[5:2]`` inside
  a block, *doubleword* is ``addr[5:3]``.
- *Acceptance* of an operation is its transfer on the request port.
- An operation *issues* in the cycle that it leaves the issue stage. Issue is a single stage in
  acceptance order for all threads together, so a stall holds every thread.
- A store is *complete* when its B response has been taken, or when it is dropped at issue.

Operations
----------

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - operation
     - rules
   * - 0
     - load
     - size 0 to 2, naturally aligned; ``req_signed`` selects sign extension; one writeback
       beat with ``wb_we0`` and ``wb_rd0 = req_rd``
   * - 1
     - store
     - size 0 to 2, naturally aligned; data in the low bytes of ``req_wdata``
   * - 2
     - push beat
     - size 2 (one register, ``req_wdata[31:0]``) or 3 (two registers, doubleword aligned, the
       register at the lower address in bits 31:0); ``req_last`` marks the last beat
   * - 3
     - pop
     - reads the frame below ``req_addr`` (the frame top, word aligned) for the registers of
       ``req_rlist``

A misaligned load or store, or a size that the operation does not allow, is an access fault.

Push sequences
~~~~~~~~~~~~~~

The beats of one push arrive with no other operation between them (bubbles are allowed).
Beats of one block are merged into one store-buffer entry. A beat in another block closes the
open entry and opens a new one, and ``req_last`` closes the entry. Each entry is checked against
the regions on its own. An operation that is not a push beat, or a push beat of another thread,
while an entry is open closes that entry first, as if the previous beat had carried ``req_last``.
Two beats that write one doubleword must follow each other. A misaligned beat, or one of size 0
or 1, is dropped on its own inside an open piece and the piece goes on. As the first beat of a
piece it drops the piece.

The last beat of every push carries ``req_last``. An entry left open holds its thread's
``wb_stores_pending`` and a pending apply until the next operation closes it.

Pops
~~~~

``req_rlist`` follows the Zcmp encoding: 4 is {ra}, 5 to 14 add s0 up to s(rlist-5), and 15
is {ra, s0 to s11}. The number of registers N is ``rlist - 3`` for 4 to 14 and 13 for 15.
Register i of the list (ra first, then s0, s1, ...; ra = x1, s0 = x8, s1 = x9, s2 to s11 =
x18 to x27) is loaded from ``top - 4 * (N - i)``, so ra is at the lowest address and the last
register at ``top - 4``.

The frame ``[top - 4N, top)`` is read as doubleword beats from ``floor8(top - 4N)`` upwards.
The request port splits the frame at block boundaries into pieces, each one INCR burst of 1 to
8 beats, and each piece is checked against the regions on its own. Every read beat gives one
writeback beat, in ascending address order: the word at the lower address goes on
``wb_rd0``/``wb_data0``, the upper word on ``wb_rd1``/``wb_data1``, and a word outside the frame
has its write enable low. The last beat of the pop carries ``wb_pop_done``.

Regions
-------

The region table has 16 entries. An entry matches when it is enabled and
``base <= addr[31:6] <= limit``. The lowest matching index wins. Each entry carries read and
write permission, a device flag and a 4-bit fixed ID.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - no entry matches
     - access fault
   * - load or pop without read permission, store or push without write permission
     - access fault
   * - device entry
     - every access uses the entry's fixed ID; loads never forward
   * - normal entry
     - ID chosen as below; every enabled device entry's ID is kept out of the choice
   * - normal entry and every ID owned by an enabled device entry
     - access fault

At reset both the shadow and the active table hold entries 0 to 14 at zero (disabled, base,
limit and fixed ID 0). Entry 15 is enabled, normal, readable and writable, with fixed ID 0, base 0
and limit ``0x3ff_ffff``, so that all memory is normal until software programs the table.

Software writes a shadow copy of the table over AHB at any time, without waiting. Writing 1 to
``CTRL.apply`` requests that the shadow be copied to the active table. The AHB transfer ends
as soon as the request has crossed into the core domain. From the next issue cycle on, issue
accepts only the remaining beats of an open push. Once no push is open and the tracker and the
store buffer are empty, the shadow is copied at one edge, ``CTRL.apply`` reads 0 again and issue
resumes. A core thread can therefore program the table by its own stores without deadlock.
Each pop piece uses the table that is active when it issues, and after an apply between two
pieces of one pop the second piece uses the new table.

Store buffer
------------

The store buffer has ``SB_ENTRIES`` entries, allocated and freed in order as a ring that starts
at entry 0 after reset. The requirements allow 24 to 32 and ask for the count nearest 30,000
cells. At the first synthesis the unit had 55,944 cells (10,018 registers) with 32 entries and
52,834 cells (9,456 registers) with 24, so it is built with 24. An entry holds one store, or one piece of a push of up to eight beats.
Tags in flops hold the block, a 16-bit word mask, the byte strobes of a sub-word store, the
thread, the device flag, the AXI ID and the state (open, closed, sent, complete). Data sits in two
identical SRAM copies, one read for forwarding and one for drain. Row ``entry * 8 + addr[5:3]``
holds the doubleword's 64 data bits and 8 strobes, protected by an (80,72) SEC-DED code.
Issue writes the tags and both copies at the same edge.

Forwarding
~~~~~~~~~~

A load compares its block and word against every entry of its own thread that is not complete.
Another thread's stores are never forwarded.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - no match
     - the load reads memory
   * - youngest matching entry covers every byte of the load
     - the load takes its bytes from that entry
   * - youngest matching entry misses a byte
     - the load stalls in issue until that entry is complete, then compares again
   * - pop whose frame piece overlaps any incomplete entry of its thread
     - the pop stalls in issue until no such entry remains; pops never forward
   * - device load
     - never forwards (it waits for older stores anyway, see ordering)

A store accepted in cycle n is visible to a load of the same thread that issues in any later
cycle. Forwarded data passes the same SEC-DED check as drained data.

Drain
~~~~~

Entries are sent on AW and W strictly in allocation order across all threads, one entry at a
time, so all writes that share an ID leave in issue order and B responses on one ID complete
entries in that order. The entry at the head of the send order waits while:

- it is an open push piece;
- an older read of its thread to the same block is outstanding (it waits for that read's last
  beat);
- it is a device store and an older store of its thread is not complete, or a read with its ID
  is outstanding.

Each entry is one INCR burst from its lowest to its highest written doubleword, ``awsize`` 3, or
for a single store one beat of the store's size at the store's address. ``wstrb`` of each beat
is the set of bytes that the entry wrote in that doubleword (0 for a doubleword that it skipped).
Data and strobes of each beat are read from the drain copy and corrected by its SEC-DED code. A
word with an uncorrectable error goes out with no byte enabled and fails its entry. The strobes in
the tags serve only the forwarding decision.
An entry is freed when it is the oldest and complete.

Reads and the tracker
---------------------

The tracker holds 32 read and 32 write entries. A read entry keeps its block, thread, ID, beat
count and ROB slots. A load or pop piece issues with a read entry and sends AR in issue order.
An R beat with ID i belongs to the oldest outstanding read with ID i. Its last beat frees the
entry in the cycle that the ROB takes it. A B response with ID i completes the oldest sent write
with ID i.

A read takes the lowest entry that is not valid. When all 32 entries are valid and the ROB takes
the last beat of one of them in the issue cycle, from the R port register or the R skid, the read
takes that entry at the same edge. At that edge:

- the entry's registers take the new read, and its link to a next entry is cleared;
- the busy count of each ID adds its allocation and subtracts its free, so an ID that frees one
  read and takes another keeps its count;
- when the freed entry was its ID's only outstanding read and the new read takes the same ID, the
  ID's list becomes a new one-entry list with the entry as head and tail, and nothing is linked to
  the freed tail;
- when the freed entry heads a longer list of that ID, the head moves to the next entry and the
  new read is linked to the tail.

The read round trip is counted from a read's issue cycle n to the cycle in which its last beat
frees its entry. AR shows from cycle n + 1, so with AR transferred at edge a and the last R beat
at edge h the entry frees in cycle h + 1, and the fixed part is 2 cycles (edge k ends cycle k).
With a read offered every cycle, the 32 entries issue one read a cycle for a round trip of up to
32 cycles, that is, with the last beat transferred at most 30 edges after AR.

A write entry is taken when its store-buffer entry is sent and freed by the B response, which
comes before the store-buffer entry frees. At most ``SB_ENTRIES`` write entries are therefore
valid, so a write never waits for a tracker entry.

ID choice
~~~~~~~~~

1. A device access takes its region's fixed ID.
2. A normal access whose block matches an outstanding access of its thread in the same
   direction takes that access's ID.
3. Otherwise it takes the lowest idle normal ID of its direction, else the normal ID with the
   fewest outstanding accesses of its direction (lowest index on a tie).

An ID freed in cycle n by a B in its port register, or by a last R beat that the ROB takes, is
free for the issue in cycle n. A beat that waits in the R skid frees its ID and read entry in the
cycle that it leaves the skid.

Issue stalls
~~~~~~~~~~~~

Issue holds the operation at its head while any of these holds:

- a load or pop finds all 32 read entries valid and none of them freed in that cycle, or no
  store-buffer entry is free for a store or a new push piece;
- the thread's ROB ring lacks the slots that a load or pop needs;
- a forwarding stall as above;
- a device load whose thread has an incomplete store, or whose ID has an outstanding write;
- a region-table apply is pending (push beats of an open push aside).

ROB and writeback
-----------------

The ROB holds 256 beats as a ring of 64 slots for each thread. A load takes one slot and a pop
piece one slot for each beat, at issue. Each slot holds 64 data bits and a 24-bit writeback
descriptor under a (96,88) SEC-DED code, with a fault flag in flops for accesses that faulted at
issue. Each thread retires its slots in order, one beat a cycle over all threads; the order
between threads is free.

A forwarded load that is its thread's oldest goes straight to the writeback register. A younger
one writes its result into its slot through the ROB write port, and the R beat of that cycle
waits in the R skid. The ROB write port takes at most one write a cycle.

.. list-table::
   :header-rows: 1

   * - event
     - writeback
   * - load or pop beat with data
     - ``wb_valid``, register writes as above
   * - access fault at issue, R response SLVERR or DECERR, uncorrectable ECC error in the
       forwarding copy or the ROB
     - ``wb_valid`` and ``wb_fault``, no register write; each pop beat on its own
   * - single-bit ECC error
     - corrected data, counted in ``CORR_*``

Stores, faults and fences
-------------------------

A store or push beat with an access fault is dropped at issue and fails. A B response SLVERR
or DECERR fails its entry's stores. An uncorrectable error in the drain copy sends that beat with
``wstrb`` 0 and fails the entry. Each failure sets its thread's bit in a pending-error set. The
writeback port reports one thread a cycle from that set (``wb_store_error`` with
``wb_store_error_thread``), round robin, so failures of several threads in one cycle are reported
in consecutive cycles and none is lost. Failures of one thread merge while its bit waits in the
set. A failure after the bit is taken for a report gives a report of its own (with a B at edge h
and no other thread waiting, the report shows in cycle h + 3). ``STORE_ERRORS`` counts reports.

``wb_stores_pending[t]`` is registered high at the edge that accepts a store or push beat of
thread t, and stays high until every accepted store of thread t is complete. It falls at most two
edges after the B transfer that completes the thread's last store. The pipeline executes a fence
by waiting for the bit to be low.

ECC and error injection
-----------------------

Each array has its own single-error-correcting, double-error-detecting code, applied on write
and checked on read. ``INJECT`` names an array (forwarding copy, drain copy, ROB) and up to two
codeword bit positions. The next write to that array flips those bits in the stored codeword;
the register then disarms. One flipped bit is corrected and counted; two are uncorrectable.
The second of two push beats that share a doubleword rewrites the whole row, which overwrites a
flip injected at the first beat before it can be counted.

Ordering
--------

- Each thread's writeback beats come in its acceptance order.
- A device region's accesses use one ID, so they stay in order in each direction. A device
  access also waits until no access of the other direction is outstanding on its ID, and until
  every older store of its thread is complete.
- Writes leave in issue order (see drain). Reads leave in issue order.
- Between threads the order of memory accesses is free, except through device IDs and the
  shared drain order.

Clocks and resets
-----------------

``clk_core`` clocks everything but the AHB-Lite slave, which runs on ``clk_fabric``.
The two are asynchronous. The only crossings are the configuration handshake and the reset
status of each domain into the other.

The configuration handshake is four-phase. The fabric side holds the address, write flag and
data in registers without reset, raises a request and keeps all of them stable until the core
side's acknowledge arrives through a two-flop synchronizer. The core side samples them only after
its own two-flop synchronizer has seen the request. Read data returns the same way and is held
stable while the acknowledge is up.

Each reset asserts asynchronously in its own domain and is released through that domain's reset
synchronizer. The handshake flops of both sides are also cleared by the other domain's reset,
taken through a synchronizer that synchronizes its assertion as well as its release, so neither
side changes a flop in mid-cycle of a running domain.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_core_n`` alone
     - clears the core domain: store buffer, tracker, ROB, region table (to its reset values),
       counters; AXI valids and readys, ``req_ready`` and every ``wb_*`` output low.
       ``rst_core_n`` is the reset (ARESETn) of the AXI interface, and the slave side must be reset
       with it, because the unit drops every outstanding transaction. The fabric
       side drops a pending core access and ends it with ERROR. Any AHB access to a core-side
       register while the core domain is in reset ends with ERROR
   * - ``rst_fabric_n`` alone
     - clears the AHB slave; the core domain sees it through a synchronizer and drops a pending
       request that it has not yet acknowledged. Core traffic goes on
   * - both
     - both of the above

Each reset must be held low for at least 160 ns (8 fabric cycles, 22 core cycles) with both
clocks running. The tightest need inside the unit is about 66 ns: after a core reset alone, the
fabric side must have dropped its request before the core's request synchronizer leaves reset,
or the core would replay the last access.

After ``rst_core_n`` rises, the core reset synchronizer releases the core domain at the second
core edge, so ``req_ready`` is still low after the first two edges and rises within 4 edges. An
operation offered in the first cycle that ``req_ready`` is high is accepted. In scan mode the
synchronizer is bypassed. The AXI readys stay low until the same
point. The fabric side learns of the core reset's end through its synchronizer, so core-side
registers keep answering ERROR for up to 6 fabric cycles after ``rst_core_n`` rises, and
``STATUS`` bit 0 falls at the same time. Software polls ``STATUS`` before its first core-side
access.

After ``rst_fabric_n`` rises, the slave's own reset synchronizer holds it in reset for two more
fabric edges. The AHB-Lite rules keep ``ahb_hreadyout`` high in reset, so the master must start
its first transfer no earlier than the third rising edge of ``clk_fabric`` after the release.
The slave's synchronizer of the core reset status has no reset and samples while the slave is in
reset, so from that first transfer on ``STATUS`` bit 0 and the ERROR answer of core-side
registers follow the core domain, whichever reset is released first.

A reset that ends an access which the core side has already performed does not undo it, so a
write can take effect although its transfer ended with ERROR.

Timing of the pipeline
----------------------

With no contention, the counts below are exact. Both latency goals are counted in cycles from
the cycle of the transfer that starts the operation to the first cycle in which ``wb_valid``
shows its result. A writeback register loaded at edge n shows in cycle n + 1, so the count is one
more than the number of the edge that loads the register.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - goal
   * - forwarded load: acceptance at edge 0, issue and forwarding-copy read at edge 1, SRAM
       output register at edge 2, check and byte select at edge 3, writeback register at edge 4
     - 5
     - at most 5
   * - read beat of the oldest load: R transfer into its port register at edge 0, ID match and
       encode at edge 1 (the check bits of the data are formed from both the port and the skid
       register ahead of the match), ROB write at edge 2, ROB read at edge 3, SRAM output register at edge 4,
       check, align and sign extension into the writeback register at edge 5
     - 6
     - at most 6
   * - single store: acceptance at edge 0, issue at edge 1, drain-copy read at edge 2, SRAM output
       register at edge 3, check into the AW and W registers at edge 4, AW and W transfers at
       edge 5 at the earliest
     - 5 (edge of the transfer)
     -

The write round trip is counted from a store's acceptance at edge a to the cycle in which its
entry is free for a new allocation. With the B transfer at edge h, that cycle ends at edge h + 1,
and the fixed part of the round trip is 6 cycles: 5 to the W transfer and 1 after the B transfer.
With one store offered every cycle and a round trip of ``SB_ENTRIES`` cycles, the unit accepts a
store every cycle. The testbench's bus model therefore returns each B response
``SB_ENTRIES - 6`` edges after the W transfer of the burst's last beat.

Throughput goals
----------------

- ``store_rate_pct``: stores accepted per cycle, in percent, over a window of at least 500 cycles
  in which the pipeline offers a single-word store to normal memory every cycle, the four threads
  in turn, with the B latency above.
- ``read_beat_rate_pct``: writeback beats per cycle, in percent, over a window of at least 500
  cycles in which the pipeline offers loads and pops to normal memory every cycle and the bus model
  has a beat ready in every cycle, with a read latency that keeps fewer than 32 reads outstanding.

- ``full_read_rate_pct``: reads issued per cycle, in percent, over a window of at least 500
  cycles in which the pipeline offers single-beat loads to normal memory in distinct blocks every
  cycle, 32 reads are outstanding, and the bus model transfers each read's beat 30 edges after
  its AR, so that the round trip is exactly 32 cycles.

All three are at least 99 %.

Configuration registers
-----------------------

The register map is in the interface document. ID and STATUS sit on the fabric side and answer
with no wait state. Every other register sits in the core domain behind the handshake, and its
transfer waits until the acknowledge returns.

Model checking
--------------

We checked the protocol with two Murphi models, run by ``make model`` outside CI. Both pass with
the rules as stated here, in about four minutes on two threads.

The message model covers two threads issuing three operations each, loads and stores to one
normal word and one device register, over two normal IDs and the device's fixed ID, two
store-buffer entries and two read entries. AW, W and B are separate messages, and W pairs with
AW in order. The interconnect serves any ID's head next, so writes may pass reads. An R or B for
an ID with nothing outstanding is an error. The model checks that a load sees its own latest
store and never its own younger store, that the device sees each thread's accesses in program
order with every older store of the thread complete, and that every state can reach idle.
It explores 2.69 million states in 60 s.

The pipeline model steps the issue stage cycle by cycle. It holds the request register, two
store-buffer entries, two read and two write tracker entries, the ID table with busy counts, and
a ring of two ROB slots per thread. Each thread has two operations: half and word loads and
stores, device accesses, a store to ``CTRL.apply``, push beats in two blocks and a two-beat pop.
One apply can also come from AHB. It checks that busy counts match the tracker, forwarded and
memory values, per-thread writeback order, that writes on one ID leave in issue order, that a B
or R reaches the right entry, and that no state deadlocks. It explores 9.23 million states in
146 s.

Both models leave out access faults, ECC, error responses, store-error reports,
``wb_stores_pending``, latencies and skid buffers, AR and AW back-pressure, pops of more than one
piece and pushes of more than two beats. The pipeline model checks deadlock by stutter detection
and has no separate liveness property, because the liveness pass did not finish within the
five-minute bound. Values carry only the writing thread and a one-bit generation, so a value two
stores old goes undetected.

The models settled four points that the rules above now state:

- An operation that closes an open push does so when it reaches the head of issue, before its
  own stall checks. If it closed only on issuing, a pending apply or a pop of the pushing thread
  would deadlock.
- A write is outstanding on its ID from issue to its B, including a store still in the buffer.
  A device load therefore waits for another thread's buffered device store on its ID.
- Issue in cycle n sees the tracker entries, store-buffer entries and IDs freed by the port
  registers in cycle n. The store-buffer tags, for forwarding, a pop's overlap and a device load's
  wait on its thread's stores, count as they stand at the start of the cycle.
- A write to ``CTRL`` gets its B once the AHB transfer has ended. If the transfer were held until
  the copy, a store to ``CTRL.apply`` made by a core thread would deadlock.

With rules deliberately broken in copies of the models, they found: the deadlock of finding R6
when another thread's operation leaves a push open; writes on one ID leaving out of issue order
when drain passes an open push; a load returning a younger store when drain skips the older-read
wait; and a device write ahead of its thread's older store (R9). Each of these is a directed case
of the testbench.

Floorplan
---------

The ten SRAMs take 807,700 um2: six 256x32 macros of 702.83 x 136.97 um and four 256x16 macros of
419.95 x 136.97 um. The outline was sized at the RTL freeze so that the synthesized cells and the
macros fill 52 % of the core at the floorplan. With A the synthesized cell area, that area is
(A + 807,700) / 0.52. The planning estimate of 560,000 um2 gave a core of about 3,240 x 810 um.
At the freeze synthesis gave 894,633 um2 of cells (52,251 cells, 9,456 registers), so the outline
holds 3,374,400 um2.

From the freeze on the outline is fixed by the numbers below, and the floorplan no longer derives
it from the netlist. The die is the 4:1 rectangle (long axis east-west), to within one site. With
a margin of 10.08 um east and west and 11.34 um north and south, the core is 4.08:1.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - core
     - 3,653.76 x 895.86 um (7,612 sites of 0.48 um, 237 rows of 3.78 um)
   * - die
     - 3,673.92 x 918.54 um, 3,374,638 um2, aspect 3.9997
   * - space beside each macro row
     - 705.37 um, shared 60 % to the corridor and 40 % to the east strip

Netlists after the freeze fill the core to within two points of 52 % at the floorplan.

The macros stand in two rows along the long edges with their pins facing the core, so each row
is 3 x 702.83 + 2 x 419.95 = 2,948 um wide. The north row is placed as drawn (R0) and the south
row mirrored (MX).

.. list-table::
   :header-rows: 1

   * - row, west to east
     - macros
   * - north
     - ROB data high, ROB check and descriptor high, corridor, forwarding strobes and check,
       forwarding data 0, forwarding data 1, east strip
   * - south
     - ROB data low, ROB check and descriptor low, corridor, drain strobes and check, drain data 0,
       drain data 1, east strip

- The issue hub (request registers, issue, tags, region table, tracker, ID table) sits in the
  band between the forwarding and drain copies, toward the east. ROB control and retire sit in
  the west band between the ROB macros.
- Request and writeback pins are on the north edge at the corridor. AW, W and AR pins are on the
  south edge at the south corridor. R and B pins are on the south edge at the east strip, so that
  the ECO revision's move to the east edge is short. AHB-Lite, clocks, resets and scan are on the
  west edge.
- In the ECO revision the 81 R and B pins move to the east edge, where the bus bridge will sit, on
  Metal3 at a pitch of six tracks. Each pin faces the mean height of the registers behind it, since
  the R data runs from its port registers in the south-east west into the tracker and the ROB. The
  73 R pins lie at y 158 to 391 um and the 8 B pins at y 579 to 597 um. Every other pin, the macros
  and the tree stay, and the R and B port registers keep their places and leaves (their paths keep
  over 1 ns of setup slack at the new pins), so the tree needs no prepared leaves for them.

.. list-table::
   :header-rows: 1

   * - pins
     - base revision
     - ECO revision
   * - ``req_*``, ``wb_*``
     - north edge at the corridor
     - unchanged
   * - ``axi_aw*``, ``axi_w*``, ``axi_ar*``
     - south edge at the corridor
     - unchanged
   * - ``axi_r*`` (73), ``axi_b*`` (8)
     - south edge at the east strip, x 3,397 to 3,647 um, Metal2 and Metal4
     - east edge, y 158 to 597 um, Metal3
   * - ``ahb_*``, clocks, resets, scan
     - west edge
     - unchanged

- The macros block Metal1 to Metal4. Port buses reach the band only through the corridors and the
  east strip, and Metal5 runs east-west over the rows.

Power uses Metal1 rails, Metal5 straps east-west over the cells and across each SRAM's Metal4
supply pins, and TopMetal1 straps north-south that carry the block's supply pins. TopMetal2 is
left to the top level. Signals use Metal1 to Metal5. Static IR drop is at most 3 % on VDD and on
VSS.

Clocking
--------

``clk_core`` enters on the west edge and feeds every core register and SRAM clock pin. Its
insertion delay must be at most 3.0 ns and its skew at most 0.6 ns at every corner, measured
over registers and SRAM clock pins. The plan estimated 2.6 to 2.9 ns for a default tree across
3.2 mm and asked for a designed trunk of placed buffers on a wide, double-spaced rule. We built
that trunk and compared it with one run of the tree builder over the whole clock (leaf clusters of
eight, a skew bound of 0.30 ns, double spacing on the upper levels). The trunk left the 1,353
inferred clock gates either without trees of their own or unbalanced against their tap, while the
tree builder balanced them at 1.8 to 1.9 ns of insertion delay at the slow corner. The design
therefore uses the tree builder, and the runs record gives the comparison. ``clk_fabric`` feeds
only the AHB-Lite slave and the fabric half of the crossing, near the west edge.

The port budgets count from the mean clock arrival at the registers. The base design keeps an
ECO reserve: ``wb_*`` outputs are closed at 3.8 ns of output delay and ``axi_r*``/``axi_b*``
inputs at 3.65 ns of input delay, the ECO revision's budgets.

Test
----

Scan is full, with eight chains on the eight scan ports. Chain 7 holds the ``clk_fabric`` flops,
and the seven core chains share the core flops, balanced so that the longest exceeds the shortest
by at most 1 % of the longest (about 1,340 flops each). No chain ends on a synchronizer's first
stage. ``scan_mode`` bypasses the reset
synchronizers and forces the inferred clock gates open through their test enable with
``scan_en``. Shift runs both clocks at 25 MHz.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``wstrb`` comes from the drain copy, not from the tags
     - review of the built design, case B1
   * - check bits of the read data are formed at the port from the port and skid registers, the
       descriptor's share after the ID match, and both candidate IDs are looked up before the
       port's select
     - the worst sign-off setup paths of the frozen layout ran from the R skid register through
       the ID match and the whole (96,88) encode into the ROB write codeword
   * - release 1.2: with all 32 read entries valid, a read takes the entry that frees in its issue
       cycle (``rd_full`` counts the entry being freed), made by a functional ECO on the base's
       routed layout, from which the ECO revision's pins move again; the 150 MHz grade ships its
       release 1.1 RTL (below)
     - review finding O1: a full read tracker stalled a read for one cycle when an entry freed, so
       32 entries sustained one read a cycle only up to a 31-cycle round trip, against the rule of
       *Model checking*
   * - release 1.4: the ROB's valid, fault and last flags load by groups of eight slots, each group
       under one enable (the grade's release 1.3 patch, unchanged)
     - the base's per-instance power report on the workload (release 1.2 layout and the layout of the
       1.2 RTL from synthesis): the 768 flags had no clock gate and drew 5.5 to 5.9 uW each
   * - release 1.4: a region table write reaches the shadow table one cycle after its request, from
       registers that load on a request, and an apply at that edge copies the shadow with the write
       merged in (the grade's release 1.3 patch without its hunk for the match bits' next table)
     - the same report: the 960 shadow bits had no clock gate, because their enable was decoded from
       the handshake's held words; review finding SW1 gave the merged copy
   * - release 1.4: the tracker's freed-ID decodes are enabled ahead of the shift,
       ``rdec = {16{r_free}} & (16'd1 << r_id)`` and ``wdec = {16{b_hit}} & (16'd1 << b_id)``
     - review finding F11: an unknown idle ``axi_rid`` made ``rdec`` unknown in four-state
       simulation and lost count updates; the tracker simulation of review finding Q3 showed the
       same on the write side with an unknown idle ``axi_bid``
   * - the fabric side's synchronizer of the core reset status (``u_core_reset_sync``) has no
       reset, so it samples the core's status while the slave is held in reset; made by an ECO on
       the routed layouts of the base and the 150 MHz grade, which ties the reset pins of its two
       registers high, and the ECO revision's pins move again from the mended base
     - failing test: the testbench run ``reset_both``, with the fabric released 600 ns ahead of
       the core, read ``STATUS`` as 0 at fabric edges 3 and 4 after the release, and a core-side
       access started then ended with ERROR only later. The synchronizer was cleared to "running"
       by the slave's own reset, which ends at the second edge

150 MHz grade
-------------

The 150 MHz grade ``lsu_150`` is the base revision with ``clk_core`` at 6.67 ns. Its RTL is the
released RTL with the patches below, applied by make to a copy in the grade's build folder. Every
behaviour at the ports is unchanged, cycle for cycle, including the two single-cycle loops: a load's
forwarding check sees a store accepted the cycle before, and issue sees the IDs freed that cycle.
The head-flag, shallow-compare and ID-choice patches add state and were reviewed before use (*Design review*,
section *Review of the 150 MHz grade changes*), and so was the shadow-write patch of release 1.3 (section *Review of
the grade's 1.3 implementation*). Each other patch changes only the logic between the same registers and is proven
equal to the patches before it: the freed-ID patch to a synthesis of the first three, the request-input and
compare-once patches in every state that the request port reaches, and the ROB flag patch by induction over the
ROB's registers. The shadow-write patch has a sequential proof of its own.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - reason
   * - head flags
     - Every read tracker entry and every store-buffer tag keeps a flag that says it has the same
       thread and block as the head of issue. The flags load at each edge where the head changes,
       from a compare against the block that the head has after the edge. The region table keeps
       its 16 match bits in flops, loaded the same way from the table that is active after the
       edge. The request port gives that target block for every way the head can change.
     - The trial's worst class was the issue loop (-1.335 ns): the head block's multiplexer fed
       56 compares and the region lookup in the issue cycle.
   * - shallow compares
     - The region bounds are compared by a tree of greater and equal pairs, the block below the
       request address is formed without a borrow chain, and the tracker finds its lowest free
       entry by a prefix OR.
     - Synthesis built all three as ripple chains; the region compare was 2.1 ns of the worst
       estimated path.
   * - one-hot ID choice
     - The tracker uses the chosen ID one-hot for its busy counts, list bits and pointers, and keeps
       the index of the lowest free read entry in flops.
     - This removes the 16:1 multiplexers and decoders behind the chosen ID from the issue loop.
   * - freed-ID choice
     - The freed IDs are decoded per ID from the R and B port registers and their own list bits.
       Each pair of busy counts is compared without, with the lower and with the higher ID
       decremented, and the freed ID only selects among the results. Matches, waits and the next
       free entry are formed with and without the entry being freed, and the free selects.
     - After the first three patches the freed-ID loop was the worst class: the R skid register
       through the ID lookup, the count decrement and the pairwise compare into the read entries'
       next pointers, about 55 cells deep.
   * - request-input select
     - Each flag compares its block against the request inputs and, separately, against the target
       that the registered candidates give (entry1, the present head, a popped head's blocks). The
       request is compared against both blocks that it can start in. A one-bit select formed from
       ``req_valid``, the request buffer's state and the apply picks the result at the end, and the
       region table does the same with its range compares.
     - With the flags in place the request inputs were the worst class (-0.273 ns): ``req_valid``
       took 1.74 ns of select logic ahead of the target multiplexer and the wide compares.
   * - release 1.2: read entry freed in the issue cycle
     - The rule of *Reads and the tracker*, as in the base. The grade keeps the lowest free read
       entry in flops, and with all 32 entries valid a select made from the valid bits takes the
       entry that the R port's ID heads in its place.
     - Review finding O1, as for the base.
   * - release 1.2: match bits on an apply
     - The region match bits load on an apply only while the request buffer holds a head. With no
       head, the next head loads them against the table that is then active.
     - Review finding V4: an apply before the first operation after reset loaded the bits from an
       entry never written, and ``axi_arid`` showed X while ``axi_arvalid`` was low.
   * - release 1.3: compare once
     - Each flag compares its block once, against the target that the registers give or, when the head after the
       edge comes from the request, against the request's block. For a pop that starts in the block below, a second
       equality per entry and, in the region table, the less-than of the same compare tree and an equality of the
       limit against the block below give the result, and a one-bit select picks it at the end.
     - The request-input patch held a second set of the region table's range compares and of the flags' equalities,
       6,500 to 8,000 cells. A form that selected the block below ahead of the compares missed the request inputs
       by 0.114 to 0.146 ns.
   * - reset status
     - The fabric side's synchronizer of the core reset status has no reset, as in the base.
     - The failing test of the base's change, which the grade's RTL failed as well.
   * - release 1.3: ROB flag groups
     - The ROB's valid, fault and last flags load by groups of eight slots, each group under one enable, so that
       synthesis gives each group a clock gate.
     - The power report of the closed layout had the 768 flags clocked in every cycle, at 6.4 uW each.
   * - release 1.3: shadow write from registers
     - A region table write reaches the shadow table one cycle after its request, from registers that load on a
       request. A copy to the active table at that edge, and the match bits' next table, take the shadow with that
       write merged in.
     - Synthesis kept the 960 shadow bits off clock gates, because their enable was decoded from the handshake's
       held words. Review finding SW1 gave the merged copy.

Release 1.3 ships the grade's 1.2 RTL (the patches above up to the release 1.2 ones) with the three release 1.3
patches, laid out from synthesis (run record *Implementation of the 150 MHz grade, release 1.3*). It passes the 1.2
testbench, and its whole sign-off gave SIGNOFF PASS on run r7, which closes review findings O1 and V4 for it; the
release run of 1.3 rebuilt that layout and gave SIGNOFF PASS on it again. The release 1.2 grade, which shipped its
release 1.1 layout, RTL and testbench, builds from the release 1.2 commit.

Mutants that survive the locked testbench on the grade's RTL are open. The testbench stays as
released, and each gets the run that would catch it when the testbench is extended. The rows below survived the
release 1.1 testbench on the grade's release 1.1 RTL. The 1.2 testbench adds runs aimed at the first
(``latency,id_choice``) and at apply cases (``regions,apply_cases``); the last two rows were not run again as
mutants against it. On the grade's 1.3 RTL, sign-off's mutants check caught every mutant it drew (30 of 30 and 20
of 20 of the control logic, release run of 1.3).

.. list-table::
   :header-rows: 1

   * - mutant
     - run that would catch it
   * - ``kept`` of the ID pair 5 and 15 stuck at 0 in the freed-ID choice (``more_after``), so that
       ID 15 never counts as having fewer accesses than ID 5 in a cycle that frees neither
     - Hold every response back until each normal ID of a direction has an access outstanding, ID 15
       one and every other ID, ID 5 among them, two. A further access to a new block with no free in
       that cycle must take ID 15 (rule 3 of *ID choice*).
   * - the head-flag patch's load of the region match bits on an apply while a pop waits at its
       second piece, left out (review case V2)
     - Apply a table that takes read permission from the block of a two-piece pop's second piece
       while it waits; every beat of that piece must fault and the first piece's must not.
   * - the same load on an apply at the edge where an operation enters the empty request buffer,
       left out (review case V3)
     - Sweep an apply across the edge at which an operation enters the empty buffer, with a table
       that changes the operation's region. An operation that enters at the copy edge issues after
       it and must follow the new table.

Base revision, release 1.4
--------------------------

Release 1.4 lays the base's 1.2 RTL with the three release 1.4 patches above out again from synthesis (run record
*Implementation of the 137 MHz revisions, release 1.4*). Pins keep the places of release 1.2, and the ECO revision's
pin move starts from this layout with its pins at the same places. No port, cycle count or rate changes.

The shadow write of release 1.4 relies on one rule of the configuration handshake: the core side never starts a
configuration request in the cycle after the one that started the last. A read of the shadow table therefore never
comes in the cycle in which a write is still on its way to it, and an apply in that cycle takes the merged copy.
The base's proof of the patch proves the rule with both clocks and resets free.
