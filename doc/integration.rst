Integration notes
=================

``vlsu_top`` is delivered as a hard block with four placed copies of the ``vlsu_part`` partition inside it. The chip
places it below the vector register file, with its south edge facing the vector unit and the DMA, and its north edge
under the chip's TopMetal2 supply straps.

Outline and pins
----------------

The die is 4,414.08 by 2,207.52 um, with the long edge south. Signals are routed up to TopMetal1 and supplies on
TopMetal1 and TopMetal2, so the chip may route over the block on TopMetal2 only where it keeps clear of the block's
own straps.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south, west end
     - vector command control (``vec_cmd_valid``, ``vec_cmd_ready``, ``vec_cmd_store``, ``vec_cmd_mode``, address,
       stride, mask, ``vec_st_done``, ``vec_ld_valid``, ``vec_ld_ready``)
   * - south, west to east
     - vector lanes 0 to 7, each lane's store data, strobes, index, load data and fault bits interleaved, with lane
       pair ``p`` below partition ``p``
   * - south, east end
     - the DMA port
   * - east
     - AXI4-Lite, ``err_irq``, the TAP, scan, ``clk``, the resets and ``ctl_clk_en``
   * - north
     - no signal pins

Supplies
--------

VDD and VSS enter at five taps per rail on the block's northmost TopMetal2 straps, at y = 2,148.9 um (VDD) and
2,168.9 um (VSS), about 865 um apart along the edge (x = 473, 1,338, 2,203, 3,068 and 3,933 um for VDD). The chip's
straps must reach every tap. The block's TopMetal2 straps are 10 um wide at a 40 um pitch, and its TopMetal1
straps up to 10 um wide at a 100 um pitch, narrower where they pass between partition pins. Each partition takes
both rails over twelve TopMetal1 pin shapes from the top's TopMetal2 straps.

The static drop inside the block is budgeted at 1.0% at the top and 0.6% in each partition at the peak workload's
power, 2% in all at 1.25 times that power. The chip's own drop up to the taps comes on top. At 1.25 times the
workload's 183.2 mW (run R5, typical corner) each rail carries about 191 mA through its five taps. How that current
divides between the taps was not computed, so the chip's feed should be sized for more than a fifth of it at each
tap. Drops, current densities and their places are in ``doc/power_integrity.rst``.

Clocks and resets
-----------------

``clk`` is the only clock that the chip drives at full rate. ``ctl_clk_en`` must be high in exactly every other
``clk`` cycle, registered beside the clock entry, because it sets the phase of the internal control clock on which
the AXI4-Lite port and ``err_irq`` are timed. ``tck`` is asynchronous to ``clk``. ``rst_n`` and ``ctl_rst_n`` are
synchronized inside for assertion and release, so a core reset takes effect at the third ``clk`` edge and a
control reset at the second ``ctl_clk`` edge. At power-up the three flops of the core reset start at random, so
the core domain can leave reset for up to three cycles within the first three ``clk`` cycles while ``rst_n`` is
held low. Hold ``rst_n`` low for at least eight ``clk`` cycles
after the clock starts (the testbench holds it for 17), and give the scratchpad no meaning until the first full
reset has ended.
``trst_n`` resets the TAP asynchronously, and ``jtag_tms`` should be high when it is released.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay budget (ns)
   * - ``vec_*``
     - ``clk``
     - 3.5
   * - ``dma_*``
     - ``clk``
     - 4.3
   * - ``axi_*``, ``err_irq``
     - control clock
     - 8.7
   * - ``jtag_*``, ``trst_n``
     - ``tck``
     - 45
   * - ``ctl_clk_en``
     - ``clk``
     - 3.5
   * - ``rst_n``, ``ctl_rst_n``
     - ``clk``
     - 4.3
   * - ``scan_*``, ``test_mode``
     - ``clk``
     - 4.34, or 20 in scan shift at 40 ns

``clk`` enters on the east edge. A trunk of repeaters runs west to the middle of the partitions, where one
balanced tree feeds the four partition clock pins and a second one, along the middle of the strip, feeds eight
regions of the top's logic. The tree is balanced at the slow corner so that the partitions' registers, with the
insertion that their views give, are clocked with the top's registers. The control clock is made by one clock gate
(``u_ctl_clock``) at a region tap, and its registers are balanced to the core clock's.

Test
----

Scan shift runs at 25 MHz with ``scan_en`` and ``test_mode`` high. The block has eight chains between
``scan_in[7:0]`` and ``scan_out[7:0]``, each holding two partition chains and a segment of the top's own flops. The
TAP's flops are not on the chains, because they select the test modes. Memory BIST is started and read through the
TAP, and the IDCODE value is a parameter of ``vlsu_tap`` that the chip sets. After a complete test every scratchpad
word holds the all-zero codeword.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 4'b0001
     - 32 bits, selected at Test-Logic-Reset
   * - MBIST_CTRL
     - 4'b1000
     - 2 bits, Update-DR: bit 0 start, bit 1 abort
   * - MBIST_STATUS
     - 4'b1001
     - 18 bits, Capture-DR: bit 0 done, bit 1 running, bits 17:2 fail[15:0]

Fail bit ``4p + m`` belongs to partition ``p`` and macro ``m`` (0 the data macro of bank ``p``, 1 its check macro,
2 the data macro of bank ``p + 4``, 3 its check macro). The fail bits are valid only while running is low. A test
takes about 10,280 ``clk`` cycles from the start.

Views
-----

``make part-views`` routes the partition, streams its GDS (``build/vlsu_part/final.gds``) and writes its abstract LEF,
its Liberty views (one corner a session, so that the fast view keeps the fast corner's delays), its netlist and its
SPEF into ``build/vlsu_part/views``. The top's flow reads them from there. Views written before routing (from the
placed or clock-tree database) serve only to start the top early, and the top's clock tree is balanced against the
latency of the views it reads.

The setup and hold of each partition input are tables over the slew at the pin. Each corner's model is written at
six input slews from 0.05 to 1.5 ns (``flow/vlsu_part/abstract.tcl``) and joined by ``scripts/view_slew_tables.py``.
A single value, taken at the partition's own input drive, misses the time that a slow edge costs inside the
partition (0.30 ns on one pin of run T7E2, which the top drove with 0.93 ns of slew).

``make handoff`` collects the views for chip integration in ``build/handoff/vlsu_part`` and ``build/handoff/vlsu_top``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout, the top with the partitions' and macros' layouts merged in
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing models of the routed level with its extraction, one corner a session, input setup and hold over slew
   * - ``LEVEL.v``
     - the routed netlist, the top's with ``vlsu_part`` instances
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typ.spef``
     - parasitics at the corners' scale of the nominal extraction (1.12 and 0.88) and at nominal
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - the constraints of each mode, written by OpenSTA from the flow's constraints with the routed clock, so that
       every port delay is a plain number against the clock

The top's timing models are written over the partition's models and take the partition's clock insertion from them.
They carry no setup, hold or delay arcs for the ``axi_*`` ports and ``err_irq``, because these are timed on the
control clock, which is generated at a clock gate inside the block, and OpenSTA's model writer leaves out checks
against such a clock (read in the views of run R3's routed top). Chip integration must time
that port from the top's netlist, SPEF and ``vlsu_top_func.sdc``, in which the port delays refer to the control
clock at the AXI4-Lite registers' clock pins.
