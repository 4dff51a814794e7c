HANDOFF := build/handoff
HANDOFF_LIB_PART := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
HANDOFF_LIB_TOP := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF)/vlsu_part/vlsu_part_slow.lib

.PHONY: handoff handoff-part handoff-top

handoff: handoff-part handoff-top

# partition: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode
handoff-part: part-views part-corner-spef
	rm -rf $(HANDOFF)/vlsu_part
	mkdir -p $(HANDOFF)/vlsu_part
	cp $(PART_BUILD)/final.gds $(HANDOFF)/vlsu_part/vlsu_part.gds
	cp $(PART_BUILD)/final.v $(HANDOFF)/vlsu_part/vlsu_part.v
	cp $(PART_BUILD)/views/vlsu_part.lef $(PART_BUILD)/views/vlsu_part_slow.lib $(PART_BUILD)/views/vlsu_part_fast.lib \
	  $(PART_BUILD)/views/vlsu_part_typ.lib $(HANDOFF)/vlsu_part/
	cp $(PART_BUILD)/final.spef $(HANDOFF)/vlsu_part/vlsu_part_typ.spef
	for corner in slow fast; do cp $(PART_BUILD)/final_rc_$$corner.spef $(HANDOFF)/vlsu_part/vlsu_part_$$corner.spef; done
	for mode in func shift mbist; do \
	  DATABASE=$(PART_BUILD)/final.odb LIBERTY="$(HANDOFF_LIB_PART)" SPEF=$(PART_BUILD)/final_rc_slow.spef \
	    SDC=$(PART_FLOW)/$$mode.sdc OUT=$(HANDOFF)/vlsu_part/vlsu_part_$$mode.sdc \
	    $(PART_OPENROAD) scripts/write_mode_sdc.tcl > $(HANDOFF)/vlsu_part/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/vlsu_part/sdc_$$mode.log; exit 1; }; \
	done
	ls -l $(HANDOFF)/vlsu_part

# top: the same, with the Liberty views written from the routed top over the partition's views, one corner a
# session
handoff-top: top-gds handoff-part
	rm -rf $(HANDOFF)/vlsu_top
	mkdir -p $(HANDOFF)/vlsu_top
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/vlsu_top/vlsu_top.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF)/vlsu_top/vlsu_top.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/vlsu_top/vlsu_top_typ.spef
	for corner in slow fast; do cp $(TOP_BUILD)/final_$$corner.spef $(HANDOFF)/vlsu_top/vlsu_top_$$corner.spef; done
	for corner in slow fast typ; do \
	  CORNER=$$corner DATABASE=$(TOP_BUILD)/final.odb SPEF=$(HANDOFF)/vlsu_top/vlsu_top_$$corner.spef VIEWS=$(HANDOFF)/vlsu_top \
	    $(TOP_ENV) PART_VIEWS=$(abspath $(HANDOFF)/vlsu_part) $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl \
	    > $(HANDOFF)/vlsu_top/abstract_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/vlsu_top/abstract_$$corner.log; exit 1; }; \
	done
	for mode in func shift mbist; do \
	  DATABASE=$(TOP_BUILD)/final.odb LIBERTY="$(HANDOFF_LIB_TOP)" SPEF=$(TOP_BUILD)/final_slow.spef \
	    SDC=$(TOP_FLOW)/$$mode.sdc OUT=$(HANDOFF)/vlsu_top/vlsu_top_$$mode.sdc \
	    $(TOP_OPENROAD) scripts/write_mode_sdc.tcl > $(HANDOFF)/vlsu_top/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/vlsu_top/sdc_$$mode.log; exit 1; }; \
	done
	rm -rf $(HANDOFF)/vlsu_top/slews
	ls -l $(HANDOFF)/vlsu_top
