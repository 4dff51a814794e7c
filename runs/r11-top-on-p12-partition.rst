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
- One run of every group together, as R10 made for its verdict, was not run in this session.
- Scan simulation of the top, memory BIST on the netlists (with the faulty-macro run), four-state check on the
  netlist, floorplan check of the top, electromigration of the top and the merged grid: pass.
- Trunk rule of the top: FAIL, 5 problems (``signoff/pending``, trunk_rule_top): the four nets into the
  partitions' clk pins carry no rule, and one 3.99 um stub on Metal2.
- Not finished when this record was written: flat timing, clock check, the stricter antenna deck on the top's GDS.
