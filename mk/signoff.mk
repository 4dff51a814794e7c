.PHONY: signoff-part signoff-top signoff-scripts signoff-stages-selftest part-scan-sim-selftest check-floorplan-final \
  check-floorplan-final-part check-floorplan-final-top check-trunk-rule check-trunk-rule-part check-trunk-rule-top \
  check-trunk-rule-selftest check-floorplan-scan-selftest check-antenna-strict-top check-antenna-strict-selftest \
  check-antenna-strict-part

FINAL_NETLISTS := SIM_TOP_NETLIST=build/vlsu_top/final.v SIM_PART_NETLIST=build/vlsu_part/final.v \
  TOP_SCAN_DB=build/vlsu_top/final.odb PART_SCAN_DB=build/vlsu_part/final.odb \
  EM_PART_IR_RUN=build/signoff/vlsu_part EM_TOP_IR_RUN=build/signoff/vlsu_top

# make signoff runs its stages side by side, each at a fixed number of threads, and writes a row for each
# to stages.tsv. A stage is skipped when a stage whose results it needs did not pass, the others go on, and
# the verdict fails if any stage failed or was skipped. Each stage is a make of its own, so that the top's
# make finds the routed partition when it starts and takes its views from it.
SIGNOFF_CORES ?= 15
SIGNOFF_PART_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 4
SIGNOFF_DRC_JOBS ?= 6

# dry run
# SIGNOFF_DRY=SECONDS puts a sleep in place of every stage (scripts/stage.sh), and the stages named in
# SIGNOFF_FAIL then fail.
SIGNOFF_DRY ?=
SIGNOFF_FAIL ?=
export SIGNOFF_DRY SIGNOFF_FAIL
STAGE_DIR ?= $(if $(SIGNOFF_DRY),build/signoff_dry,build/signoff)
STAGE_TABLE = $(STAGE_DIR)/stages.tsv

# threads
# A lane holds the most threads that one of its steps takes. Its openroad checks and the top's hand-off views
# run with TOP_OPENROAD at the lane's own count, since they read the routed databases and write no layout.
PART_FLOW_THREADS = $(lastword $(PART_OPENROAD))
TOP_FLOW_THREADS = $(lastword $(TOP_OPENROAD))
SELFTEST_THREADS := 1
PART_CHECK_THREADS := 3
TOP_CHECK_THREADS := 4
TOP_LAYOUT_THREADS := 3
TOP_SCAN_THREADS := 2
lane_openroad = TOP_OPENROAD='$(subst -threads $(TOP_FLOW_THREADS),-threads $(1),$(TOP_OPENROAD))'

# stages and lanes
SELFTEST_STEPS := flat-timing-selftest em-check-selftest signoff-stages-selftest check-antenna-strict-selftest
PART_CHECK_STEPS := sim-cells part-scan-sim part-scan-sim-selftest check-floorplan-final-part check-trunk-rule-part \
  check-trunk-rule-selftest check-antenna-strict-part
PART_HANDOFF_STEPS := em-check-part handoff-part
# The electromigration checks read the sign-off's IR runs; the others need only the routed top.
TOP_CHECK_STEPS := em-check-top em-merged-grid em-merged-grid-selftest check-clocks check-clocks-selftest flat-timing
TOP_LAYOUT_STEPS := mbist-sim mbist-sim-fault xprop-netlist xprop-netlist-selftest check-floorplan-final-top \
  check-floorplan-selftest check-floorplan-scan-selftest check-trunk-rule-top handoff-top
TOP_SCAN_STEPS := top-scan-sim top-scan-sim-selftest
# the stricter antenna deck takes the DRC's threads once the DRC has ended
TOP_ANTENNA_STEPS := check-antenna-strict-top
SIGNOFF_STAGES := part-build top-cts top-gds part-signoff top-drc top-signoff $(SELFTEST_STEPS) $(PART_CHECK_STEPS) \
  $(PART_HANDOFF_STEPS) $(TOP_CHECK_STEPS) $(TOP_LAYOUT_STEPS) $(TOP_SCAN_STEPS) $(TOP_ANTENNA_STEPS)

# every check of the block but drc, which runs on its own and records no figure
SIGNOFF_TOP_ONLY := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

# Only the build stages may evaluate the partition's and the top's stamps, because two makes that rewrite
# the same .inputs file at once can leave it changed and start a flow stage again. The lanes take the built
# databases as they are (make -o). The stages name make through SIGNOFF_MAKE, so that make -n prints them
# and does not start them.
SIGNOFF_MAKE = $(MAKE)
PART_LANE = $(SIGNOFF_MAKE) -o $(PART_BUILD)/final.odb -o part-views $(FINAL_NETLISTS)
TOP_LANE = $(PART_LANE) -o $(TOP_BUILD)/final.odb -o $(TOP_BUILD)/2_floorplan.odb -o top-gds -o handoff-part
stage = scripts/stage.sh $(STAGE_TABLE) $(1) $(2) '$(3)' $(4)
lane = for step in $(3); do $(call stage,$$step,$(1),$(2),$(4) $$step) || exit 1; done
max = $(shell echo $$(( $(1) > $(2) ? $(1) : $(2) )))

signoff:
	@[ "$(word $(words $(TOP_OPENROAD)),x $(TOP_OPENROAD))" = -threads ] \
	  || { echo "TOP_OPENROAD does not end with -threads N: $(TOP_OPENROAD)"; exit 1; }
	@beside_part=$$(( $(PART_FLOW_THREADS) + $(SELFTEST_THREADS) )); \
	beside_top=$$(( $(TOP_FLOW_THREADS) + $(call max,$(SIGNOFF_PART_JOBS),$(PART_FLOW_THREADS)) + $(call max,$(SELFTEST_THREADS),$(PART_CHECK_THREADS)) )); \
	routed=$$(( $(SIGNOFF_DRC_JOBS) + $(call max,$(SIGNOFF_TOP_JOBS),$(TOP_CHECK_THREADS)) + $(TOP_SCAN_THREADS) + $(TOP_LAYOUT_THREADS) )); \
	echo "threads: $$beside_part beside the partition's build, $$beside_top beside the top's, $$routed on the routed top"; \
	for threads in $$beside_part $$beside_top $$routed; do \
	  [ $$threads -le $(SIGNOFF_CORES) ] || { echo "more threads than the $(SIGNOFF_CORES) cores"; exit 1; }; \
	done
	rm -rf $(STAGE_DIR)/stages
	mkdir -p $(STAGE_DIR)/stages
	printf 'stage\tthreads\tstart\tend\tseconds\tstatus\tcommand\n' > $(STAGE_TABLE)
	$(MAKE) -k -j $(words $(SIGNOFF_STAGES)) stage-verdict

# partition, with its sign-off and own checks beside the top's build
stage-part-build:
	$(call stage,part-build,$(PART_FLOW_THREADS),,$(SIGNOFF_MAKE) part-views part-corner-spef)

stage-selftests:
	$(call lane,$(SELFTEST_THREADS),,$(SELFTEST_STEPS),$(SIGNOFF_MAKE))

stage-part-checks: stage-part-build stage-selftests
	$(call lane,$(PART_CHECK_THREADS),part-build,$(PART_CHECK_STEPS),$(PART_LANE) $(call lane_openroad,$(PART_CHECK_THREADS)))

stage-part-signoff: stage-part-build
	$(call stage,part-signoff,$(SIGNOFF_PART_JOBS),part-build,signoff run signoff/vlsu_part.toml --record --out build/signoff/vlsu_part -j $(SIGNOFF_PART_JOBS))

stage-part-handoff: stage-part-signoff
	$(call lane,$(call max,$(SIGNOFF_PART_JOBS),$(PART_FLOW_THREADS)),part-build,$(PART_HANDOFF_STEPS),$(PART_LANE))

# top
stage-top-cts: stage-part-build
	$(call stage,top-cts,$(TOP_FLOW_THREADS),part-build,$(SIGNOFF_MAKE) top-cts)

stage-top-gds: stage-top-cts
	$(call stage,top-gds,$(TOP_FLOW_THREADS),top-cts,$(SIGNOFF_MAKE) top-gds)

# The routed top's stages wait for every partition stage, so that their threads never add to those. Its
# sign-off needs the partition's run in build/signoff, and the DRC runs beside the other groups.
PARTITION_STAGES := stage-part-signoff stage-part-handoff stage-part-checks stage-selftests

stage-top-drc: stage-top-gds $(PARTITION_STAGES)
	$(call stage,top-drc,$(SIGNOFF_DRC_JOBS),top-gds,signoff run signoff/vlsu_top.toml --only drc --out build/signoff/vlsu_top_drc -j $(SIGNOFF_DRC_JOBS))

stage-top-signoff: stage-top-gds $(PARTITION_STAGES)
	$(call stage,top-signoff,$(SIGNOFF_TOP_JOBS),top-gds,signoff run signoff/vlsu_top.toml --only $(SIGNOFF_TOP_ONLY) --record --out build/signoff/vlsu_top -j $(SIGNOFF_TOP_JOBS))

stage-top-checks: stage-top-signoff
	$(call lane,$(call max,$(SIGNOFF_TOP_JOBS),$(TOP_CHECK_THREADS)),top-gds,$(TOP_CHECK_STEPS),$(TOP_LANE) $(call lane_openroad,$(TOP_CHECK_THREADS)))

stage-top-layout-checks: stage-top-gds $(PARTITION_STAGES)
	$(call lane,$(TOP_LAYOUT_THREADS),top-gds,$(TOP_LAYOUT_STEPS),$(TOP_LANE) $(call lane_openroad,$(TOP_LAYOUT_THREADS)))

stage-top-scan: stage-top-gds $(PARTITION_STAGES)
	$(call lane,$(TOP_SCAN_THREADS),top-gds,$(TOP_SCAN_STEPS),$(TOP_LANE))

stage-top-antenna: stage-top-drc
	$(call lane,$(SIGNOFF_DRC_JOBS),top-gds,$(TOP_ANTENNA_STEPS),$(TOP_LANE))

stage-verdict: stage-top-drc stage-top-antenna stage-top-checks stage-top-layout-checks stage-top-scan
	python3 scripts/stage_verdict.py $(STAGE_TABLE) $(SIGNOFF_CORES) $(SIGNOFF_STAGES)

.PHONY: stage-part-build stage-selftests stage-part-checks stage-part-signoff stage-part-handoff stage-top-cts \
  stage-top-gds stage-top-drc stage-top-antenna stage-top-signoff stage-top-checks stage-top-layout-checks stage-top-scan \
  stage-verdict

signoff-stages-selftest:
	scripts/stage_selftest.sh

# each level alone, in one sign-off run
signoff-part: part-views
	signoff run signoff/vlsu_part.toml --record --out build/signoff/vlsu_part -j $(THREADS)

signoff-top: top-gds
	signoff run signoff/vlsu_top.toml --record --out build/signoff/vlsu_top -j $(THREADS)

# the project's own checks on both routed levels, each beside the run that shows it failing on a bad input
signoff-scripts: part-scan-sim part-scan-sim-selftest top-scan-sim top-scan-sim-selftest mbist-sim mbist-sim-fault \
  xprop-netlist xprop-netlist-selftest part-corner-spef flat-timing flat-timing-selftest em-check em-check-selftest \
  check-floorplan-final check-floorplan-selftest check-floorplan-scan-selftest check-trunk-rule check-trunk-rule-selftest \
  check-clocks check-clocks-selftest em-merged-grid em-merged-grid-selftest check-antenna-strict-top check-antenna-strict-selftest

part-scan-sim-selftest: build/vlsu_part/final.odb
	scripts/scan_shift_sim_selftest.sh build/vlsu_part/final.v build/vlsu_part/final.odb build/vlsu_part/scan_sim_selftest

# outline, utilization, channels, pins and layers of both routed levels
check-floorplan-final: check-floorplan-final-part check-floorplan-final-top

check-floorplan-final-part:
	$(TOP_CHECK) part build/vlsu_part/final.odb

check-floorplan-final-top:
	$(TOP_CHECK) top build/vlsu_top/final.odb

# double-width clock trunks on both routed levels
check-trunk-rule: check-trunk-rule-part check-trunk-rule-top

check-trunk-rule-part:
	$(TOP_OPENROAD) -python scripts/check_trunk_rule.py build/vlsu_part/final.odb

check-trunk-rule-top:
	$(TOP_OPENROAD) -python scripts/check_trunk_rule.py build/vlsu_top/final.odb

# The kit's antenna deck made stricter (scripts/antenna_strict.sh) on the top's GDS, which holds the partitions'
# cells: gate polygons over the ratio of 220 fail, those over 200 are listed.
check-antenna-strict-top:
	scripts/antenna_strict.sh build/vlsu_top/final.gds vlsu_top build/vlsu_top/antenna_strict $(SIGNOFF_DRC_JOBS)

# The same deck on the partition's own GDS, where its input pins join no wire of the top, with the partition's
# check lane's threads.
check-antenna-strict-part:
	scripts/antenna_strict.sh build/vlsu_part/final.gds vlsu_part build/vlsu_part/antenna_strict $(PART_CHECK_THREADS)

check-antenna-strict-selftest:
	scripts/antenna_strict_selftest.sh build/checks/selftest/antenna_strict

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

# Small pictures of both routed levels from their GDS, for the run record: generated by
# scripts/layout_picture.py and committed under runs/pictures with the run that made them.
.PHONY: routed-pictures
routed-pictures:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/vlsu_part/final.gds runs/pictures/vlsu_part_routed.png 600
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/vlsu_top/final.gds runs/pictures/vlsu_top_routed.png 1200

# clock distribution of the routed top against the specification's targets, at the slow corner
CLOCK_SKEW_LIMIT := 0.3
CLOCK_OFFSET_LIMIT := 0.1
CLOCK_CHECK = CORNER=slow SPEF=build/vlsu_top/final_slow.spef CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_OFFSET_LIMIT=$(CLOCK_OFFSET_LIMIT) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/clock_report.tcl

.PHONY: check-clocks check-clocks-selftest
check-clocks:
	DATABASE=build/vlsu_top/final.odb $(CLOCK_CHECK)

# The check must reject a copy of the routed top with a delay cell ahead of one partition's clock pin.
check-clocks-selftest:
	mkdir -p build/vlsu_top/selftest
	printf '%s\n' 'read_db build/vlsu_top/final.odb' \
	  'set block [ord::get_db_block]' \
	  'set pin [[$$block findInst u_part0] findITerm clk]' \
	  'set delay [odb::dbInst_create $$block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] clock_check_delay]' \
	  'set net [odb::dbNet_create $$block clock_check_delay_out]' \
	  '[$$delay findITerm A] connect [$$pin getNet]' \
	  '$$pin disconnect' \
	  '$$pin connect $$net' \
	  '[$$delay findITerm X] connect $$net' \
	  '$$delay setLocation {*}[[$$pin getInst] getLocation]' \
	  '$$delay setPlacementStatus PLACED' \
	  'write_db build/vlsu_top/selftest/late_partition.odb' > build/vlsu_top/selftest/late_partition.tcl
	$(TOP_OPENROAD) build/vlsu_top/selftest/late_partition.tcl
	if DATABASE=build/vlsu_top/selftest/late_partition.odb $(CLOCK_CHECK) > build/vlsu_top/selftest/late_partition.log 2>&1; then \
	  echo "the clock check passed a partition clocked late"; exit 1; \
	fi
	grep -q "clock targets FAIL.*u_part0" build/vlsu_top/selftest/late_partition.log
	@echo "the clock check rejected the partition clocked late"
