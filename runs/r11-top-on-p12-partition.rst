R11: the top rebuilt on P12's partition
=======================================

``make signoff`` on commit f46c55f, started at 08:56 in a build folder that held P12's routed partition (the machine
had been replaced, so the top was built from synthesis on). Stage times from ``build/signoff/stages.tsv``:
top-cts 970 s (synthesis to the clock tree), top-gds 13,881 s (global route, detailed route, ECO with its last
repair, GDS).

Layout
------

- Global route: ended at -0.26 ns (TNS -3.59 ns) on its own estimate; 2,748 partition pin diodes.
- Detailed route: 0 violations, 8,242,126 um; one antenna net in its rounds.
- ECO: started at +0.003 ns setup, +0.037 ns hold on the routed extraction; two antenna nets split
  (``eco_antenna_0`` and ``eco_antenna_1``, the latter on ``cmd_st_data[36]``), no setup or hold repair needed in
  the last repair, 4 nets routed again; 0 violations, 8,219,948 um, no antenna net, no point wire in the DEF
  (61,508 nets).
- Flow's routed reports (func): setup +0.203 ns at slow, hold +0.053 ns at fast.

Checks
------

- Top sign-off stage (``signoff run signoff/vlsu_top.toml --only`` every group but drc, ``--record``, -j 4, 1,732 s):
  29 groups pass, none fails; verdict SIGNOFF PARTIAL only because drc is not in that run. Setup +0.203 ns, hold
  +0.053 ns, IR 0.568%, power 185.2 mW, clock skew 0.217 ns, wire 8,219,948 um, mutants 93.3% and 100%
  (``runs/reports/r11_signoff_top.txt``).
- Top DRC stage (``--only drc``, -j 6, 1,340 s): PASS (``runs/reports/r11_signoff_top_drc.txt``).
- One run of every group together (``signoff run signoff/vlsu_top.toml --record --out build/signoff/vlsu_top_r11
  -j 6``, 1,904 s, on b44c76b, whose flow files are f46c55f's): SIGNOFF PASS vlsu_top, 30 groups passed
  (``runs/reports/r11_signoff_top_verdict.txt``). Among them: slack 63 of 63 items (setup +0.203 ns, hold
  +0.053 ns), DRC 3 of 3, LVS 10 of 10, IR 2 of 2, gate-level runs 24 of 24, mutants (the two survivors as in R10).
  With P12's SIGNOFF PASS, both levels are signed off on this layout.
- Scan simulation of the top, memory BIST on the netlists (with the faulty-macro run), four-state check on the
  netlist, floorplan check of the top, electromigration of the top and the merged grid: pass.
- Trunk rule of the top: FAIL, 5 problems (``signoff/pending``, trunk_rule_top): the four nets into the
  partitions' clk pins carry no rule, and one 3.99 um stub on Metal2.
- make signoff's last steps, cut off when that session ended, were run afterwards as rows of the same stage table,
  each with make signoff's own command and thread count: merged-grid self-test PASS; clock check PASS and its
  self-test PASS; flat timing through both netlists PASS (937 s): setup +0.1225 ns at slow, hold +0.0621 ns at fast,
  in all three modes; scan simulation self-test PASS (1,601 s, the cut in chain 5 found). Excerpts:
  ``runs/reports/r11_checks.txt``.
- Stricter antenna deck on R11's GDS (``make check-antenna-strict-top``, 6 threads, 2,260 s): PASS, 10 gate
  polygons over the ratio of 200, none over 220; the highest, 200.6, on Metal4 at x 3,376.9 to 3,379.3 um,
  y 190.0 to 191.8 um. R10's two gates at 281.6 inside ``u_part3`` are not among them.
- Stage table verdict (``scripts/stage_verdict.py`` on ``build/signoff/stages.tsv``): FAIL, on the partition's
  floorplan check (61.0%) and the top's trunk rule (above), both listed in ``signoff/pending``.
