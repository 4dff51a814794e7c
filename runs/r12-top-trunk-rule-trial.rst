R12: the trunk rule on the nets into the partitions' clk pins (trial, not kept)
===============================================================================

Run R11's top fails the trunk rule on the four nets from the partitions' clock buffers to the partitions' clk pins
(``signoff/pending``, trunk_rule_top). ``flow/vlsu_top/grt.tcl`` decides which clock nets get the trunk rule just after
it has put a diode beside each partition input, and it counts any load that is neither a buffer nor a partition as a
leaf, so those diodes make the four nets leaves. R12 changed that one decision: the loop skipped
``sg13g2_antennanp``, as ``scripts/check_trunk_rule.py`` does (commit 0c19678). Everything else was R11's: commit
0c19678's flow, run from global route on with ``make -o build/vlsu_part/final.odb -o part-views -o
build/vlsu_top/4_cts.odb top-gds`` in a separate checkout that held copies of R11's build folders (its clock-tree
database and P12's partition), beside R11's sign-off runs.

Layout
------

- Global route (55 min): 1,470 trunk nets on the rule in place of R11's 1,466, the four nets among them; no overflow;
  setup -0.22 ns at its end on its own estimate (R11: -0.26 ns).
- Detailed route (108 min): 0 violations; the trunk check on ``5_route.odb`` finds one problem, the 3.99 um Metal2
  stub of ``clknet_2_2_0_u_load_buffer.g_bank[4].g_entry[1].entry_clk_copy_1`` that R11 has too.
- ECO (120 min with reports and GDS): started at -0.350 ns setup on the routed extraction (R11: +0.003 ns);
  its repair and full reroute left -0.186 ns; the last repair, on its own extraction, swapped pins on three cells,
  which its estimate read as +0.119 ns, and routed 8 nets again, among them ``part_rsp_tag[130]``
  (``u_part3/rsp_tag[4]``). 8,189,428 um.
- Flow's routed report, func at slow: setup -0.138 ns (TNS -0.211 ns), hold +0.065 ns at fast.

Checks
------

- ``signoff run signoff/vlsu_top.toml --only lock,slack`` (-j 4, 385 s): slack FAIL, 61 of 63 items; setup -0.138 ns
  at slow in func and mbist, ``u_part3/rsp_tag[4]`` to ``u_load_buffer.head_need[27]``, 5 of 17,419 endpoints,
  0.2108 ns in all; hold +0.0646 ns (``runs/reports/r12_signoff_top_slack.txt``). No other group was run.
- Trunk rule on ``final.odb``: FAIL, 1 problem, the same 3.99 um stub; the four nets pass.

Result
------

The change does what it was for, but the top it gave misses setup after the ECO by 0.138 ns on a path from a
partition output through the load buffer's head logic, which the last repair rerouted after judging it by estimate.
The difference from R11 starts at global route, where the four nets take the rule and the repairs that follow come
out otherwise; the path was not traced further. Since the flow must rebuild a signed-off layout, grt.tcl was set back
to R11's and R11 stays the signed-off top; the four nets stay in ``signoff/pending``. Taking the change again needs
one more setup repair on R12's routed database, or margin on that path, and a sign-off run of every group.
