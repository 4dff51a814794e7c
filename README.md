# Johor-VLSU

Johor-VLSU is the ECC-protected vector load-store unit of a radiation-tolerant payload processor. It sits between
the vector register file and a 32 KiB scratchpad of eight SEC-DED banks, built from sixteen IHP SG13G2 SRAMs in four
identical hardened partitions (`vlsu_part`). The top (`vlsu_top`) holds the vector and DMA ports, lane address
generation, the lane-to-bank crossbar and return network, the in-order load buffer, the scrubber, the AXI4-Lite
registers with the error log, and an IEEE 1149.1 TAP with one memory BIST controller for all sixteen macros. The core
clock is 115.2 MHz. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and
registers in [doc/interface.rst](doc/interface.rst).

![routed top](runs/pictures/vlsu_top_routed_r9.png)

The picture shows the routed top of run R9, which R10's picture matches byte for byte: the four partitions' abstracts along the north edge and the crossbar
strip below them, under the power grid.

## Status

The partition is signed off on the layout of run P12
([runs/p12-partition-input-diodes.rst](runs/p12-partition-input-diodes.rst)): SIGNOFF PASS for `vlsu_part`
(29 groups, setup +0.075 ns, hold +0.033 ns, [runs/reports/p12_signoff_part.txt](runs/reports/p12_signoff_part.txt)),
built from an empty build folder with a diode beside every SRAM input. The stricter antenna deck now runs on the
partition's own GDS as well (`make check-antenna-strict-part`) and passes there: no gate over a ratio of 200.

The top is signed off on the layout of run R11 ([runs/r11-top-on-p12-partition.rst](runs/r11-top-on-p12-partition.rst)),
laid out again on P12's partition with `make signoff` on f46c55f: SIGNOFF PASS for `vlsu_top` in one run of every
group (30 groups, [runs/reports/r11_signoff_top_verdict.txt](runs/reports/r11_signoff_top_verdict.txt)), with setup
+0.203 ns at slow and hold +0.053 ns at fast, static IR drop 0.568%, power 185.2 mW. Flat timing through the
partitions' netlists (setup +0.1225 ns, hold +0.0621 ns), the clock check, memory BIST on the netlists, the
four-state check, scan shift, electromigration, the merged grid, the floorplan check of the top and the stricter
antenna deck on the top's GDS (no gate over 220; the highest 200.6) passed on R11. The top's DRC with the kit's extra
rules was last run on R10's layout ([runs/reports/r10_signoff_top_drc_extra.txt](runs/reports/r10_signoff_top_drc_extra.txt)).

The testbench watches the AXI4-Lite response channels at the ports in every run, and a test leaves responses
waiting for `axi_bready` and `axi_rready` (run M4, [runs/m4-axi-response-mutants.rst](runs/m4-axi-response-mutants.rst)):
a write response that stayed valid after it was taken had passed every run before.

Own checks that fail, as `signoff/pending` lists: on R11's top the trunk rule fails on five clock nets, the four
nets into the partitions' clk pins (the flow counts the diode beside each partition input as a leaf, so it gives
them no trunk rule) and one 3.99 um Metal2 stub; run R12
([runs/r12-top-trunk-rule-trial.rst](runs/r12-top-trunk-rule-trial.rst)) gave the four nets the rule, but the
rebuilt top missed setup by 0.138 ns at sign-off, so the flow stays as R11's; the routed partition's utilization (61.0%) lies one point over the
floorplan check's 60% ceiling; and `make signoff` on R11 took longer than 5 h by the sum of its stage times.

A known weakness: the partition's abstract gives its input pins no antenna gate area, so neither the top's antenna
repair nor sign-off's top run sees the gates behind a partition input. R10's GDS had two such gates at 281.6 by
`u_part3`'s Metal4 pins, found by the stricter deck; R11's has none over 200.6. Diodes beside those gates inside the
partition were tried in P12 and congested the partition's pin corridor, so they rely on the diode that the top
puts beside each partition input, and on the stricter deck run on each top GDS.

The open items stand in `signoff/pending`.
The history is in [runs/README.rst](runs/README.rst).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| sustained unit-stride throughput | 8 elements per cycle | 8 | bench, top sign-off, R11 (f46c55f) |
| load-to-use without a bank conflict | at most 7 cycles | 7 | bench, top sign-off, R11 (f46c55f) |
| memory BIST, 16 macros in parallel | within 50,000 cycles | 10,280 (RTL), 10,265 (placed netlists) | bench, 4368771; `make mbist-sim`, c3e7e97 |
| coverage, top | 90% of lines and branches | 100% and 99.35% | top sign-off, R11 (f46c55f) |
| mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | top sign-off, R11 (f46c55f) |
| mutants caught, partition | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 (90%, 85%) | P12 sign-off, f46c55f |
| partition cells | 16,000 planned | 13,543 at synthesis, 23,153 routed (without fill) | P10, 6b6961e |
| top cells | 15,000 planned | 67,284 at synthesis | R9, b303663 |
| partition utilization and aspect | 52%, about 1.3:1 | 52% at floorplan, 61.0% routed, 1.261:1 | P12, f46c55f |
| top aspect | about 2:1 | 2.000:1 (4,414.08 x 2,207.52 um) | T2, 3fa6e09 |
| channels between partitions | at most 30 um | 30 um | T2, 3fa6e09 |
| partition setup and hold, routed | no violation | met at sign-off (setup +0.075 ns, hold +0.033 ns) | P12, f46c55f |
| partition slew and capacitance | kit limits | met | P10, 6b6961e |
| partition clock tree | fanout 8, double-width trunks | skew 0.273 ns, latency 1.946 ns, 862 of 862 trunk nets on the rule | P10, 6b6961e |
| partition DRC, LVS, antennas | clean | clean at sign-off; the stricter antenna deck finds no gate over 200 | P12, f46c55f |
| partition static IR drop | 0.6% of the supply | 0.078% at 29.9 mW | P12, f46c55f |
| partition supply electromigration | 60% of the LEF DC limit at 1.25x | 17.6% (Metal1 rail) | P10, 6b6961e |
| top static IR drop | 1.0% of the supply (the top's share of 2%) | 0.568% (sign-off) | R11, f46c55f |
| top supply electromigration | 60% of the LEF DC limit at 1.25x | 27.4% (VSS Metal1 rail), 14.3% on TopMetal2, 4.9% on the partitions' pins | R4, ac1ca28 on |
| top setup and hold, clock tree | no violation | setup -0.64 ns (TNS -54.7 ns), hold +0.08 ns, at the slow corner's scaled parasitics | T6, c867eae |
| top setup and hold, global route | no violation | setup +0.10 ns, hold +0.08 ns, global-route parasitics at the corners' scale | T7, e8d3b24 |
| top detailed routing | no violation | 0 violations after the ECO and its last repair, 8,219,948 um, no antenna net at sign-off; the stricter antenna deck finds no gate over 220 | R11, f46c55f |
| top setup and hold, routed | no violation | setup +0.203 ns, hold +0.053 ns, sign-off, after the ECO | R11, f46c55f |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups, views from each corner's parasitics | P12, f46c55f |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups, on P12's partition | R11, f46c55f |
| memory BIST on netlists | 16 macros within 50,000 cycles | 10,265 cycles, all pass on the final netlists of both levels | `make mbist-sim`, T7E, T7E2 and P11 |

The partition's figures come from sign-off on its routed database, with the kit's nominal RC rules scaled by 1.12
and 0.88 for the corners. The top's logic was 1.8 times the plan at T2, mostly the load buffer's
landing queues and lane selection and the crossbar's byte merge, and the strip's power and the split of the IR budget
between the levels were set for the planned count.

CI (`.ci/run`) runs the lock, design, bench, coverage and mutant checks of both levels, the four-state check of the
control outputs after reset with its self-test, the partition flow through placement, early sign-off of both levels,
the floorplan check with its self-test, and the self-test of the stricter antenna check's report reader.

The RTL was frozen at commit 6b6961e. Each later change has a reason from a report or a failing test and is listed,
with the checks run on it, in doc/specification.rst (RTL freeze).

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also uses
OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout,
rumur for the protocol models, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
| --- | --- |
| `make bench` | lock, design and testbench checks of the top |
| `make part-place` | partition: synthesis, floorplan, power grid, placement, timing reports |
| `make part-views` | partition: clock tree, routing, GDS and the views for the top (LEF, Liberty per corner, netlist, SPEF) |
| `make top-place` | top: synthesis, floorplan, power grid, placement, timing reports, floorplan check |
| `make top-gds` | top: clock tree, global and detailed routing, the ECO stage on the routed database (`flow/vlsu_top/eco.tcl`, ending with a last repair on its own extraction in `flow/vlsu_top/last_repair.tcl`; `TOP_ECO=0` leaves it out), the final database, and GDS merged with the partition's GDS |
| `make top-fit-rc` | fits each layer's wire capacitance and resistance to the built top's routed DEF and extraction (`scripts/fit_layer_rc.py`), to compare with `flow/vlsu_top/layer_rc.tcl` |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each and the checks below, in stages side by side at fixed thread counts; each stage's wall time and status go to `build/signoff/stages.tsv` (`SIGNOFF_DRY=1` tries the schedule with sleeps) |
| `make handoff` | the views for integration in `build/handoff/LEVEL/`: GDS, LEF abstract, Liberty at the slow, fast and typical corners (input setup and hold over slew), netlist, SPEF per corner and SDC per mode |
| `make early` | `signoff run --early` on both placed levels |
| `make check-floorplan` | floorplan and scan targets of both levels |
| `make xprop` | four-state check of the control outputs after reset, on the RTL |
| `make xprop-netlist` | the same on the hierarchical netlist |
| `make part-scan-sim`, `make top-scan-sim` | scan shift through every chain of the netlists |
| `make mbist-sim`, `make mbist-sim-fault` | memory BIST of all sixteen macros through the TAP, and a run with a faulty macro that must fail |
| `make flat-timing` | setup and hold across both levels in one sta session a mode and corner |
| `make em-check` | supply current density at 1.25 times the workload's power against 60% of the LEF's DC limit |
| `make em-merged-grid` | the same over one grid of the top and its four partitions, fed from the five taps of each rail |
| `make check-clocks` | the routed top's clock skew and each partition's offset against the specification's targets |
| `make check-trunk-rule` | double-width clock trunks on the routed nets |
| `make check-antenna-strict-top` | the kit's antenna deck made stricter (a gate counts as protected only by a diode joined at or below the layer judged) on the top's GDS; over a ratio of 220 fails, over 200 is listed (outside sign-off, which passes the kit's own deck) |
| `make check-antenna-strict-part` | the same deck on the partition's own GDS, where its input pins join no wire of the top |
| `make model` | the two Murphi models (outside CI) |
| `bash .ci/run` | what CI runs |

Each of the project's own checks has a target ending in `-selftest` (or `mbist-sim-fault`) that shows it failing on
a bad input. The open-net count that the top's final stage runs on its DEF (`scripts/point_wires.py`) has no
such target; it was seen to stop the final stage on the ECO trial's database of run T6.

Build results go to `build/`. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and reference model |
| `model/` | Murphi models of the replay and ordering rules |
| `flow/` | constraints by mode and the flow's stages, per level |
| `signoff/` | sign-off configurations and limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks and simulations |
| `tests/cases/` | inputs of the checks' self-tests |
