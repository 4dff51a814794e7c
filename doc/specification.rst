Johor-VLSU specification
========================

Johor-VLSU is the vector load-store unit of a radiation-tolerant payload processor. It connects the processor's vector register file to a 32 KiB scratchpad that is built for a 15-year geostationary mission, so every 32-bit element of the scratchpad is protected by a (39,32) SEC-DED code. The unit runs at 115.2 MHz in IHP SG13G2.

The scratchpad is eight banks. Each bank is a 512x64 data macro (RM_IHPSG13_1P_512x64_c2_bm_bist) and a 512x16 check macro (RM_IHPSG13_1P_512x16_c2_bm_bist), so a bank word holds two elements and their two 7-bit check fields. Two banks form one hardened partition (``vlsu_part``), and the top (``vlsu_top``) places four identical partitions (``u_part0`` to ``u_part3``) above a strip that holds the rest of the logic.

The unit has four ports:

* a vector port on ``clk`` that takes unit-stride, strided and indexed loads and stores of eight 32-bit elements, with 256-bit store and load data,
* a 128-bit DMA port on ``clk`` through which the system DMA fills and drains the scratchpad,
* a 32-bit AXI4-Lite port on ``ctl_clk`` (57.6 MHz) for configuration, counters and the error log,
* an IEEE 1149.1 TAP on ``tck`` that runs the memory BIST over all sixteen macros.

Reads correct single errors inline and write the corrected half back. Double errors are returned as faults and logged. A scrubber reads every word in the background at a programmed interval. Every port signal, register and handshake is defined in the `interface document <interface.rst>`__.

Size
----

The store-and-replay queue moves the partition's size most. Its depth may be set from 4 to 12 entries per bank, and throughput holds across that range. Trial synthesis of the partition (Yosys, typical library, macros as black boxes) gave these sizes.

=====================  =====  =====  =====
``QUEUE_DEPTH``        4      8      12
=====================  =====  =====  =====
mapped cells           4,481  7,606  9,685
=====================  =====  =====  =====

``QUEUE_DEPTH`` (in ``vlsu_pkg``) is 12, because that size comes nearest the planned 16,000 cells. The flow's synthesis (ORFS at the slow corner) then gave the following counts.

=============================  ========  ==================================  ======================================
item                           planned   synthesized                         synthesis
=============================  ========  ==================================  ======================================
partition (``vlsu_part``)      16,000    13,381                              slow corner, buffers included
top logic (``vlsu_top``)       15,000    27,000 logic cells, about 60,000    slow corner, the flow's speed script,
                                         with buffers                        partitions as black boxes
unique                         31,000    about 73,000                        partition and top, buffers included
4 partitions and top           79,000    about 114,000                       buffers included
SRAM macros                    16        16
=============================  ========  ==================================  ======================================

The top is larger than planned, mostly in the load buffer's landing queues and lane selection and in the crossbar's byte merge. The flow's area script gave 45,000 logic cells, because it duplicates logic in these wide selection trees, so the speed script is used.

Address map
-----------

A byte address has 15 bits and every access is one 32-bit element, so address bits 1:0 are ignored. All address arithmetic wraps modulo 2^15 bytes.

==============  ================  =====  ======================================
field           bits              width  meaning
==============  ================  =====  ======================================
element ``e``   ``addr[14:2]``    13     element index
word ``w``      ``e[12:1]``       12     64-bit bank word
bank ``b``      ``w[2:0]``        3      bank
row             ``w[11:3]``       9      macro address
half            ``e[0]``          1      0 for data bits 31:0, 1 for bits 63:32
==============  ================  =====  ======================================

An element index is therefore ``{row, bank, half}``. Bank ``b`` is local bank ``b / 4`` of partition ``b % 4``, so partition ``p`` holds banks ``p`` and ``p + 4``.

An aligned unit-stride command (``addr[4:0] == 0``) touches four consecutive words in four banks, and lanes ``2p`` and ``2p + 1`` reach partition ``p``. Successive aligned commands alternate between banks 0 to 3 and banks 4 to 7, so every partition is busy in every cycle and each bank is free in every other cycle. An unaligned unit-stride command touches five banks. Strided and indexed commands can put several lanes on one bank, and these are served one row per cycle. A DMA beat moves four elements, which are two adjacent words in two banks (banks 0 and 1, 2 and 3, 4 and 5, or 6 and 7) of one row.

Units
-----

=====================  ======================  ==========  ============================================================
unit                   module                  level       function
=====================  ======================  ==========  ============================================================
command port           ``vlsu_cmd_port``       top         registers the command and store data at the south pins
lane address gen.      ``vlsu_lane_agen``      top         lane address to bank, row and half
request crossbar       ``vlsu_xbar_req``       top         lanes, DMA and scrubber to eight bank channels, priority,
                                                           credits, merge of store lanes
return network         ``vlsu_xbar_rsp``       top         bank responses to lane positions and to the DMA port
load buffer            ``vlsu_load_buffer``    top         8 order entries, a 5-entry landing queue per bank, head
                                                           load gathered in the load data register, returns loads
                                                           in command order
DMA port               ``vlsu_dma_port``       top         beats to bank words, 8-entry in-order read return buffer
scrubber               ``vlsu_scrubber``       top         walks all 4,096 words at a programmed interval
error collector        ``vlsu_error_collect``  top         turns bank responses into log records and counts
registers              ``vlsu_regs``           top         AXI4-Lite slave on ``ctl_clk``, error log FIFO, ``err_irq``
TAP                    ``vlsu_tap``            top         1149.1 controller on ``tck``, IDCODE, BYPASS, BIST access
memory BIST            ``vlsu_mbist``          top         March C- over all sixteen macros in parallel
bank                   ``vlsu_bank``           partition   queue, macro access, ECC pipeline, write-back,
                                                           read-modify-write
queue                  ``vlsu_bank_queue``     partition   ``QUEUE_DEPTH`` entries per bank, in order
ECC                    ``vlsu_ecc_encode``,    partition   check field encoding, syndrome, correction, byte merge
                       ``vlsu_ecc_decode``
BIST collar            ``vlsu_bist_collar``    partition   one per macro, compares read data, sticky fail bit
SRAM wrappers          ``vlsu_sram_data``,     partition   the two macros
                       ``vlsu_sram_check``
kit cell wrappers      ``vlsu_clock_gate``,    both        the only instances of kit standard cells
                       ``vlsu_sync``,
                       ``vlsu_reset_sync``
=====================  ======================  ==========  ============================================================

Pipeline and latency
--------------------

A load without a bank conflict passes seven register edges. Edge E0 is the rising edge of ``clk`` at which the command handshake takes place.

====  =============================================================================  =========
edge  load without a bank conflict                                                   level
====  =============================================================================  =========
E0    command and store data captured at the south pins                              top
E1    lane addresses, banks and rows registered                                      top
E2    request registered at the partition pins                                       partition
E3    queue bypassed, address, controls and write data clocked into the macros       partition
E4    macro data registered at the macro pins                                        partition
E5    syndrome, correction and byte merge, result registered at the partition pins,  partition
      with a second copy of the word for the write-back
E6    result written into its bank's landing queue, or for the head load directly    top
      into the ``vec_ld_data`` register
====  =============================================================================  =========

The command is accepted at the end of cycle 0. Edge E*n* ends cycle *n*, so the load data register is written at the end of cycle 6 and ``vec_ld_valid`` is high with the data in cycle 7. Load-to-use is therefore 7 cycles, which is the required bound. No stage can be added on the load path, and the two crossings of the die (E1 to E2 and E5 to E6) must each close in one cycle. A bank queue that an earlier stall has left non-empty counts as a bank conflict, because the request then waits behind it.

The macro's clock-to-output at the slow corner is 6.4 to 6.7 ns in its Liberty model. Of the 8.68 ns cycle, the 0.25 ns setup uncertainty and 5% OCV on the macro path (0.34 ns) leave about 1.4 ns for the wire and the setup of the E4 register, so nothing but a wire may sit between ``A_DOUT`` and E4. Syndrome, correction and byte merge fit in the following cycle (E4 to E5). The E5 result is registered twice, once for the ``rsp_rdata`` pins and once for the write-back at E6, so that each register can be placed near its own load.

Unit-stride traffic sustains eight elements per cycle, so a 64-element vector takes eight cycles plus the load-to-use latency.

Bank operations
~~~~~~~~~~~~~~~

==========================  ===================================================  ===========
operation                   macro access                                         bank cycles
==========================  ===================================================  ===========
read                        read at E3                                           1
read with a single error    read at E3, corrected half written back at E6        2
full-half write             write at E3, check field encoded in the partition    1
partial write (RMW)         read at E3, merge at E5, write at E6, bank closed    4
                            from E4 through E6
==========================  ===================================================  ===========

A half written with all four byte strobes set is a full-half write. A half with some strobes set is a partial write, which is a read-modify-write of that half. A DMA partial write is charged the same four bank cycles.

A request arriving at E2 bypasses the queue only when the queue is empty and the bank is free. Otherwise the queue head is issued, if the bank is free, and the arriving request is appended, so requests are issued in arrival order. The bank is busy at an E3 edge, and issues nothing, when a read-modify-write was issued at one of the three edges before, or when the request issued three edges before writes a half back at this edge. The waiting requests are then replayed from the queue in their order. A request leaves E2 or the queue only into E3, and the E2 register and the queue together never hold more than ``QUEUE_DEPTH`` requests, so the queue cannot overflow.

Error-correcting code
---------------------

Every element carries the minimum-depth (39,32) SEC-DED code named in *Yield Enhancement Considerations for a Single-Chip Multiprocessor System with Embedded DRAM*, Section 4.2 (Application of Error Correcting Code). The matrix used here is an odd-weight-column (Hsiao) matrix. Every data column has weight 3, the 32 columns are distinct, and the rows have weights 13, 13, 14, 14, 14, 14 and 14.

The parity check matrix is ``H = [D | I7]``. Check bit ``c[i]`` is the XOR of the data bits ``d[j]`` that are marked 1 in row ``i`` of ``D`` below, and the seven check bits form the identity part. Row ``i`` is ``ECC_ROW[32*i +: 32]`` of ``vlsu_pkg``, with data bit ``j`` at bit ``j`` of that word.

===== == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == ===========
check 0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 row (hex)
===== == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == ===========
c0    1  1  1  1  1  1  1  1  1  1  1  1  1  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0000_1fff
c1    1  1  1  0  0  0  0  0  0  0  0  0  0  1  1  1  1  1  1  1  1  1  1  0  0  0  0  0  0  0  0  0  007f_e007
c2    0  0  0  1  1  1  1  0  0  0  0  0  0  1  1  1  1  0  0  0  0  0  0  1  1  1  1  1  1  0  0  0  1f81_e078
c3    0  0  0  1  0  0  0  1  1  1  0  0  0  1  0  0  0  1  1  1  0  0  0  1  1  1  0  0  0  1  1  1  e38e_2388
c4    1  0  0  0  1  0  0  1  0  0  1  1  0  0  1  0  0  1  0  0  1  1  0  1  0  0  1  1  0  1  1  0  6cb2_4c91
c5    0  1  0  0  0  1  0  0  1  0  1  0  1  0  0  1  0  0  1  0  1  0  1  0  1  0  1  0  1  1  0  1  b554_9522
c6    0  0  1  0  0  0  1  0  0  1  0  1  1  0  0  0  1  0  0  1  0  1  1  0  0  1  0  1  1  0  1  1  da69_1a44
===== == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == == ===========

The check macro holds the check field of half 0 in bits 6:0 and that of half 1 in bits 14:8, with ``c[i]`` at bit ``i`` of its field. Bits 7 and 15 are written as zero. The all-zero word with all-zero check fields is a valid codeword.

The syndrome ``s`` of a half is the stored check field XOR the check field recomputed from the stored data. It is decoded as follows.

=================================================  ==============================  ===========================
syndrome                                           meaning                         result
=================================================  ==============================  ===========================
zero                                               no error                        data as stored
equal to column ``j`` of ``D`` (weight 3)          error in data bit ``j``         bit ``j`` inverted, single
weight 1                                           error in a check bit            data as stored, single
any other value (weight 2, 4, 5, 6 or 7, or one    uncorrectable                   double
of the three unused weight-3 values 0x07, 0x0b,
0x70)
=================================================  ==============================  ===========================

A single result is corrected and reported for logging, and a double result is reported as a fault.

Errors are injected for test through the ECC_INJECT register. While it is armed, every half written by a request issued in the first cycle in which any write request is issued has its check field XORed with the 7-bit mask, and the register then disarms. A mask of weight 1 gives a check-bit single error and a mask of weight 2 gives a double error. Note that a mask equal to a data column is decoded as an error in that data bit, so the next read returns that bit inverted and reports a single error. To hit exactly one element, the testbench arms the mask and then issues one single-lane store with no other write traffic.

Arbitration
-----------

Each of the eight bank channels is arbitrated in every cycle. It has three requesters:

* the vector command at E1, where all pending lanes on the bank that share the row of the lowest pending lane on that bank form one request (a load request only while the bank's landing queue has a free entry),
* the DMA port's current word for the bank,
* the scrubber's current word.

A DMA or scrub request is aged once it has waited 8 cycles. The channel grants in this order: an aged DMA request, an aged scrub request, the vector command, the scrub request and the DMA request. An aged request therefore takes the bank's next slot, and the vector lanes for that bank wait one cycle.

The scrubber goes ahead of DMA in a slot that the vector command leaves free, because it walks the banks in turn. After one grant it wants another bank, so a DMA word loses at most one free slot to it and neither request ages beside an aligned vector stream. With DMA ahead of the scrubber, random DMA beats could keep the scrubber from its bank until its request aged and took a slot from an aligned stream (finding V1 of the `design review <design_review.rst>`__).

A request is sent only while the bank has a credit. The top holds ``QUEUE_DEPTH`` credits per bank after reset and gets one back for every request that leaves the partition's E2 register or queue into the macro pipeline.

A vector command leaves E1 when all of its lanes are issued, and the next command waits behind it. Lanes on one bank in different rows are therefore issued one row per cycle, lowest lane first. DMA beats are issued in acceptance order, and both words of a beat are issued before any word of the next beat. The two words of one beat go to their banks independently and may be issued in different cycles.

An aligned (32-byte) unit-stride stream leaves each bank free in every other cycle, so it sustains eight elements per cycle with DMA streaming and the scrubber at its shortest interval. An unaligned or stride-2 stream keeps some bank busy in every cycle, and that bank gives at most one cycle in nine to aged DMA and scrub requests. The measured rates are listed under Verification.

Load buffer
-----------

The load buffer returns loads in command order. Each of its eight order entries holds one load from E1 until the load is complete in the load data register, with the lanes that the load expects and the bank and half that each lane reads. A load moves to E1 only while an order entry is free. Each bank has a five-entry landing queue for its load responses. A bank answers in issue order, so a response waits in its bank's landing queue until its load is the head.

The head load is gathered lane by lane in the ``vec_ld_data`` register, from the heads of the landing queues and from responses arriving in the same cycle, and ``vec_ld_valid`` rises when its last lane is in. At the handshake edge the register takes the next load in the same way, so loads leave back to back. The head's lanes are also held sorted by bank, and the head is complete once each bank has offered every lane that it still owes. Vector requests reach each bank in command order, so while the head still misses a lane of a bank, that bank's next load response is the head's, and completion needs no slot compare. An assertion checks this in every run. A lane that is not yet gathered is written in every cycle in which the output is free, and its value counts from the cycle in which its response is taken, so the lane's clock gate is enabled from registers and ``vec_ld_ready`` alone. Lanes that the load does not access (masked lanes) hold data 0 and fault 0. A landing entry likewise takes every response at its write pointer, also one that passes straight to the head. While ``vec_ld_valid`` is low, ``vec_ld_data`` and ``vec_ld_fault`` carry no meaning.

A load lane is issued to a bank only while that bank's landing queue has a free entry. An entry is in use from the lane's issue until the cycle after its response is taken, which is five cycles when the data is taken at once, so five entries let a bank take a load lane in every cycle. While ``vec_ld_ready`` is low the landing queues fill, and a command can then wait at E1 until older load data is taken. Commands leave E1 in order, so a store behind such a load also waits, and its ``vec_st_done`` then depends on ``vec_ld_ready``. No data is lost and no deadlock arises inside the unit, because the head load's responses bypass the landing queues.

Ordering and replay
-------------------

Each bank queue is in order, so requests take effect on a bank in the order in which they were issued to it. The load buffer reassembles lanes that return from different banks in different cycles, and loads are returned in command order. The DMA read return buffer does the same for DMA reads.

Lanes of one command take effect in lane order. Two enabled store lanes that hit one element always share a row and so form one request, and the request crossbar merges them byte by byte. Each byte ends up with the value of the highest lane whose strobe for that byte is set. The merged strobes decide between a full-half write and a read-modify-write.

The bank pipeline reads a half at E3 and may write it at E6. Three rules keep the data right in that window:

* Read-modify-write window. A read-modify-write closes its bank from E4 through E6, so no other request reads or writes the bank before the merged word is written. Two partial stores to one word, or a partial store and a load, therefore see each other's data in issue order.
* Write-back drop. A write-back of a half is dropped when any younger write of that half (a full-half write or a read-modify-write) was issued between the read and the write-back. A full-half write has replaced the word. A read-modify-write writes the corrected half with its own bytes merged, or it finds a double error and keeps it, which the write-back must not then overwrite with the old clean word.
* Single write-back. A read or read-modify-write of a half neither reports a single error in it nor writes it back when an access issued one or two edges earlier read the same half, found a single error there, and no write of the half (store, read-modify-write or write-back) took place between the two issues. It still corrects the data inline. One upset therefore gives one log record and one write-back, however many reads see it. A read that finds an error after an older write-back of the half has been performed sees a new upset, which is reported and written back.

A read that finds a double error returns the lane (or the DMA word) with its fault bit set and never writes back. When the read of a read-modify-write finds a double error, the write of that half is suppressed, so the half keeps its error and later reads still fault, and the store is logged as faulted.

Between ports, order is free until the completion pulse and guaranteed after it. ``vec_st_done`` pulses once for every store command, in command order, when all of its lanes are held in the bank queues. ``dma_wr_done`` pulses once for every DMA write beat, in acceptance order, when both of its words are held in the bank queues. Every access accepted on either port after the pulse is ordered after that write. An access accepted on the other port before the pulse may see each element either before or after the write. Within one port the order is the command order.

Scrub reads are free relative to everything. They change no data except by the write-back of a corrected half, and that write-back is dropped by the rule above when a younger write to the half got in first.

The outcome at the ports for each case in which requests meet on one element or resource is listed in the `interface document <interface.rst>`__.

Errors and logging
------------------

The error collector in the core domain takes the response channels of all eight banks. Each response can carry one event per half:

============================  ========================  ==========================
bank response                 log record kind           counter
============================  ========================  ==========================
single error reported         ``KIND_CORRECTED`` (1)    corrected count
double error on a read        ``KIND_READ_DOUBLE`` (2)  uncorrectable count
double error on an RMW read   ``KIND_RMW_DOUBLE`` (3)   uncorrectable count
============================  ========================  ==========================

A record is 18 bits: kind (3 bits), source (2 bits: 0 vector, 1 DMA, 2 scrubber) and element index (13 bits). Every event is counted in one of two 16-bit saturating counters, so a burst of errors is always reflected in the counts.

Double-error records are never reduced to a count. The collector keeps one pending double record for each half of each bank (16 slots) and drains them into the log ahead of single records, in a fixed order. Single records share one pending slot, and a single that arrives while that slot is occupied is only counted. A new double for an occupied slot, or a single that is only counted, sets the sticky overflow bit. One unit-stride load can raise eight double errors in one cycle, and all eight are logged.

Records pass to the register block with a valid/ready handshake in the core domain. The log is a 16-entry FIFO that software pops through ERR_LOG. While the log is full, or while the control domain is in reset, records wait in the collector. ``err_irq`` is high while interrupts are enabled and the log is not empty or the overflow bit is set.

Scrubbing
---------

When ``CTRL.scrub_enable`` is set, the scrubber walks words 0 to 4,095 in order and reads both halves of each. A new scrub request is raised ``SCRUB_INTERVAL + 1`` cycles after the previous one was issued, and one request at a time is outstanding at the crossbar. Errors found are corrected, written back and logged by the banks like any others, with source scrubber. The scrubber is paused while the memory BIST holds the ports.

=====================  =====================  =====================  ==========
SCRUB_INTERVAL         cycles per word        cycles per pass        pass time
=====================  =====================  =====================  ==========
0 (shortest)           1 (when slots allow)   4,096                  35.6 us
0x03FF (reset value)   1,024                  4,194,304              36.4 ms
0xFFFF                 65,536                 268,435,456            2.33 s
=====================  =====================  =====================  ==========

SCRUB_STATUS gives the next word and the number of completed passes.

Clocks, resets and modes
------------------------

=============  ==========  ===========  ===================================================
clock          frequency   period       source
=============  ==========  ===========  ===================================================
``clk``        115.2 MHz   8.68 ns      port, four times the instrument's 28.8 MS/s
``ctl_clk``    57.6 MHz    17.36 ns     ``clk`` gated by ``vlsu_clock_gate`` with
                                        ``ctl_clk_en``
``tck``        10 MHz      100 ns       port, asynchronous to ``clk``
``clk``        25 MHz      40 ns        scan shift
=============  ==========  ===========  ===================================================

``ctl_clk`` is made at the root of the ``clk`` tree, so the two share one root and paths between them are timed as synchronous. The chip's clock controller drives ``ctl_clk_en`` high in exactly every other core cycle, and ``ctl_clk`` rises at the ``clk`` edge that ends a cycle with ``ctl_clk_en`` high. The AXI4-Lite master takes the phase of its own 57.6 MHz clock from the same controller. Because a ``ctl_clk`` value lasts two core cycles, signals that cross between the two domains use a handshake or are qualified by the control-clock phase. ``tck`` signals reach the core through two-flop synchronizers (``vlsu_sync``) or through quasi-static registers that are read only while their source is stopped.

Resets
~~~~~~

The resets are ``rst_n`` (core), ``ctl_rst_n`` (control) and ``trst_n`` (TAP), all active low. Both the assertion and the release of ``rst_n`` and ``ctl_rst_n`` pass a two-flop ``vlsu_reset_sync``. The core domain enters reset at the second ``clk`` edge after ``rst_n`` falls and leaves it at the second edge after ``rst_n`` rises, and the control domain does the same on ``ctl_clk``. Every register that reaches a macro input therefore changes only on a clock edge, and a data macro can never write while its check macro does not. The partition registers the synchronized core reset once more at its pin. The core-side configuration registers are held by a copy of ``ctl_rst_n`` synchronized to ``clk``. ``trst_n`` is the asynchronous reset of the TAP flops, as IEEE 1149.1 requires. The scratchpad keeps its contents through every reset alone, except that a BIST cut short leaves it undefined.

No port accepts a transfer while the logic behind it is in reset. Each reset alone has the effects below.

===============  =====================================================  ======================================================
reset            own domain                                             other domains
===============  =====================================================  ======================================================
``rst_n``        ``vec_cmd_ready``, ``dma_req_ready`` and every valid   AXI4-Lite traffic goes on and configuration is kept.
                 output low. Every request in flight is discarded       The TAP is not affected. A running BIST ends without
                 without a response, including transfers accepted in    done, and its result is lost.
                 the two cycles before the synchronized assertion.
                 Each element holds its value from before or after
                 any store that was in flight, never a mix, and never
                 an error that was not there before.
``ctl_rst_n``    AXI4-Lite ready and response valid outputs low,        Vector and DMA traffic goes on. Error records wait in
                 ``err_irq`` low, configuration back to its reset       the collector and the counters are kept. The scrubber
                 values, ECC injection disarmed, the log emptied. An    stops after its outstanding request because
                 AXI4-Lite transfer in flight gets no response.         ``scrub_enable`` returns to 0.
``trst_n``       TAP in Test-Logic-Reset with IDCODE selected.          A running BIST is aborted through the synchronized
                                                                        abort, and the ports reopen. Memory contents are then
                                                                        undefined. Without a running BIST, core and control
                                                                        traffic is not affected.
===============  =====================================================  ======================================================

After a reset is released, the first transfer that a port accepts is served normally.

Modes
~~~~~

=========  ======================  =================================================================
mode       clocks                  what is timed
=========  ======================  =================================================================
``func``   ``clk``, ``ctl_clk``,   every functional path and the TAP
           ``tck``
``shift``  ``clk`` at 40 ns,       scan shift with ``scan_en`` and ``test_mode`` high and every
           ``tck``                 clock gate open
``mbist``  ``clk``, ``tck``        the BIST controller, the macros' BIST ports and the TAP
=========  ======================  =================================================================

Scan
----

Every flop on ``clk`` and ``ctl_clk`` is a scan flop, and every clock gate is held open by its test enable in scan mode. In ``test_mode`` each reset synchronizer passes its raw reset pin, which is held inactive during shift, so shifted data never reaches a reset net. The TAP flops are left out of the chains because they select the test modes.

The top has eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. Each partition has four chains on its own scan ports, and the top strings the sixteen partition chains and its own segments into its eight chains of about equal length. In the RTL, ``scan_out`` is tied to 0 at both levels and partition ``p``'s ``scan_in[j]`` is driven from the top's ``scan_in[2p + j/2]``. The chains are inserted and stitched by OpenROAD and proved by a shift simulation through every chain on the final netlists.

Memory BIST
-----------

The TAP starts and aborts the test and reads done, running and the sixteen fail bits. Start and abort cross from ``tck`` to ``clk`` by request and acknowledge handshakes through two-flop synchronizers. The fail bits are read only while the controller is stopped.

On start the controller runs the following steps:

#. Raise ``bist_hold``, which lowers ``vec_cmd_ready`` and ``dma_req_ready`` and pauses the scrubber.
#. Wait until the bank queues, the load buffer, the DMA return buffer and all write-backs are empty (the top and all partitions idle) for 8 consecutive cycles. Transfers accepted before the hold are completed normally, so the drain also waits for their load and DMA read data to be taken. If the datapath never becomes idle, the controller waits indefinitely, and an abort still ends the test.
#. Keep every macro enable low for one cycle, raise ``bist_en``, and keep the enables low for the cycle after.
#. Run March C- on all sixteen macros in parallel, with a checkerboard background first and the solid background last.
#. Lower the enables for one cycle, drop ``bist_en``, keep the enables low for one more cycle, set done and release the hold one cycle later.

March C- has ten operations per word: a write, two read-write pairs in ascending order, two read-write pairs in descending order and a final read. Both macro types have 512 words, so one background takes 10 x 512 = 5,120 cycles and two take 10,240. The drain, the enable rule and the pipeline add a few tens of cycles, for about 10,280 ``clk`` cycles in all. The limit is 50,000 cycles, which leaves a factor of 4.9 over the 10,281 cycles that testbench run ``bist`` measured.

The controller broadcasts address, operation and background to all sixteen macros through one register stage at each partition's pins. Each macro's collar compares the E4 data register with the expected word one cycle after the read, because the macro's clock-to-output leaves no time for a compare in the read cycle, and keeps a sticky fail bit. Because the solid background runs last and ends with a write of zeros, every word is left as the all-zero codeword and normal traffic can resume without errors. ``A_BIST_EN`` changes only with ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the cycle after, as the macro datasheet requires, and the SRAM wrappers assert this rule. ``A_DLY`` is tied to 1.

An abort, from the TAP or from ``trst_n``, ends the march at the next step with the same enable rule and leaves the memory contents undefined, so software must rewrite the scratchpad. ``rst_n`` also ends a running test.

Floorplan
---------

Partition
~~~~~~~~~

The macros are never rotated, because their signal pins are on Metal2 along one long edge and their supply pins run upright on Metal4. The flops are replaced with scan flops before the outline is sized, so the 52% utilization counts them.

=========================================  ==========  ===================================
item                                       area (um2)  source
=========================================  ==========  ===================================
2 data macros, 784.48 x 191.34 um          300,205     LEF
2 check macros, 236.80 x 191.34 um         90,618      LEF
standard cells, scan flops included        338,482     synthesis at the slow corner
core at 52%                                1,402,510   (338,482 + 390,823) / 0.52
core as built, 1,061.28 x 1,323.00 um      1,404,073   floorplan
=========================================  ==========  ===================================

The core width is the largest of three values:

* a core of that area at 1.3:1, 1,039 um wide,
* bank 0's data and check macros side by side with a 40 um channel, 784.48 + 236.80 + 40 = 1,061.28 um,
* bank 1's data macro and the pin corridor, 784.48 + 2 x 20 + 476 x 0.48 = 1,052.96 um.

Bank 0's macros set the width, and the height follows from the area in whole rows (1,323.00 um, 1.247:1). With its margins the die is 1,070.88 um wide. The placement run of the partition (P2 in the run records) places it at 54.2% utilization.

=======================================  =================================================================
object in ``vlsu_part``                  place and orientation
=======================================  =================================================================
bank 0 data macro                        north edge at the west, R0, pins facing south
bank 0 check macro                       north edge at the east, R0, pins facing south, 40 um from the
                                         data macro
bank 1 data macro                        south edge at the west, MX, pins facing north
bank 1 check macro                       90 um above the west end of bank 1's data macro, R0, pins
                                         facing south across that band
bank read paths (data registers, ECC)    along each bank's pin edges
queues and request logic                 middle of the block
partition ports                          south edge, in the corridor east of bank 1's data macro
=======================================  =================================================================

Every macro has a 20 um keep-out, and a placement blockage leaves the channel between bank 0's macros to wires. Metal1 to Metal4 are blocked over the macros. The 90 um band between bank 1's macros holds bank 1's read registers and decoder.

The pin corridor runs from 20 um east of bank 1's data macro to 20 um short of the east edge, which is 1,061.28 - 784.48 - 40 = 236.80 um. Its 476 ports are spread evenly along it in order, each on the nearest 0.48 um track (0.50 um apart on average), alternately on Metal2 and Metal4, so neighbours on one layer are at least two tracks apart. Bank 1's request and response pins come first at the west end, then the clock, reset, BIST and scan pins, then bank 0's. Within each bank the request and response bits are grouped, with store and load data interleaved bit by bit, so the top's crossbar meets every byte lane in one place.

Top
~~~

The four partitions sit in a row along the north edge, 30 um apart, with their lower edge at y = 850.5 um. The row is 4 x 1,070.88 + 3 x 30 = 4,373.52 um wide, and the die is 4,414.08 x 2,207.52 um (2:1, the long edge south), which leaves about 20 um at each side. The strip below the partitions is about 850 um tall and holds the top's logic and the crossbar. Its rows stop 10 um below the partitions, so the channels stay plain. In the placement run of the top (T2 in the run records) the top's logic fills 22% of the strip, and the rest is left to the crossbar's routing.

The south edge holds the command pins at the west end, then vector lanes 0 to 7 from west to east, each lane in a 280 um span below its partition (lane pair ``p`` below partition ``p``) with its load and store bits interleaved, and then the DMA port below partition 3. The common aligned traffic therefore runs straight north. These are 1,018 pins (727 vector, 291 DMA), alternately on Metal2 and Metal4. AXI4-Lite, the TAP, scan, the clock, the resets and ``ctl_clk_en`` are on the east edge, and the north edge has no signal pins. The top routes signals on Metal2 to TopMetal1, and TopMetal2 carries only supply.

Clocking
--------

``clk`` enters on the east edge, and ``ctl_clk`` is gated from it at the root, so the two domains are balanced as one tree. Every partition port is driven and captured by a register beside its pin, so the crossbar has a whole cycle across the die. The clock trunks above the last buffer level are routed with double width and double spacing under the reliability plan. On Metal5 (0.20 um wire, 0.21 um space, 0.42 um pitch) such a trunk is 0.40 um wide with 0.42 um on each side, so it takes three routing tracks where a signal takes one. The trunks compete with the crossbar for the same upper-layer tracks.

Power grid
----------

======================  ====================================================================  ================
level                   rails and straps                                                      IR drop budget
======================  ====================================================================  ================
partition               Metal1 rails, Metal5 straps across the macros' Metal4 supply pins,    0.6%
                        TopMetal1 strap pairs every 90 um that are the block's supply pins
top                     TopMetal2 straps across the die, TopMetal1 straps in the channels,    1.0%
                        in the strip, and in the slots that the partitions leave free
======================  ====================================================================  ================

The specification allows 2% static drop per rail at 1.25 times the peak workload's power. The drop is linear in current, so this is 2 / 1.25 = 1.6% at the peak power that signoff simulates. The drops of the two levels add, and the limit is split into 0.6% for the partition and 1.0% for the top. The split is locked. The top's IR run sees a partition only at its pins, so the top's own straps must carry the current to the south strip. Every partition therefore leaves a 78 um TopMetal1 slot between its strap pairs, where the top's vertical straps pass from the north taps to the strip.

Supply enters at five taps per rail on TopMetal2 along the north edge, where the chip's straps run. The south strip is farthest from the taps and holds the busiest logic, so IR drop and strap current density bind there.

Every power strap and via is held to 60% of the technology LEF's ``DCCURRENTDENSITY`` at 1.25 times peak power, which is the reliability plan's derating for 15 years at 125 C junction. At the simulated peak this is 0.6 / 1.25 = 48% of the LEF value.

==========  ==================  ===============================
layer       LEF DC limit        limit at simulated peak (48%)
==========  ==================  ===============================
Metal1      1 mA/um             0.48 mA/um
Metal5      2 mA/um             0.96 mA/um
TopMetal1   15 mA/um            7.2 mA/um
TopMetal2   16 mA/um            7.68 mA/um
==========  ==================  ===============================

Each tap on TopMetal2 needs I / (5 x 7.68 mA/um) of width for a rail current I if the five taps share it evenly, which is 2.6 um for every 100 mA. The rail current is known only once the ``workload`` run gives the peak power.

Electromigration is checked by the project's own script on signoff's IR current files. A check at each level alone misses current that the top drives through the partitions' TopMetal1 straps, because the top's run sees a partition only at its pins. The electromigration check is therefore run on one merged grid of the top and all four partitions. This run is planned for the first full layout pass and has not been run yet.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast corners. The clock uncertainty is 0.25 ns for setup and 0.05 ns for hold.

=============  ===========  ======================  =======================================
port group     clock        input and output delay  reason
=============  ===========  ======================  =======================================
``vec_*``      ``clk``      3.5 ns                  the neighbor is adjacent
``dma_*``      ``clk``      4.3 ns
``axi_*``      ``ctl_clk``  8.7 ns
``jtag_*``     ``tck``      45 ns
=============  ===========  ======================  =======================================

The budgets of ``ctl_clk_en`` and ``err_irq`` are set in the project's constraints. Every port of ``vlsu_part`` has 6.1 ns input and output delay on ``clk``, which is 70% of the cycle and is left to the top's crossbar between the strip and the partition's pins.

Verification
------------

The self-checking testbench drives the top from this specification and reaches single and double errors through the ECC_INJECT register. It has twelve runs (``ordering`` and ``reset_core`` also run with a second seed), and all twelve pass in sign-off's testbench check (``signoff run --only bench``). Four runs go on, after a full reset, with a second test named by ``+then``, because sign-off takes twelve runs at most.

=================  ==========================================================================================
run                cases
=================  ==========================================================================================
``workload``       the peak workload: 512 aligned unit-stride loads and stores over every bank, random DMA
                   beats streaming and the scrubber at interval 0, checked for a stall, and the activity
                   for power
``latency``        load-to-use of aligned, unaligned, masked, strided and indexed loads, alone and back to
                   back, then ``counters``
``access``         lane masks, strides and indexes, store lanes merged on one element, a load held with
                   ``vec_ld_ready`` low ahead of a store, random traffic, and unaligned and stride-2 streams
                   beside DMA and the scrubber with the wait bound checked
``errors``         registers, single and double errors under loads, partial stores, DMA writes and DMA
                   reads, eight errors in one load, overlapping loads, masked lanes behind a faulting load,
                   scrub reads
``hazards``        the read-modify-write window, DMA reads under back-pressure over write-backs, stores
                   between a corrected read and its write-back, then ``dma_rmw``
``reset_core``     ``rst_n`` alone in mid-traffic, an access in the first cycle after it, read-back
``reset_control``  ``ctl_rst_n`` alone in mid-traffic with an AXI4-Lite read across it, the log and counters
                   after it
``reset_tap``      ``trst_n`` during a TAP scan in mid-traffic, IDCODE in the first cycle after it, then
                   ``tap_states``
``bist``           BIST started in mid-traffic, traffic after it, aborts by ``trst_n`` and by the TAP, then
                   ``bist_abort``
``ordering``       order at the completion pulses between the two ports, random traffic on both
``counters``       the uncorrectable-error counter held at 0xFFFF after 65,528 double errors, the
                   log's overflow bit, ERR_CLEAR read as zero and written with and without byte strobe 0
``dma_rmw``        DMA beats into a bank that partial stores keep busy with read-modify-writes
``tap_states``     instruction and data scans through Pause-IR, Pause-DR and Exit2, Capture straight to
                   Exit1, and a reset by five TMS ones from Pause-DR
``bist_abort``     BIST held waiting for idle ports and aborted, and eleven aborts one cycle apart around
                   the start of the march
=================  ==========================================================================================

=================================  ===========  ===============================  ===========
figure                             run          target                           measured
=================================  ===========  ===============================  ===========
``stream_elements_per_cycle``      workload     8                                8
``load_to_use_cycles``             latency      at most 7                        7
``unaligned_elements_per_cycle``   access                                        7.164
``stride2_elements_per_cycle``     access                                        7.218
``dma_write_wait_cycles``          access       idle-port wait plus 9            at most 10
``dma_read_wait_cycles``           access       idle-port wait plus 9            at most 15
``mbist_cycles``                   bist         at most 50,000                   10,281
=================================  ===========  ===============================  ===========

The DMA wait bound compares each beat beside an unaligned or stride-2 stream with the same beat beside an idle vector port. It allows the 8 cycles of ageing and one slot more.

Two Murphi models check the replay and ordering rules, ``model/vlsu_messages.m`` for the messages between lanes, banks and the load buffer, and ``model/vlsu_bank_pipeline.m`` for one bank's pipeline, cycle by cycle. They are run by ``make model`` and are described, with what they leave out, in ``model/README.rst``.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6b6961e. Its last changes came from the first layout of both levels (design review T2
and T3) and from a netlist simulation that starts registers at random (the SRAM wrappers' BIST rule is checked once
a reset has been seen). At that commit the top's bench reaches 100% of lines and 99.8% of branches and catches 28 of
30 mutants and 20 of 20 in control logic, and the partition's reaches 100% and 100% with 27 of 30 and 17 of 20.
Coverage runs in CI. A later change of the RTL is made as an ECO: a patch under ``eco/`` that make applies to a copy,
a script on the routed database, and a sign-off configuration of its own with a ``[frozen]`` table.

Model results
~~~~~~~~~~~~~

Both models pass under ``make model``. The message model covers two banks, two lanes, a queue depth of 2 and two entries in each of the load and return buffers, bounded to four vector commands and three DMA beats per run (11,370,824 states). It found nothing new, and it confirms that with the completion pulses given only once every word of a store is queued, a load accepted after the pulse never reaches its bank ahead of the store. The bank pipeline model covers one bank and one word of two halves of two bytes each, with a queue depth of 2 and up to two upsets (3,105,468 states, 214 s of the 300 s limit). The bank pipeline model settled the following rules, which are stated above, and each of its counterexamples is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - rule
     - counterexample that led to it
     - test
   * - A read-modify-write closes its bank from E4 through E6.
     - A partial store to a half, then a load of the word in the next cycle, returns the old word. Partial stores to byte 0 and then byte 1 of a half in consecutive cycles lose byte 0.
     - testbench run hazards
   * - A younger read-modify-write also drops a write-back.
     - A load finds a single error, and an upset makes it double. A partial store to the half reads the double and is suppressed, and the load's write-back then rewrites the old word clean, so a later load returns old data without a fault.
     - testbench runs hazards and errors
   * - The single write-back rule looks back two edges.
     - Two loads of one word, issued two edges apart over one single error. The second reads before the first's write-back and logs the error a second time.
     - testbench run errors
   * - The bank is busy at the edge of an older request's write-back.
     - The issue logic must see the write-back bits of the request at E5, not only read-modify-writes.
     - testbench runs errors and hazards
