M4: AXI4-Lite response mutants
==============================

Two one-line faults in ``vlsu_regs`` passed every run of the testbench: the write response's valid cleared when the
response was *not* taken (line 120, ``else if (!(b_take))`` in place of ``else if (b_take)``), and the same on the
read response (line 278, ``!(r_take)``). With either, a response stays valid for a second control cycle after the
master takes it, so the master is handed a second response, and a response that the master leaves waiting is
withdrawn before it is taken. The bench's write and read tasks took the first response and then ignored the port,
and no test left a write response waiting.

The bench now watches both response channels at the ports in every run (``check_axi_responses`` in
``tb/vlsu_tb_bench.sv``), in the last core cycle of each control cycle, where its master samples:

- a response that the master has not taken keeps its valid and its payload (``bresp``; ``rresp`` and ``rdata``);
- a write response is valid only while a write whose address and data were both taken has not had one, and a
  read response only while a taken read address has not had one;
- a control reset (``ctl_rst_n`` low at a falling edge of ``clk``, or any fall of ``ctl_rst_n``) ends the
  transfers in flight without a response.

A new test, ``axi_backpressure`` (after the second ``ordering`` seed), leaves write responses waiting 0 to 3
control cycles for ``axi_bready`` in each order of address and data, and unmapped writes likewise, and reads ID and
an unmapped address with ``axi_rready`` late.

Runs
----

Each is ``signoff run signoff/vlsu_top.toml --only lock,design,bench`` at -j 4, on a copy of the working tree with
the new bench; the mutant runs changed only the one line named.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - first error
   * - as committed
     - 16 of 16 pass
     -
   * - line 120 ``!(b_take)``
     - 0 of 12 runs pass
     - ``axi write response valid with none owed: 1 writes taken, 1 responses taken`` in every run; in
       ``axi_backpressure`` also ``axi write response dropped or changed before bready``
   * - line 278 ``!(r_take)``
     - 0 of 12 runs pass
     - ``axi read response valid with none owed: 1 read addresses taken, 1 responses taken`` in every run;
       ``axi read response dropped or changed before rready`` in ``access`` and 20 times in ``axi_backpressure``

The excerpts are in ``runs/reports/m4_axi_mutants_bench.txt``.
