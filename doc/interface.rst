Johor-VLSU interface
====================

This document gives every port of ``vlsu_top`` and ``vlsu_part``, every register and every handshake, and the outcome wherever requests can meet on one element or resource. Signals are active high unless their name ends in ``_n``. The reset value of an output is its value while its own domain is in reset. Widths are in bits.

Vector port
-----------

==================  ====  =====  ======  =====  ==============================================================
port                dir   width  clock   reset  meaning
==================  ====  =====  ======  =====  ==============================================================
``vec_cmd_valid``   in    1      clk     input  a command is offered
``vec_cmd_ready``   out   1      clk     0      the unit takes a command, driven from a register
``vec_cmd_store``   in    1      clk     input  1 store, 0 load
``vec_cmd_mode``    in    2      clk     input  00 unit-stride, 01 strided, 10 and 11 indexed
``vec_cmd_addr``    in    15     clk     input  base byte address, bits 1:0 ignored
``vec_cmd_stride``  in    16     clk     input  signed byte stride (strided mode)
``vec_cmd_index``   in    128    clk     input  ``[16*l +: 16]`` unsigned byte offset of lane ``l`` (indexed
                                                mode)
``vec_cmd_mask``    in    8      clk     input  ``[l]`` lane ``l`` enabled
``vec_st_data``     in    256    clk     input  ``[32*l +: 32]`` store data of lane ``l``
``vec_st_strb``     in    32     clk     input  ``[4*l +: 4]`` byte strobes of lane ``l``
``vec_st_done``     out   1      clk     0      one-cycle pulse per store command, in command order
``vec_ld_valid``    out   1      clk     0      load data offered, driven from a register
``vec_ld_ready``    in    1      clk     input  the register file takes the load data
``vec_ld_data``     out   256    clk     any    ``[32*l +: 32]`` element of lane ``l``
``vec_ld_fault``    out   8      clk     0      ``[l]`` lane ``l`` had an uncorrectable error
==================  ====  =====  ======  =====  ==============================================================

A command is taken at a rising edge of ``clk`` at which ``vec_cmd_valid`` and ``vec_cmd_ready`` are both high. The command fields, and for a store the store data and strobes, are captured with it. Lane ``l`` addresses the element at:

* unit-stride: ``addr + 4*l``,
* strided: ``addr + l*stride``,
* indexed: ``addr + index[l]``,

modulo 2^15, with bits 1:0 ignored. A lane whose mask bit is 0 makes no bank access, and on a load it returns data 0 and fault 0. A store lane with all four strobes set writes its element, one with some strobes set writes those bytes (a read-modify-write in the bank), and one with none set makes no access.

Every load command returns exactly one beat on ``vec_ld_valid``, in command order. The beat is taken at a rising edge with ``vec_ld_valid`` and ``vec_ld_ready`` both high, and ``vec_ld_data`` and ``vec_ld_fault`` stay unchanged until then. When ``vec_ld_fault[l]`` is set, the data of lane ``l`` is undefined. The load buffer holds eight loads, and a further load waits before E1 until the oldest load is complete in the load data register. While ``vec_ld_ready`` is low, the port takes at most 11 loads (eight in the load buffer, one in the load data register and two in the command port), and fewer when a bank's landing queue is full. Without a bank conflict, ``vec_ld_valid`` is high with the data in the seventh cycle after the command (load-to-use 7).

``vec_st_done`` pulses once for every store command, in command order, when all of its lanes are held in the bank queues. A store command with no access still gets its pulse. Commands leave E1 in order, and a load lane leaves only while its bank has a free landing entry for the response, so ``vec_st_done`` can depend on ``vec_ld_ready`` (see where requests meet). Note that a register file that holds ``vec_ld_ready`` low until it sees ``vec_st_done`` of a younger store can stop the port.

Back-to-back aligned (``addr[4:0] == 0``) unit-stride commands, loads and stores mixed, are taken in every cycle without a stall while ``vec_ld_ready`` is high, full-element stores are used on data without errors, DMA streams and the scrubber runs at interval 0.

DMA port
--------

==================  ====  =====  ======  =====  ==============================================================
port                dir   width  clock   reset  meaning
==================  ====  =====  ======  =====  ==============================================================
``dma_req_valid``   in    1      clk     input  a beat is offered
``dma_req_ready``   out   1      clk     0      the unit takes a beat, driven from a register
``dma_req_write``   in    1      clk     input  1 write, 0 read
``dma_req_addr``    in    11     clk     input  ``[14:4]`` beat address, the beat is bytes ``{addr, 4'b0}`` to
                                                ``{addr, 4'hf}``
``dma_req_wdata``   in    128    clk     input  ``[32*i +: 32]`` element ``i`` of the beat
``dma_req_wstrb``   in    16     clk     input  ``[4*i +: 4]`` byte strobes of element ``i``
``dma_wr_done``     out   1      clk     0      one-cycle pulse per write beat, in acceptance order
``dma_rsp_valid``   out   1      clk     0      read data offered
``dma_rsp_ready``   in    1      clk     input  the DMA takes the read data
``dma_rsp_rdata``   out   128    clk     any    ``[32*i +: 32]`` element ``i`` of the beat
``dma_rsp_fault``   out   2      clk     0      ``[j]`` word ``j`` (elements ``2j`` and ``2j + 1``) had an
                                                uncorrectable error in either element
==================  ====  =====  ======  =====  ==============================================================

A beat is taken at a rising edge with ``dma_req_valid`` and ``dma_req_ready`` both high. Beat ``k`` holds elements ``4k`` to ``4k + 3``, which are word ``2k`` (elements 0 and 1 of the beat) and word ``2k + 1`` (elements 2 and 3), in adjacent banks of one row. The strobes of each element follow the rules of the vector lanes.

Read data returns in request order and is taken at a rising edge with ``dma_rsp_valid`` and ``dma_rsp_ready`` both high. The return buffer has 8 entries, and a read is taken only while an entry is free. The beat offered on ``dma_rsp_*`` has already left its entry, so up to 9 reads can wait while ``dma_rsp_ready`` is low. When ``dma_rsp_fault[j]`` is set, the data of word ``j`` is undefined. ``dma_wr_done`` pulses once for every write beat, in acceptance order, when both of its words are held in the bank queues.

AXI4-Lite port
--------------

================  ====  =====  =======  =====  ==============================================================
port              dir   width  clock    reset  meaning
================  ====  =====  =======  =====  ==============================================================
``axi_awvalid``   in    1      ctl_clk  input  write address valid
``axi_awready``   out   1      ctl_clk  0      write address ready
``axi_awaddr``    in    8      ctl_clk  input  write byte address, bits 1:0 ignored
``axi_wvalid``    in    1      ctl_clk  input  write data valid
``axi_wready``    out   1      ctl_clk  0      write data ready
``axi_wdata``     in    32     ctl_clk  input  write data
``axi_wstrb``     in    4      ctl_clk  input  write byte strobes
``axi_bvalid``    out   1      ctl_clk  0      write response valid
``axi_bready``    in    1      ctl_clk  input  write response ready
``axi_bresp``     out   2      ctl_clk  00     00 OKAY, 10 SLVERR
``axi_arvalid``   in    1      ctl_clk  input  read address valid
``axi_arready``   out   1      ctl_clk  0      read address ready
``axi_araddr``    in    8      ctl_clk  input  read byte address, bits 1:0 ignored
``axi_rvalid``    out   1      ctl_clk  0      read data valid
``axi_rready``    in    1      ctl_clk  input  read data ready
``axi_rdata``     out   32     ctl_clk  any    read data
``axi_rresp``     out   2      ctl_clk  00     00 OKAY, 10 SLVERR
``err_irq``       out   1      ctl_clk  0      error interrupt, driven from a register
================  ====  =====  =======  =====  ==============================================================

The port runs on ``ctl_clk`` (57.6 MHz), and the master must be clocked by the chip's 57.6 MHz clock in the phase that ``ctl_clk_en`` gives (see the clock ports). One read and one write can be outstanding. The write address and the write data may come in either order or together, and the write response follows when both have been taken. No further write address or data is taken until the response has been taken, and no further read address until the read data has been taken. A mapped address gives OKAY. An unmapped address gives SLVERR, a read of it returns 0 and a write is ignored. ``axi_wstrb`` is honoured per byte on SCRUB_INTERVAL. A write to CTRL, ECC_INJECT, ERR_STATUS or ERR_CLEAR takes effect only with ``axi_wstrb[0]`` set, and otherwise gets OKAY and changes nothing.

Registers
---------

All registers are 32 bits wide. Bits that are not listed read as 0 and ignore writes.

=======  ================  =============  ===============  =========
address  name              access         reset value      reset by
=======  ================  =============  ===============  =========
0x00     ID                RO             0x5653_0100      none
0x04     CTRL              RW             0x0000_0000      ctl_rst_n
0x08     SCRUB_INTERVAL    RW             0x0000_03FF      ctl_rst_n
0x0C     SCRUB_STATUS      RO             0x0000_0000      rst_n
0x10     ECC_INJECT        RW             0x0000_0000      ctl_rst_n
0x14     ERR_COUNT         RO             0x0000_0000      rst_n
0x18     ERR_STATUS        RO and W1C     0x0000_0000      see below
0x1C     ERR_LOG           RO, read pops  0x0000_0000      ctl_rst_n
0x20     ERR_CLEAR         WO             reads 0          none
=======  ================  =============  ===============  =========

==============  =====  =============  ======================================================================
register        bits   field          meaning
==============  =====  =============  ======================================================================
CTRL            0      scrub_enable   the scrubber runs
CTRL            1      irq_enable     ``err_irq`` may be raised
SCRUB_INTERVAL  15:0   interval       cycles between scrub requests, minus 1
SCRUB_STATUS    11:0   next_word      index of the word the scrubber reads next
SCRUB_STATUS    31:16  passes         completed passes over all 4,096 words
ECC_INJECT      6:0    mask           XORed into the check field of the next written halves
ECC_INJECT      31     armed          RO, set by a write with a nonzero mask, cleared after the first cycle
                                      in which a write request is issued (also when a read-modify-write's
                                      write is then suppressed by a double error) or by a write of 0
ERR_COUNT       15:0   corrected      single errors, saturating
ERR_COUNT       31:16  uncorrectable  double errors (reads and read-modify-writes), saturating
ERR_STATUS      0      not_empty      RO, the log holds at least one record
ERR_STATUS      1      overflow       W1C, a record was lost (sticky)
ERR_STATUS      12:8   entries        RO, records in the log (0 to 16)
ERR_LOG         12:0   element        element index ``{row, bank, half}``
ERR_LOG         14:13  source         0 vector, 1 DMA, 2 scrubber
ERR_LOG         17:15  kind           1 corrected, 2 read double, 3 read-modify-write double
ERR_LOG         31     valid          0 when the log was empty, and then the whole register reads 0 and no
                                      record is popped
ERR_CLEAR       0      clear          writing 1 clears both counters of ERR_COUNT
==============  =====  =============  ======================================================================

A read of ERR_LOG returns the oldest record and removes it from the log. The log holds 16 records. ``err_irq`` is ``irq_enable`` and (log not empty or overflow), registered on ``ctl_clk``. The overflow bit is set when the error collector loses a record. A single-error record is lost when the single slot is occupied or when a single of a lower bank half arrives in the same cycle. A double record is lost only when all 16 double entries of the collector are taken. The counters count every event. The overflow bit is kept in the error collector in the core domain. It is reset by ``rst_n``, not by ``ctl_rst_n``, and a write of 1 to ERR_STATUS bit 1 clears it with a one-cycle pulse to the collector. ERR_STATUS bits 0 and 12:8 describe the log and are reset with it by ``ctl_rst_n``.

Configuration reaches the core through registers on ``clk`` that take the control domain's one synchronized reset, so they are reset together with the rest of the domain. A new SCRUB_INTERVAL applies to the wait that starts at the next scrub request, and the wait under way keeps the interval that it started with. The mask of ECC_INJECT is applied to every half written by every request issued in the first cycle after arming in which any write request is issued.

TAP
---

===============  ====  =====  =====  =====  ============================================================
port             dir   width  clock  reset  meaning
===============  ====  =====  =====  =====  ============================================================
``tck``          in    1      -      input  TAP clock, 10 MHz, asynchronous to ``clk``
``trst_n``       in    1      async  input  TAP reset, asynchronous
``jtag_tms``     in    1      tck    input  test mode select, sampled on the rising edge
``jtag_tdi``     in    1      tck    input  test data in, sampled on the rising edge
``jtag_tdo``     out   1      tck    any    test data out, changes on the falling edge, valid in
                                            Shift-IR and Shift-DR
===============  ====  =====  =====  =====  ============================================================

The TAP follows the IEEE 1149.1 state machine. The instruction register has 4 bits and loads 4'b0001 in Capture-IR, and Test-Logic-Reset selects IDCODE. Instruction and data registers shift LSB first. There is no boundary-scan register.

=========  ==============  =====  ====================================================================
IR         name            DR     contents
=========  ==============  =====  ====================================================================
4'b0001    IDCODE          32     0x1565_3001
4'b1000    MBIST_CTRL      2      Update-DR: bit 0 start, bit 1 abort
4'b1001    MBIST_STATUS    18     captured in Capture-DR: bit 0 done, bit 1 running, bits 17:2
                                  ``fail[15:0]``
others     BYPASS          1      captures 0
=========  ==============  =====  ====================================================================

``fail[4p + m]`` belongs to partition ``p`` and macro ``m``: 0 the data macro of bank ``p``, 1 its check macro, 2 the data macro of bank ``p + 4``, 3 its check macro. The fail bits are valid only while the controller is stopped (running low). Done is set only by a march that runs to its end.

Start and abort cross from ``tck`` to ``clk`` by request and acknowledge handshakes through two-flop synchronizers. After a start, running rises, ``vec_cmd_ready`` and ``dma_req_ready`` fall and the scrubber pauses. The controller raises ``A_BIST_EN`` only after the datapath has been idle for 8 consecutive cycles. If the datapath never becomes idle (for example while load or DMA read data is not taken), the controller waits indefinitely, and an abort still ends the test. A start requested while the core domain is in reset runs after the reset ends. At the end of a test, done rises one ``clk`` cycle before running falls, so one capture can show both set. A test takes about 10,280 ``clk`` cycles from the start to the reopened ports (testbench run ``bist`` measured 10,280).

Clocks, resets and test
-----------------------

================  ====  =====  ======  =====  ==============================================================
port              dir   width  clock   reset  meaning
================  ====  =====  ======  =====  ==============================================================
``clk``           in    1      -       input  core clock, 115.2 MHz, and scan shift clock at 25 MHz
``rst_n``         in    1      async   input  core reset, synchronized for assertion and release
``ctl_clk_en``    in    1      clk     input  high in exactly every other core cycle, ``ctl_clk`` rises at
                                              the end of a cycle in which it is high
``ctl_rst_n``     in    1      async   input  control reset, synchronized for assertion and release
``scan_en``       in    1      clk     input  scan shift enable, opens every clock gate
``test_mode``     in    1      -       input  static, reset synchronizers pass their raw reset pins
``scan_in``       in    8      clk     input  scan chain inputs
``scan_out``      out   8      clk     any    scan chain outputs, meaningful in shift only
================  ====  =====  ======  =====  ==============================================================

Each reset alone has the effects below at the ports. No port takes a transfer while the logic behind it is in reset, and the first transfer taken after a reset ends is served normally. The scratchpad keeps its contents through every reset alone.

===============  ===========================================================================================
reset            seen at the ports
===============  ===========================================================================================
``rst_n``        While the core domain is in reset, ``vec_cmd_ready``, ``dma_req_ready``, ``vec_ld_valid``,
                 ``dma_rsp_valid``, ``vec_st_done`` and ``dma_wr_done`` are low. Every transfer taken before
                 gets no further response or pulse, including one taken in the three cycles before the reset
                 reaches the domain. Each element holds its value from before or after any store in flight,
                 never a mix, and never an error that was not there. A write whose completion pulse has been
                 given is in flight until its bank writes it, so a core reset can still discard it. The reset
                 takes effect however short it is, provided that a ``clk`` edge samples it low. AXI4-Lite
                 transfers go on, configuration
                 is kept, and SCRUB_STATUS, ERR_COUNT and the overflow bit return to 0. A running BIST ends
                 without done. A BIST start requested during the reset runs after it ends.
``ctl_rst_n``    AXI4-Lite ready and valid outputs and ``err_irq`` are low, and an AXI4-Lite transfer in
                 flight gets no response. The ready outputs rise one ``ctl_clk`` cycle after the
                 synchronized release. CTRL, SCRUB_INTERVAL and ECC_INJECT return to their reset values,
                 and the log is emptied. Records that the log took in the last control cycles before the
                 reset reached the domain are lost with it, although they are counted. Vector and DMA
                 traffic goes on unchanged. Later error records wait in the collector until the domain
                 leaves reset, and the counters and the overflow bit are kept.
``trst_n``       The TAP enters Test-Logic-Reset with IDCODE selected. A running BIST is aborted, the ports
                 reopen and the scratchpad contents are undefined. Otherwise the vector, DMA and AXI4-Lite
                 ports are not affected.
===============  ===========================================================================================

Where requests meet
-------------------

Within one port, accesses take effect in the order in which they were taken. The table gives the outcome wherever requests can meet on one element or resource. "Before" and "after" refer to the completion pulses (``vec_st_done``, ``dma_wr_done``). An access taken at the edge at which a pulse is high counts as after it.

===============================================  ===========================================================
case                                             outcome
===============================================  ===========================================================
vector load after a vector store to one element  the load returns the stored data
vector command behind a load whose data is not   the command can wait at E1 until older load data is taken,
taken                                            and a store's ``vec_st_done`` waits with it
two lanes of one load on one element             both lanes return the same data
two lanes of one store on one element            merged byte by byte, each byte takes the value of the highest
                                                 lane whose strobe for it is set, one write
vector access taken after ``dma_wr_done``        ordered after the DMA write
DMA access taken after ``vec_st_done``           ordered after the vector store
vector access and DMA write, before the pulse    order free, each element seen either before or after the
                                                 write, and the two words of one beat may differ
vector store and DMA write to one element,       the writes take effect in the bank's issue order, which is
both before their pulses                         free, and partial writes merge their bytes in that order
scrub read and any access on one word            order free, data seen at the ports is not changed
write-back and a younger full store to the       the write-back is dropped and the half holds the stored
same half                                        data
write-back and a younger partial store to the    the write-back is dropped and the stored bytes are merged
same half                                        into the corrected half, or the half keeps a double error
                                                 that the store's read finds
several reads of one half with a single error    all return corrected data, one log record (source of the
                                                 first read to reach the bank, which is free between the
                                                 two ports) and one write-back
partial store and a later access to one word     the later access sees the merged word, because the bank is
                                                 closed from E4 through E6
read-modify-write that finds a double error      the half keeps its error, later reads fault, the store is
                                                 logged as read-modify-write double
ECC injection and writes in one cycle            every half written in the first write cycle after arming
                                                 gets the mask
ECC_INJECT write and an injection in one cycle   the injection uses the earlier mask, and the register is
                                                 armed again with the new one
BIST start with traffic in flight                both ports stop taking transfers, transfers already taken
                                                 complete and their data must be taken, the march starts
                                                 after 8 idle cycles, the ports reopen after done, and every
                                                 element then reads 0 without error
BIST during AXI4-Lite traffic                    registers work as usual, the scrubber is paused
AXI4-Lite read and write of one register         order free
ERR_CLEAR and an error event in one cycle        free whether the event is counted
overflow clear and a lost record in one cycle    the overflow bit stays set
disable of the scrubber                          its outstanding request completes
each reset alone                                 as in the reset table above
===============================================  ===========================================================

Partition ports
---------------

Every ``vlsu_part`` port is on ``clk`` and is driven or captured by a register beside its pin. Local bank ``k`` uses bits ``[k*W +: W]`` of each bank bus, where ``W`` is the width per bank. Partition ``p`` holds banks ``p`` (local 0) and ``p + 4`` (local 1).

====================  ====  ==========  =====  ==========================================================
port                  dir   width       reset  meaning
====================  ====  ==========  =====  ==========================================================
``clk``               in    1           input  core clock
``rst_n``             in    1           input  the top's synchronized core reset, registered at the pin
``req_valid``         in    2 x 1       input  a request for the bank, one cycle
``req_write``         in    2 x 1       input  1 write, 0 read
``req_row``           in    2 x 9       input  macro row
``req_half``          in    2 x 2       input  halves accessed, a write writes exactly these halves
``req_wdata``         in    2 x 64      input  write data, half 0 in bits 31:0
``req_wstrb``         in    2 x 8       input  byte strobes, for a written half all four set (full) or some
                                               (read-modify-write)
``req_check_flip``    in    2 x 14      input  XORed into the check field written for half 0 (6:0) and
                                               half 1 (13:7)
``req_tag``           in    2 x 21      input  returned unchanged in ``rsp_tag``
``req_credit``        out   2 x 1       0      one-cycle pulse per request that leaves E2 or the queue into
                                               the macro pipeline
``rsp_valid``         out   2 x 1       0      a response, one cycle, never back-pressured
``rsp_write``         out   2 x 1       0      1 for a read-modify-write response
``rsp_rdata``         out   2 x 64      any    corrected data of the halves read
``rsp_single``        out   2 x 2       0      per half, a corrected single error to be logged
``rsp_double``        out   2 x 2       0      per half, an uncorrectable error
``rsp_row``           out   2 x 9       any    row of the request
``rsp_tag``           out   2 x 21      any    tag of the request
``idle``              out   1           1      nothing in E2, the queue or E3 to E6 of either bank
``bist_en``           in    1           input  BIST owns the macros
``bist_men``          in    1           input  BIST memory enable
``bist_wen``          in    1           input  BIST write enable
``bist_ren``          in    1           input  BIST read enable
``bist_addr``         in    9           input  BIST row
``bist_pattern``      in    2           input  background, even data bits take bit 0 and odd bits take
                                               bit 1, in both macros
``bist_compare``      in    1           input  with ``bist_ren``, this read is compared with the word given
                                               by ``bist_pattern``
``bist_clear``        in    1           input  clears the fail bits
``bist_fail``         out   4           0      sticky, 0 bank 0 data, 1 bank 0 check, 2 bank 1 data,
                                               3 bank 1 check
``scan_en``           in    1           input  scan shift enable
``test_mode``         in    1           input  static test mode
``scan_in``           in    4           input  chain inputs
``scan_out``          out   4           any    chain outputs, tied to 0 in the RTL and stitched by the flow
====================  ====  ==========  =====  ==========================================================

The top sends a request only with a credit. It holds ``QUEUE_DEPTH`` credits per bank after reset and gets one back with each ``req_credit`` pulse. Without queueing, a request whose ``req_valid`` is high in cycle ``c`` is read at E3 and its response has ``rsp_valid`` high in cycle ``c + 4``.

Every read (load, DMA read or scrub read) gets one response, and so does every read-modify-write. A full-half write gets none. Responses of one bank come in request order. ``rsp_single`` and ``rsp_double`` are reported only for halves in ``req_half``. ``rsp_single`` is 0, although the data is corrected, when a request issued one or two edges earlier read the same half and found a single error there, and no write of the half took place in between. A read-modify-write whose half has a double error reports ``rsp_double`` with ``rsp_write`` set, and that half is not written.

The BIST inputs pass one register stage at the pins. The controller changes ``bist_en`` only while the partition is idle and ``bist_men`` has been low for a cycle and stays low for a cycle after. Each collar compares its macro's E4 data register one cycle after the read.
