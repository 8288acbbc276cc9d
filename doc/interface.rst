Interface of the load-store unit
================================

The unit ``lsu`` has three clock inputs' worth of ports: the pipeline and the AXI4 master run on
``clk_core``, the AHB-Lite slave on ``clk_fabric``, and scan shift runs both clocks at 25 MHz.
Every output comes straight from a register, except ``scan_out`` in shift mode.
Bus widths below are exact. Inputs that a port ignores (for example ``req_wdata`` of a load)
may take any value.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 137 MHz (7.30 ns)
   * - ``clk_fabric``
     - in
     - 1
     - fabric clock, 50 MHz (20.0 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core-domain reset, active low, asserted asynchronously
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric-domain reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizers, forces clock gates open with ``scan_en``
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs; chain 7 is on ``clk_fabric``
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, meaningful in shift mode only; outside it each shows the last flop of its
       chain

Request port (north, ``clk_core``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``req_valid``
     - in
     - 1
     - an operation is offered
   * - ``req_ready``
     - out
     - 1
     - the unit takes the operation at this edge when ``req_valid`` is high; from a register
   * - ``req_thread``
     - in
     - 2
     - hardware thread 0 to 3
   * - ``req_op``
     - in
     - 2
     - 0 load, 1 store, 2 push beat, 3 pop
   * - ``req_size``
     - in
     - 2
     - 0 byte, 1 halfword, 2 word, 3 doubleword (push beats only), ignored for pops
   * - ``req_signed``
     - in
     - 1
     - load result is sign-extended
   * - ``req_addr``
     - in
     - 32
     - byte address; for a pop, the frame top (stack pointer after the pop's adjustment)
   * - ``req_wdata``
     - in
     - 64
     - store data in the low bytes; a push beat's register at the lower address in bits 31:0
   * - ``req_rd``
     - in
     - 5
     - load destination register
   * - ``req_rlist``
     - in
     - 4
     - pop register list, Zcmp encoding 4 to 15
   * - ``req_last``
     - in
     - 1
     - last beat of a push sequence

Writeback port (north, ``clk_core``)
------------------------------------

There is no ready. Every output is a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``wb_valid``
     - out
     - 1
     - one writeback beat this cycle
   * - ``wb_thread``
     - out
     - 2
     - thread of the beat
   * - ``wb_we0``, ``wb_rd0``, ``wb_data0``
     - out
     - 1, 5, 32
     - first register write
   * - ``wb_we1``, ``wb_rd1``, ``wb_data1``
     - out
     - 1, 5, 32
     - second register write (pops only)
   * - ``wb_fault``
     - out
     - 1
     - the load or pop beat failed; no register is written
   * - ``wb_pop_done``
     - out
     - 1
     - last beat of a pop
   * - ``wb_store_error``
     - out
     - 1
     - a store of ``wb_store_error_thread`` failed; valid on its own, independent of ``wb_valid``
   * - ``wb_store_error_thread``
     - out
     - 2
     - thread of the failed store
   * - ``wb_stores_pending``
     - out
     - 4
     - per thread, high while the thread has a store that is accepted and not yet complete

AXI4 master (south, ``clk_core``)
---------------------------------

Standard AXI4 signals with the ``axi_`` prefix. Data is 64 bits, IDs are 4 bits.
The R and B channels (``axi_r*``, ``axi_b*``, 81 pins) have port registers with no logic in front.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - AW
     - ``axi_awvalid`` out, ``axi_awready`` in, ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``,
       ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awlock``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]`` out
   * - W
     - ``axi_wvalid`` out, ``axi_wready`` in, ``axi_wdata[63:0]``, ``axi_wstrb[7:0]``, ``axi_wlast`` out
   * - B
     - ``axi_bvalid`` in, ``axi_bready`` out, ``axi_bid[3:0]``, ``axi_bresp[1:0]`` in
   * - AR
     - ``axi_arvalid`` out, ``axi_arready`` in, ``axi_arid[3:0]``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arlock``, ``axi_arcache[3:0]``, ``axi_arprot[2:0]`` out
   * - R
     - ``axi_rvalid`` in, ``axi_rready`` out, ``axi_rid[3:0]``, ``axi_rdata[63:0]``, ``axi_rresp[1:0]``, ``axi_rlast`` in

AHB-Lite slave (west, ``clk_fabric``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address in the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - only 32-bit transfers (2) are supported
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, one cycle after the address phase
   * - ``ahb_hready``
     - in
     - 1
     - the previous transfer has ended on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave ends the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Configuration registers
-----------------------

All registers are 32 bits. Only 32-bit transfers (``ahb_hsize`` 2) are supported. A transfer of
any other size ends with ERROR and has no effect. An address that no register occupies reads 0,
ignores writes and answers OKAY with no wait state.
Fields not listed read 0. Writes to read-only registers are ignored and answer OKAY. When a
register write and a hardware event meet in one cycle, the write wins, so clearing a counter can
lose that cycle's event. ``ECC_LAST`` keeps an uncorrectable error ahead of a corrected one in the
same cycle, then the lowest array number. An ``INJECT`` with array 3 stays armed and flips nothing.
A write of 1 to ``CTRL.apply`` at the edge of a copy leaves a new copy pending. Core-side
registers answer after 5 to 7 wait states.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - side
     - access
     - fields
   * - 0x000
     - ID
     - fabric
     - RO
     - ``0x4c53_5501``
   * - 0x004
     - STATUS
     - fabric
     - RO
     - bit 0: core domain in reset
   * - 0x008
     - CTRL
     - core
     - RW
     - bit 0 ``apply``: write 1 to copy the shadow region table to the active one; reads 1 while
       the copy is pending. A write of 0 has no effect
   * - 0x010
     - INJECT
     - core
     - RW
     - bits 6:0 first bit position, bit 7 first enable, bits 14:8 second position, bit 15 second
       enable, bits 17:16 array (0 forwarding copy, 1 drain copy, 2 ROB), bit 31 ``armed``
       (cleared by hardware after the flip). A position past the array's codeword (80 to 127 for
       the store-buffer copies, 96 to 127 for the ROB) flips nothing, and the register still
       disarms at the next write. Two enabled positions that are equal flip that bit once
   * - 0x020, 0x024, 0x028
     - CORR_FWD, CORR_DRN, CORR_ROB
     - core
     - RW
     - corrected single-bit errors, 16 bits, saturating; a write clears
   * - 0x030, 0x034, 0x038
     - UNCORR_FWD, UNCORR_DRN, UNCORR_ROB
     - core
     - RW
     - uncorrectable errors, 16 bits, saturating; a write clears
   * - 0x040
     - STORE_ERRORS
     - core
     - RW
     - store-error reports, 16 bits, saturating; a write clears
   * - 0x044
     - ECC_LAST
     - core
     - RW
     - last ECC error: bits 7:0 row (entry * 8 + doubleword for the store-buffer copies,
       thread * 64 + slot for the ROB), bits 9:8 array, bit 10 uncorrectable, bit 31 valid; a
       write clears
   * - 0x100 + 16n
     - REGION_BASE(n)
     - core
     - RW
     - shadow base granule in bits 31:6
   * - 0x104 + 16n
     - REGION_LIMIT(n)
     - core
     - RW
     - shadow limit granule (inclusive) in bits 31:6
   * - 0x108 + 16n
     - REGION_CFG(n)
     - core
     - RW
     - shadow: bit 0 enable, bit 1 read, bit 2 write, bit 3 device, bits 7:4 fixed ID
   * - 0x200 + 16n, +4, +8
     - ACTIVE_BASE(n), ACTIVE_LIMIT(n), ACTIVE_CFG(n)
     - core
     - RO
     - the active table, same fields

AXI attributes
--------------

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``axlen``, ``axsize``, ``axaddr``
     - single load or store: 0, its size, its address; push piece or pop piece: beats - 1, 3, the
       first doubleword's address
   * - ``axburst``
     - 1 (INCR); no burst crosses a 64-byte block
   * - ``axcache``
     - 0 for device regions, 3 for normal memory
   * - ``axprot``, ``axlock``
     - 0
   * - ``wstrb``
     - the bytes that the entry wrote in that doubleword, by address lane

Meeting on one address or resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - store then load of the same bytes, same thread, consecutive cycles
     - the load forwards the store's data
   * - store then load of the same bytes, other thread
     - the load reads memory; whether it sees the store is free
   * - partial store then wider load, same thread
     - the load stalls until the store is complete, then reads memory
   * - two stores to one address, same thread
     - same ID, performed in issue order
   * - two stores to one address, two threads
     - sent in issue order (drain order); performed order free unless the IDs match
   * - load then store to one block, same thread
     - the store's AW waits for the load's last R beat
   * - B and last R beat free IDs in one cycle
     - both IDs are free for the issue in that cycle. A last R beat frees its ID when the ROB
       takes it, so a beat that waits in the R skid frees its ID and read entry in the cycle that
       it leaves the skid
   * - two store failures in one cycle, two threads
     - two reports in consecutive cycles
   * - two store failures of one thread, the second while the thread's bit waits in the
       pending-error set
     - one report. A failure after the bit is taken for a report gives a report of its own (with
       a B at edge h and no other thread waiting, the report shows in cycle h + 3)
   * - region apply under traffic
     - issue stalls (push beats of an open push aside) until tracker and store buffer are empty;
       operations issued before use the old table, later ones the new
   * - two AHB writes to the shadow table and an apply
     - the copy takes the shadow as it stands at the copy's edge
   * - forwarded load and ROB retire want writeback in one cycle
     - one goes, the other waits; the order between threads is free
   * - error injection armed and two writes to the array in one cycle
     - cannot happen: each array has one write port
