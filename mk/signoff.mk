.PHONY: signoff-part signoff-top signoff-scripts part-scan-sim-selftest check-floorplan-final check-trunk-rule \
  check-trunk-rule-selftest check-floorplan-scan-selftest

# Each level is built to GDS and signed off in a make of its own, so that the top's make finds the routed
# partition and takes its views from it. The hand-off views come last. A failing step does not stop the others, and the target fails if any
# of them failed.
FINAL_NETLISTS := SIM_TOP_NETLIST=build/vlsu_top/final.v SIM_PART_NETLIST=build/vlsu_part/final.v \
  TOP_SCAN_DB=build/vlsu_top/final.odb PART_SCAN_DB=build/vlsu_part/final.odb \
  EM_PART_IR_RUN=build/signoff/vlsu_part EM_TOP_IR_RUN=build/signoff/vlsu_top

signoff:
	status=0; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k signoff-scripts $(FINAL_NETLISTS) || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff-part: part-views
	signoff run signoff/vlsu_part.toml --record --out build/signoff/vlsu_part -j $(THREADS)

signoff-top: top-gds
	signoff run signoff/vlsu_top.toml --record --out build/signoff/vlsu_top -j $(THREADS)

# the project's own checks on both routed levels, each beside the run that shows it failing on a bad input
signoff-scripts: part-scan-sim part-scan-sim-selftest top-scan-sim top-scan-sim-selftest mbist-sim mbist-sim-fault \
  xprop-netlist xprop-netlist-selftest part-corner-spef flat-timing flat-timing-selftest em-check em-check-selftest \
  check-floorplan-final check-floorplan-selftest check-floorplan-scan-selftest check-trunk-rule check-trunk-rule-selftest

part-scan-sim-selftest: build/vlsu_part/final.odb
	scripts/scan_shift_sim_selftest.sh build/vlsu_part/final.v build/vlsu_part/final.odb build/vlsu_part/scan_sim_selftest

# outline, utilization, channels, pins and layers of both routed levels
check-floorplan-final:
	$(TOP_CHECK) part build/vlsu_part/final.odb
	$(TOP_CHECK) top build/vlsu_top/final.odb

# double-width clock trunks on both routed levels
check-trunk-rule:
	$(TOP_OPENROAD) -python scripts/check_trunk_rule.py build/vlsu_part/final.odb
	$(TOP_OPENROAD) -python scripts/check_trunk_rule.py build/vlsu_top/final.odb

# The check must reject the partition before detailed routing, where no trunk has a wire yet.
check-trunk-rule-selftest:
	if $(TOP_OPENROAD) -python scripts/check_trunk_rule.py build/vlsu_part/5_1_grt.odb > build/vlsu_part/trunk_selftest.log 2>&1; then \
	  echo "check_trunk_rule passed an unrouted partition"; exit 1; \
	fi
	grep -q "is not routed" build/vlsu_part/trunk_selftest.log
	@echo "check_trunk_rule rejected the unrouted partition"

# The check must reject a copy of the routed top in which one flop's scan input is cut off its chain.
check-floorplan-scan-selftest:
	mkdir -p build/vlsu_top/selftest
	printf '%s\n' 'read_db build/vlsu_top/final.odb' \
	  'set block [ord::get_db_block]' \
	  'set cut ""' \
	  'foreach inst [$$block getInsts] {' \
	  '  set scd [$$inst findITerm SCD]' \
	  '  if {$$scd ne "NULL" && [$$scd getNet] ne "NULL" && [[$$scd getNet] getSigType] eq "SIGNAL"} { $$scd disconnect; set cut [$$inst getName]; break }' \
	  '}' \
	  'if {$$cut eq ""} { error "no connected scan input found" }' \
	  'puts "cut the scan input of $$cut"' \
	  'write_db build/vlsu_top/selftest/cut_chain.odb' > build/vlsu_top/selftest/cut_chain.tcl
	$(TOP_OPENROAD) build/vlsu_top/selftest/cut_chain.tcl
	if $(TOP_CHECK) top build/vlsu_top/selftest/cut_chain.odb > build/vlsu_top/selftest/cut_chain.log 2>&1; then \
	  echo "check_floorplan passed a cut scan chain"; exit 1; \
	fi
	grep -q "scan chains end at" build/vlsu_top/selftest/cut_chain.log
	@echo "check_floorplan rejected the cut scan chain"
