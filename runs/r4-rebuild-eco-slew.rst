R4: rebuild of both levels, the ECO stage holding data slew to 0.6 ns
=====================================================================

The build folder was empty again at the start of R4, so R3's top DRC never ended and both levels were built again
with make in the working checkout. Two changes of the top's flow went in before the top's make started (commit
ac1ca28), both from R3's reports:

- The ECO stage (``flow/vlsu_top/eco.tcl``) holds data nets to 0.6 ns of slew in its design-rule repair, as the
  global-route stage's first repair does. R3's ECO held them only to the library's limits, and its worst path before
  the repair (-0.948 ns into ``u_part1/req_wdata[106]``) ran through a ``sg13g2_buf_1`` that drove 0.293 pF with
  1.84 ns of slew.
- Each round of antenna repair after detailed routing (``flow/vlsu_top/finish.tcl``) repairs with a margin of 20%
  on the ratio. R3's ECO left one net after its three rounds (ratio 291.94 against 200 at sign-off).

Every stage ran at its fixed thread count.

Partition
---------

``make part-views`` took 49 minutes (22:04 to 22:53, beside a mutant run of the top), and the partition's sign-off
(``signoff run signoff/vlsu_part.toml --record --out build/signoff/vlsu_part -j 4``, commit aece3bc) 26 minutes::

    SIGNOFF PASS vlsu_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.472612 ns, hold +0.040047 ns, 29.32 mW and 13,543 cells at synthesis are again the figures of P10, P11, R2
and R3. The mutants group passes with six survivors, all in the memory BIST's path (the check collar's compare, the
BIST write and read enables at the partition's pin registers, one bank's macro enable); a test for them needs a
faulty macro (see below). The partition's own checks on this database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make part-scan-sim`` and its self-test
     - pass: 4 chains of 995 to 998 flops hold all 3,989 scan flops; the cut chain is rejected
   * - ``make em-check-part EM_PART_IR_RUN=build/signoff/vlsu_part``
     - pass, worst Metal1 rail at 17.6% of the LEF limit at 1.25 times the current
   * - ``make em-check-selftest``, ``make flat-timing-selftest``, ``make check-trunk-rule-selftest``
     - pass; every broken copy is rejected
   * - ``scripts/check_trunk_rule.py`` on the partition
     - pass, 862 trunk nets on the rule (91,928 um)
   * - ``scripts/check_floorplan.py part``
     - fail: utilization 61.0% outside 50% to 60%, as in P10 (``signoff/pending``, floorplan_part)

A test for the memory BIST over a faulty cell (tried and taken out)
-------------------------------------------------------------------

R3's top sign-off left two mutant survivors. One holds ``u_mbist.op_write`` at 1 in the logic of ``bist_ren``
(``rtl/vlsu_mbist.sv`` line 236): the march then never reads, no collar compares, and the test ends done with no
fail bit, which a march over sound macros also does. A testbench test ``bist_fault`` (commits 652b186 to 39b0cf0)
held three cells at 0 in the kit's SRAM model, by a module bound into the model's core, and expected exactly their
fail bits (0241). On the top's RTL the mutant run caught that mutant (``signoff run signoff/vlsu_top.toml --only
mutants``: "memory bist 0 fail bits 0000, expected 0241"). The partition's full sign-off then failed twice on it:

::

    FAIL  design       fail bench/inside: 1 places where the bench reaches inside the design: tb/vlsu_tb.sv:233 bind
                       SRAM_1P_behavioral_bm_bist
    FAIL  gatesim      fail synth/test=reset_core,seed=2,then=bist_fault: fails from seed1, seed2, seed3, ones
                       fail final/test=reset_core,seed=2,then=bist_fault: the same

Sign-off's testbench may not reach inside the design, and on the partition's netlists the bound cells did not reach
the macros. The test was taken out (commit aece3bc), the partition's sign-off above ran without it, and the survivor
stays open. The project's ``make mbist-sim-fault`` runs the march on the final netlists with a faulty macro model
and is the test that shows a faulty cell reported; it is not one of sign-off's benches.

The other survivor inverts bit 7 of ``A_BM`` at the check macro of ``u_part2.u_bank0`` (sign-off names it
``bm[0]``; in its mutated netlist the changed net is the ninth of the sixteen, bit 7). Bits 7 and 15 of a check
macro hold no check bit: functional writes write them as 0, functional reads leave them out of the decoder, and
only the BIST collar reads them, after the march has written every word. No output can show this mutant; this
follows from the RTL and was not proved by a tool.

Top
---

The top's flow and sign-off are still running; this section follows with their results.

Layout pictures
---------------

``scripts/layout_picture.py`` now rasterises the top cell's wires on Metal2 to Metal5 itself (commit 5977601):
KLayout's image export drew every shape's frame and gave R3's routed top as a black area. ``make routed-pictures``
writes both pictures from the GDS.

.. image:: pictures/vlsu_part_routed.png
   :width: 400
