P9: partition with delay cells on the SRAM inputs
=================================================

P9 takes P8's clock tree database (RTL of commit 6b6961e, floorplan, placement and tree unchanged) through global
routing again with the flow of commit 4e05616, then detailed routing, GDS, the views and sign-off
(``make part-views`` and ``signoff run signoff/vlsu_part.toml --record``, in a working checkout whose partition
build was a copy of P8's).

Why
---

P8 missed hold by 0.098 ns at the fast corner on four data inputs of bank 0's data macro. On P8's databases the path
into ``A_DIN[7]`` read +0.133 ns (fast) and +0.373 ns (slow) with global-route parasitics after hold repair, and
-0.076 and -0.117 ns extracted. The difference is one net: the buffer ahead of the pin drove 118 fF at global route
and 57 fF once extracted, so the data arrived earlier than estimated. Over 4,117 sampled nets of the same databases
the global-route estimate of wire capacitance was within 16% of extraction in sum (1.84 times on nets under 5 fF,
0.96 times on nets over 50 fF), so the error is the single net's, not a bias. The macros' hold times are large (0.96
ns on ``A_DIN`` at the slow corner), so a macro input's hold slack follows its wire delay closely.

Change
------

``flow/vlsu_part/macro_hold.tcl``: after hold repair at global route, every SRAM input with less than 0.3 ns of
hold slack in either corner gets delay cells ahead of the pin (``sg13g2_dlygate4sd3_1`` or ``sd1_1``), up to six,
while its setup slack stays above 1 ns. 214 inputs were under 0.3 ns and got 319 delay cells; the check macros'
``A_DIN`` pins stopped at the setup floor with 0.11 to 0.27 ns of hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P8
     - P9
   * - cells without fill, routed
     - 22,077
     - 22,390
   * - delay cells
     - 514
     - 833
   * - detailed route
     - 0 violations, 12 iterations, 1,447,967 um
     - 0 violations, 14 iterations, 1,454,386 um
   * - routed setup and hold, flow's reports (ns)
     - +0.711 slow; -0.117 slow, -0.076 fast
     - +0.720 slow; +0.164 slow, +0.038 fast
   * - sign-off setup and hold (ns)
     - +0.377; -0.098
     - +0.389; +0.034
   * - clock latency and skew, slow (ns)
     - 1.960 and 0.262
     - 1.990 and 0.249
   * - IR drop and power
     - 0.095%, 28.5 mW
     - 0.092%, 28.7 mW

Sign-off ended SIGNOFF FAIL with 26 checks passing, among them DRC (main and extra decks), LVS, routing, antenna,
gatesim (24 runs), equiv, rtl, coverage (100% and 100%) and mutants (27 of 30, 17 of 20). Hold passes in every mode
and corner. Two checks fail:

* ``slack`` passed every timing item and failed only because ``signoff/pending`` still listed P8's hold miss. That
  row is removed.
* ``electrical``: 4 pins over the slow corner's slew limit (2.687 ns against 2.507) and 3 pins over their 300 fF
  capacitance limit (418.2 fF on ``e2_wdata[94]``'s flop, 369.7 fF on ``u_bank1/place7055``), on two nets:

  ::

      FAIL  electrical   16 of 28 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bank1/_1520_/A1 2.687 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst e2_wdata[94]$_DFF_P_/Q 418.2 fF (at most 300),
            u_bank1/place7055/X 369.7 fF (at most 300)

  Both run from the port registers on the south edge to bank 1, about 700 um (``e2_wdata[94]``, a single-strength
  scan flop, to a mux and a buffer at (470, 348) um) and 680 um (a ``buf_1`` to a write-back and a response
  register). Global routing had estimated them inside the 30% design-rule margin, and detailed routing made them
  longer. P8 had no such miss; its routing differed after the 319 delay cells.

The next run (P10, flow of commit d12ecd8) buffers every net over 400 um at global route as well.

The top's run T5 is built against P9's views.
