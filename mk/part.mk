PART_BUILD := build/vlsu_part
PART_FLOW := flow/vlsu_part
PART_ORFS := $(abspath $(PART_BUILD))/orfs
PART_RESULTS := $(PART_ORFS)/results/ihp-sg13g2/vlsu_part/base
PART_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/vlsu_part.json)
PART_SDC := $(PART_FLOW)/func.sdc $(PART_FLOW)/shift.sdc $(PART_FLOW)/mbist.sdc
PART_OPENROAD := openroad -exit -no_splash -no_init -threads 4
# The views come from the routed database once it exists, and from the placed
# one before, so that a first top build needs no partition route.
PART_ABSTRACT_DB ?= $(firstword $(wildcard $(PART_BUILD)/final.odb) $(PART_BUILD)/3_place.odb)

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-finish part-gds part-views part-scan-sim part-abstract part-corner-spef FORCE

FORCE:

# A stage reruns only when the checksum of its inputs changes: each .inputs
# file is rewritten, and so gets a new time, only when its content differs.
define part_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PART_BUILD)/synth.inputs: FORCE
	$(call part_inputs,$(PART_RTL) $(PART_FLOW)/config.mk $(PART_FLOW)/func.sdc)

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.inputs
	rm -rf $(PART_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PART_FLOW)/config.mk) \
	  WORK_HOME=$(PART_ORFS) FLOW_VARIANT=base NUM_CORES=4 synth
	cp $(PART_RESULTS)/1_2_yosys.v $@
	cp $(PART_ORFS)/reports/ihp-sg13g2/vlsu_part/base/synth_stat.txt $(PART_BUILD)/synth_stat.txt

part-synth: $(PART_BUILD)/synth.v

$(PART_BUILD)/floorplan.inputs: $(PART_BUILD)/synth.v FORCE
	$(call part_inputs,$(PART_BUILD)/synth.v $(PART_FLOW)/common.tcl $(PART_FLOW)/modes.tcl $(PART_FLOW)/floorplan.tcl $(PART_FLOW)/pdn.tcl $(PART_SDC))

$(PART_BUILD)/2_pdn.odb: $(PART_BUILD)/floorplan.inputs
	$(PART_OPENROAD) $(PART_FLOW)/floorplan.tcl 2>&1 | tee $(PART_BUILD)/2_floorplan.log; exit $${PIPESTATUS[0]}
	$(PART_OPENROAD) $(PART_FLOW)/pdn.tcl 2>&1 | tee $(PART_BUILD)/2_pdn.log; exit $${PIPESTATUS[0]}

part-floorplan: $(PART_BUILD)/2_pdn.odb

$(PART_BUILD)/place.inputs: $(PART_BUILD)/2_pdn.odb FORCE
	$(call part_inputs,$(PART_BUILD)/2_pdn.odb $(PART_FLOW)/common.tcl $(PART_FLOW)/modes.tcl $(PART_FLOW)/place.tcl $(PART_SDC))

$(PART_BUILD)/3_place.odb: $(PART_BUILD)/place.inputs
	$(PART_OPENROAD) $(PART_FLOW)/place.tcl 2>&1 | tee $(PART_BUILD)/3_place.log; exit $${PIPESTATUS[0]}
	mkdir -p $(PART_BUILD)/reports
	for mode in func shift mbist; do \
	  MODE=$$mode DATABASE=$@ REPORT_DIR=$(PART_BUILD)/reports $(PART_OPENROAD) $(PART_FLOW)/modes.tcl > $(PART_BUILD)/reports/timing_$$mode.log 2>&1 || exit 1; \
	done
	cat $(PART_BUILD)/reports/timing_*.summary

part-place: $(PART_BUILD)/3_place.odb

$(PART_BUILD)/cts.inputs: $(PART_BUILD)/3_place.odb FORCE
	$(call part_inputs,$(PART_BUILD)/3_place.odb $(PART_FLOW)/common.tcl $(PART_FLOW)/cts.tcl $(PART_FLOW)/func.sdc scripts/clock_report.tcl)

$(PART_BUILD)/4_cts.odb: $(PART_BUILD)/cts.inputs
	$(PART_OPENROAD) $(PART_FLOW)/cts.tcl 2>&1 | tee $(PART_BUILD)/4_cts.log; exit $${PIPESTATUS[0]}
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$@ $(PART_OPENROAD) scripts/clock_report.tcl \
	    > $(PART_BUILD)/reports/clock_cts_$$corner.txt 2>&1 || { tail -20 $(PART_BUILD)/reports/clock_cts_$$corner.txt; rm -f $@; exit 1; }; \
	  grep -v "^\[" $(PART_BUILD)/reports/clock_cts_$$corner.txt; \
	done

part-cts: $(PART_BUILD)/4_cts.odb

$(PART_BUILD)/grt.inputs: $(PART_BUILD)/4_cts.odb FORCE
	$(call part_inputs,$(PART_BUILD)/4_cts.odb $(PART_FLOW)/common.tcl $(PART_FLOW)/grt.tcl $(PART_FLOW)/diodes.tcl $(PART_FLOW)/macro_hold.tcl $(PART_FLOW)/func.sdc)

# The global router drops a clock trunk's non-default rule where it finds no
# room for it, with only a warning (GRT-0273), so the stage fails on it.
$(PART_BUILD)/5_1_grt.odb: $(PART_BUILD)/grt.inputs
	$(PART_OPENROAD) $(PART_FLOW)/grt.tcl 2>&1 | tee $(PART_BUILD)/5_1_grt.log; exit $${PIPESTATUS[0]}
	if grep "GRT-0273" $(PART_BUILD)/5_1_grt.log; then rm -f $@; exit 1; fi

part-grt: $(PART_BUILD)/5_1_grt.odb

$(PART_BUILD)/route.inputs: $(PART_BUILD)/5_1_grt.odb FORCE
	$(call part_inputs,$(PART_BUILD)/5_1_grt.odb $(PART_FLOW)/common.tcl $(PART_FLOW)/route.tcl)

$(PART_BUILD)/5_route.odb: $(PART_BUILD)/route.inputs
	$(PART_OPENROAD) $(PART_FLOW)/route.tcl 2>&1 | tee $(PART_BUILD)/5_route.log; exit $${PIPESTATUS[0]}

$(PART_BUILD)/finish.inputs: $(PART_BUILD)/5_route.odb FORCE
	$(call part_inputs,$(PART_BUILD)/5_route.odb $(PART_BUILD)/5_route.spef $(PART_FLOW)/common.tcl $(PART_FLOW)/finish.tcl $(PART_FLOW)/timing.tcl $(PART_SDC) scripts/clock_report.tcl)

# the routed database as the final one, with its DEF, netlist and SPEF, then
# routed timing of every mode, one corner a session
$(PART_BUILD)/final.odb: $(PART_BUILD)/finish.inputs
	$(PART_OPENROAD) $(PART_FLOW)/finish.tcl 2>&1 | tee $(PART_BUILD)/6_finish.log; exit $${PIPESTATUS[0]}
	cp $(PART_BUILD)/5_route.spef $(PART_BUILD)/final.spef
	for mode in func shift mbist; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner DATABASE=$@ SPEF=$(PART_BUILD)/final.spef REPORT_DIR=$(PART_BUILD)/reports \
	      $(PART_OPENROAD) $(PART_FLOW)/timing.tcl > $(PART_BUILD)/reports/routed_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(PART_BUILD)/reports/routed_$${mode}_$$corner.log; rm -f $@; exit 1; }; \
	  done; \
	done
	cat $(PART_BUILD)/reports/routed_*.summary
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$@ SPEF=$(PART_BUILD)/final.spef $(PART_OPENROAD) scripts/clock_report.tcl \
	    > $(PART_BUILD)/reports/clock_routed_$$corner.txt 2>&1 || { tail -20 $(PART_BUILD)/reports/clock_routed_$$corner.txt; rm -f $@; exit 1; }; \
	  grep -v "^\[" $(PART_BUILD)/reports/clock_routed_$$corner.txt; \
	done

part-route: $(PART_BUILD)/5_route.odb

part-finish: $(PART_BUILD)/final.odb

# The tech file names the LEFs by absolute path, so the DEF can be streamed
# from any folder without losing its vias.
PART_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PART_GDS_INPUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

# the macros' GDS holds empty bit-cell placeholders, which the merge may leave empty
$(PART_BUILD)/final.gds: $(PART_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(PART_BUILD)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(abspath $(PART_BUILD)) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=vlsu_part -rd in_def=$(PART_BUILD)/final.def -rd in_files="$(PART_GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$(PART_BUILD)/final_stream.gds -rd tech_file=$(PART_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PART_BUILD)/6_gds.log; exit $${PIPESTATUS[0]}
	mv $(PART_BUILD)/final_stream.gds $@

part-gds: $(PART_BUILD)/final.gds

# The routed partition's parasitics at each corner's scale (final_rc.spef nominal, for typ), for its timing views,
# flat timing and the hand-off. The partition's own stage reports read the nominal final.spef. Like the stages, they
# are written again only when the checksum of their inputs changes, not when a checkout gives the scripts new dates.
$(PART_BUILD)/corner_spef.inputs: $(PART_BUILD)/final.odb FORCE
	$(call part_inputs,$(PART_BUILD)/final.odb scripts/corner_spef.tcl flow/vlsu_top/rc.tcl flow/vlsu_top/finish.tcl)

$(PART_BUILD)/final_rc_slow.spef: $(PART_BUILD)/corner_spef.inputs
	DATABASE=$(PART_BUILD)/final.odb PREFIX=$(PART_BUILD)/final_rc $(PART_OPENROAD) scripts/corner_spef.tcl \
	  > $(PART_BUILD)/final_rc.log 2>&1 || { tail -20 $(PART_BUILD)/final_rc.log; exit 1; }

part-corner-spef: $(PART_BUILD)/final_rc_slow.spef

# scan shift through every chain of the routed netlist
part-scan-sim: $(PART_BUILD)/final.odb
	scripts/scan_shift_sim.sh $(PART_BUILD)/final.v $(PART_BUILD)/final.odb $(PART_BUILD)/scan_sim

# views of the routed partition for the top
part-views: $(PART_BUILD)/final.gds
	$(MAKE) part-abstract PART_ABSTRACT_DB=$(PART_BUILD)/final.odb
	cp $(PART_BUILD)/final.v $(PART_BUILD)/views/vlsu_part.v
	cp $(PART_BUILD)/final.spef $(PART_BUILD)/views/vlsu_part.spef

# Each corner's view reads that corner's parasitics: final_rc_slow.spef (capacitance x1.12), final_rc_fast.spef
# (x0.88) and the nominal final_rc.spef for typ.
PART_ABSTRACT_RC := $(if $(filter %final.odb,$(PART_ABSTRACT_DB)),$(PART_BUILD)/final_rc)
PART_ABSTRACT_SPEFS := $(if $(PART_ABSTRACT_RC),$(PART_ABSTRACT_RC).spef $(PART_ABSTRACT_RC)_slow.spef $(PART_ABSTRACT_RC)_fast.spef)

$(PART_BUILD)/views/abstract.inputs: $(PART_ABSTRACT_DB) $(if $(PART_ABSTRACT_RC),$(PART_ABSTRACT_RC)_slow.spef) FORCE
	$(call part_inputs,$(PART_ABSTRACT_DB) $(PART_ABSTRACT_SPEFS) $(PART_FLOW)/common.tcl $(PART_FLOW)/abstract.tcl $(PART_FLOW)/func.sdc scripts/view_slew_tables.py)

# one corner a session, so that each view keeps its own corner's delays
$(PART_BUILD)/views/vlsu_part.lef: $(PART_BUILD)/views/abstract.inputs
	for corner in slow fast typ; do \
	  spef=$(PART_ABSTRACT_RC)$$(test $$corner = typ || echo _$$corner).spef; \
	  CORNER=$$corner DATABASE=$(PART_ABSTRACT_DB) $(if $(PART_ABSTRACT_RC),SPEF=$$spef) $(PART_OPENROAD) $(PART_FLOW)/abstract.tcl > $(PART_BUILD)/views/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(PART_BUILD)/views/abstract_$$corner.log; exit 1; }; \
	done

part-abstract: $(PART_BUILD)/views/vlsu_part.lef
