Johor-VLSU design review
========================

The plan was reviewed twice before design work, against the requirements only. Each finding is a failing case worked through the plan. Findings R1 to R14 come from the first review and S1 to S5 from the second, and every fix is part of the specification. The change of the load buffer (L1 to L4), the change of the bank arbitration found in verification (V1) and the change of the load buffer's clock gating found in layout (T1) are recorded in the sections after the table. A finding is serious when it breaks a requirement or can lose or corrupt data, and minor otherwise. S3 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - Vector requests had strict priority. Back-to-back unit-stride loads from byte 4 use banks 0 and 4 in every cycle, and a stride-2 stream uses all eight banks, so a DMA beat or a scrub read of those banks waits without bound.
     - A DMA or scrub request that has waited 8 cycles takes the bank's next slot. Eight elements per cycle is claimed for aligned streams, and an unaligned stream gives up at most one bank cycle in nine.
     - testbench runs access (unaligned and stride-2 streams beside DMA, wait bound asserted) and workload
   * - R2
     - serious
     - A partial store into a word with a double error read it, merged and wrote a fresh check field, so the error became a valid codeword and later loads returned bad data without a fault. A DMA read of a double error had no fault path.
     - The write of such a read-modify-write is suppressed and the store is logged as faulted. A younger read-modify-write also drops an older read's write-back of the half, so the error is kept. DMA read data carries a fault bit per word.
     - model/vlsu_bank_pipeline.m, testbench run errors (double errors under partial vector and DMA stores and under DMA reads)
   * - R3
     - serious
     - A partial store to byte 0 of a word followed by one to byte 1 read the word before the first had written it, and the first byte was lost. A load in that window returned the old word.
     - A read-modify-write closes its bank from E4 through E6.
     - model/vlsu_bank_pipeline.m, testbench run hazards (back-to-back partial stores and loads to one word)
   * - R4
     - serious
     - DMA read data had nowhere to be reassembled or to wait. A write-back on one bank splits a beat across cycles, and one cycle of back-pressure on the read data lost the word at E6.
     - The DMA port has an 8-entry in-order return buffer, and a read is taken only while an entry is free.
     - testbench run hazards (DMA reads under back-pressure over words with single errors)
   * - R5
     - serious
     - An asynchronous ``rst_n`` in mid-traffic cleared the registers that drive ``A_MEN``, ``A_WEN`` and ``A_ADDR`` inside the macro's setup and hold window, so the data and check macros could disagree. ``ctl_rst_n`` changed configuration under core logic on synchronous paths.
     - The registers that drive the macros are reset through the synchronized reset (see S1). The core takes configuration through registers on ``clk`` that share the control domain's synchronized reset. The scratchpad keeps its contents through each reset alone.
     - testbench runs reset_core and reset_control (each reset alone in mid-traffic, then a read of all written data and an access in the first cycle after release)
   * - R6
     - serious
     - BIST entered during traffic broke the ``A_BIST_EN`` rule or dropped accepted stores, and left every word with a nonzero syndrome on exit.
     - The controller stops both ports and the scrubber and waits until everything is idle before ``A_BIST_EN`` rises. The solid background runs last. The SRAM wrappers assert the enable rule.
     - testbench run bist (entry in mid-traffic, then normal traffic after exit)
   * - R7
     - serious
     - Scan shift passed through the reset synchronizers, so a shifted 0 cleared a whole domain in mid-shift.
     - In ``test_mode`` each reset synchronizer passes its raw reset pin.
     - scan shift simulation through every chain on the final netlists (the top's eight chains with the partitions' sixteen strung in, on the routed netlists of runs T4 and P8, and the partition's four chains on its own in P8)
   * - R8
     - serious
     - The pipeline gives a load-to-use of 7, not 6, so there is no spare stage. A queue left non-empty by a stall adds a cycle.
     - The specification states 7 with no spare stage, budgets E1 to E2 and E5 to E6 as single cycles, and counts a non-empty queue as a bank conflict.
     - testbench run latency (``FIGURE load_to_use_cycles``), placed timing of both crossings
   * - R9
     - serious
     - The BIST collar compared ``A_DOUT`` in the read cycle. ``A_DOUT`` comes 6.4 to 6.7 ns after the clock at the slow corner, and the XOR and 64-input OR tree need about 2.2 ns, so the ``mbist`` mode fails setup.
     - The collar compares the E4 data register one cycle later.
     - ``mbist`` mode timing at the slow corner (run P6, routed partition: +4.14 ns into the collars' fail registers)
   * - R10
     - minor
     - Bank 1's check macro faced bank 0's across a 60 um pocket with 216 pins, two register rows and hold buffers, and bank 1's check bits travelled 900 um to its data bits.
     - Bank 1's check macro sits R0 about 90 um above bank 1's data macro, with the pin edges facing each other.
     - global route congestion map of the partition
   * - R11
     - minor
     - One unit-stride load can raise eight double errors in a cycle, while the log takes one entry per control cycle, and overflow was undefined.
     - A core-domain error collector holds the records, counts every event and sets a sticky overflow bit (extended by S2).
     - testbench run errors (eight errors in one command)
   * - R12
     - minor
     - ``ctl_clk_en`` had no budget and no rule. High in two cycles running, it gives ``ctl_clk`` pulses 8.68 ns apart.
     - It must be high in exactly every other core cycle, and the project's constraints set its budget and that of ``err_irq``.
     - testbench assertion in every run, and the ``sdc`` check
   * - R13
     - minor
     - ``trst_n`` cleared quasi-static BIST controls, so the collars could leave BIST in different cycles.
     - Start and abort cross from ``tck`` by request and acknowledge handshakes through two-flop synchronizers.
     - testbench run bist (``trst_n`` during a test), testbench run reset_tap (``trst_n`` during a TAP scan)
   * - R14
     - minor
     - Three overlapping loads of one word with a single error gave three write-backs and three log records.
     - A read of a half that an access one or two edges older read and found in single error, with no write of the half in between, corrects inline without logging or writing back.
     - model/vlsu_bank_pipeline.m, testbench run errors (overlapping loads over one injected error)
   * - S1
     - serious
     - An asynchronous ``rst_n`` could write the wrong scratchpad row. The E2 and E3 registers were cleared or changing while the enable register still wrote, and a metastable enable could let a data macro write while its check macro did not.
     - Both the assertion and the release of ``rst_n`` and ``ctl_rst_n`` are synchronized (``vlsu_reset_sync``), so every register that reaches a macro input changes on a clock edge.
     - testbench runs reset_core and reset_control
   * - S2
     - serious
     - A double error was not logged when another error arrived in the same cycle, because the collector kept only the first event.
     - Double records queue in 16 shared entries in arrival order and drain into the log ahead of singles. A double is only counted when all 16 entries are taken, and a lost record sets the overflow bit.
     - testbench run errors (double and single errors in one cycle)
   * - S3
     - serious
     - Electromigration sign-off misses current that passes through the partitions' TopMetal1 straps, because the top's run sees a partition only at its pins.
     - Open. The electromigration check is to run on one merged grid of the top and all four partitions; no such run exists yet. A bound from the separate runs (``signoff/pending``, row em_merged_grid): the top's runs T6, T7 and T7E carry the partitions' TopMetal1 pins at 4.9% of the LEF limit, current passed through them included, and moving one partition's whole supply current (29.3 mW at 1.2 V in run P10, 30.5 mA at 1.25 times) into its narrowest TopMetal1 strap (4 um) adds at most 50.9%, so no partition strap exceeds 55.8% against the 60% allowed. The bound rests on reasoning over two runs, not on a merged run.
     - layout run of the merged-grid electromigration check, not run yet
   * - S4
     - serious
     - A vector load could overtake a DMA write that had already been taken, so software could not tell when the DMA data was visible.
     - ``vec_st_done`` and ``dma_wr_done`` pulses. Order between the ports is free before the pulse and guaranteed after it.
     - testbench run ordering, model/vlsu_messages.m
   * - S5
     - serious
     - Two lanes of one store that hit the same element could lose bytes.
     - Lanes take effect in lane order. The request crossbar merges them byte by byte, and the higher lane wins.
     - testbench run access (two lanes of one indexed or stride-0 store on one element)

Load buffer change
------------------

Trial synthesis put the planned load buffer, an 8 by 8 lane array that any bank can write, at about 16,700 cells. The load buffer was therefore changed. Its eight entries now hold only the order of the outstanding loads and, for each lane, the bank and half it reads. Each bank has a five-entry landing queue for its load responses, and the head load is gathered directly in the ``vec_ld_data`` register. A load lane is issued to a bank only while that bank's landing queue has a free entry. The same synthesis run gave about 11,200 cells for the new structure. The change was reviewed against the requirements and the plan alone, with these results.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - L1
     - serious
     - Masked lanes could return the previous load's data and fault bits, because only bank responses write the output register. A load with mask ``8'h1F`` behind a load with a fault in lane 5 would return that fault.
     - Already handled. When the head load completes, every lane that it does not expect is loaded with data 0 and fault 0 in the same edge.
     - testbench run errors (masked lanes behind a faulting load)
   * - L2
     - serious
     - If a younger load's landed responses moved to the output register one edge after it became the head, a single cycle of ``vec_ld_ready`` low would halve the return rate for the rest of a stream.
     - Already handled. At the handshake edge the output register takes the next load from the landing-queue heads and from responses arriving in that cycle, so loads leave back to back. The path from ``vec_ld_ready`` is timed within its 3.5 ns budget.
     - testbench run workload, placed timing of the ``vec_ld_ready`` paths
   * - L3
     - minor
     - A landing entry is held until its load becomes the head, which has no bound while ``vec_ld_ready`` is low. Commands are taken at E1 in order, so a store behind a load that cannot issue waits, and ``vec_st_done`` can then depend on ``vec_ld_ready``.
     - Accepted and specified. A command can wait at E1 until older load data is taken, and the interface states this among its ordering rules. No data is lost and no deadlock exists inside the unit, because the head load's responses bypass the landing queues.
     - testbench run access (``vec_ld_ready`` held low behind a stride-64 load and a store)
   * - L4
     - minor
     - The landing queues hold more bits than the planned array (about 3,700 against 2,200), so the area claim was doubted.
     - The saving comes from the selection logic, not from storage. Both structures were synthesized in the same run (about 16,700 against 11,200 cells). The top's size (27,000 logic cells in the flow's synthesis against 15,000 planned) and its effect on the strip's power and the IR split are carried in the run records.
     - trial synthesis of the top, synthesis of the top in the flow

Found in verification
---------------------

The testbench found one fault in the plan's arbitration, and its fix changed the order of the requesters at each bank.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - V1
     - serious
     - With the order vector, DMA, scrub, the peak workload stalled once in 512 aligned unit-stride commands. Random DMA beats took the free slots of the scrubber's bank until the scrub request had waited 8 cycles, and the aged request took a slot from the aligned vector stream, so the stream fell below eight elements per cycle.
     - Each bank grants an aged DMA request, an aged scrub request, the vector command, the scrub request and the DMA request, in that order. The scrubber walks the banks in turn, so with it ahead of DMA in a free slot a DMA word loses at most one slot to it, and both waits are bounded without ageing.
     - testbench run workload (aligned stream checked for a stall), testbench run access (DMA wait bound)

Found in layout
---------------

The top's first clock tree against the partition's timing views showed one fault in the load buffer's clock gating.
Its fix changed which cycles the load data register and the landing entries are written in, and nothing at the
ports while ``vec_ld_valid`` is high. The routed partition and the routed top then showed two paths that the
placement could not close (T2 and T3). Their fixes change no port's behaviour in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - T1
     - serious
     - At the top's clock tree, with the partition's views taken after its own tree, the clock gates of the load data lanes and the landing entries missed their gating check by up to 3.88 ns at the slow corner. Their enables came from the partition's load response (``rsp_valid`` at 6.51 ns) through the landing queue's take decision and the lane select, about 25 levels, while a gate's clock arrives 1.1 ns ahead of the registers' mean and the gate needs 0.59 ns of setup.
     - A lane that is not yet gathered loads in every cycle in which the output is free, and a landing entry takes every response at its write pointer. The enables then come from registers, ``ld_valid`` and ``vec_ld_ready``, and the take decision only sets the gathered bits and the pointers. Outputs are unchanged wherever ``vec_ld_valid`` is high, and latency is unchanged.
     - all testbench runs, routed timing of the top
   * - T2
     - serious
     - In the routed top (run T3) the path from a partition's ``rsp_valid`` to the load buffer's head registers took about 7.2 ns against the 6.1 ns that the port budget leaves, through the slot compare, each lane's bank select, the test over eight lanes and the head's next-state multiplexers. Setup failed by 2.0 ns at the slow corner.
     - The head's lanes are held sorted by bank in registers (``head_need``), so completion is decided bank by bank. Vector requests reach a bank in command order, so the slot compare is left out of completion, and an assertion (``head_response_first``) checks that order in every run.
     - all testbench runs, routed timing of the top
   * - T3
     - serious
     - In the routed partition (runs P6 and P7) bank 1's ``rsp_rdata`` registers drove both their output port and the write-back multiplexer at the bank's macros, which lie on opposite sides of the bank. They failed output setup by up to 0.86 ns and drove up to 452 fF against 300.
     - The write-back takes a copy of the E5 word in a register of its own, clock-gated by ``e4_valid``, so each register is placed near its load.
     - all testbench runs, routed timing of the partition
