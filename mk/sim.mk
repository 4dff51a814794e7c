SIM_BUILD := build/sim
SIM_CELLS := $(SIM_BUILD)/cells/sg13g2_stdcell.v
SIM_OPENROAD := openroad -exit -no_splash -no_init -threads 2
SIM_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
export SIM_CELLS

# netlists
# The routed netlist is taken when it exists, else the placed database's
# netlist, written under build/sim, else the synthesized one. The simulations
# never start the flow: a missing netlist fails the run.
SIM_TOP_NETLIST ?= $(or $(wildcard build/vlsu_top/final.v),$(if $(wildcard build/vlsu_top/3_place.odb),$(SIM_BUILD)/netlists/vlsu_top_place.v),build/vlsu_top/synth.v)
SIM_PART_NETLIST ?= $(or $(wildcard build/vlsu_part/final.v),$(if $(wildcard build/vlsu_part/3_place.odb),$(SIM_BUILD)/netlists/vlsu_part_place.v),build/vlsu_part/synth.v)

# scan chains need the placed or routed databases of both levels
TOP_SCAN_DB ?= $(firstword $(wildcard build/vlsu_top/final.odb) build/vlsu_top/3_place.odb)
PART_SCAN_DB ?= $(firstword $(wildcard build/vlsu_part/final.odb) build/vlsu_part/3_place.odb)
TOP_SCAN_TOP_NETLIST ?= $(if $(filter %final.odb,$(TOP_SCAN_DB)),build/vlsu_top/final.v,$(SIM_BUILD)/netlists/vlsu_top_place.v)
TOP_SCAN_PART_NETLIST ?= $(if $(filter %final.odb,$(PART_SCAN_DB)),build/vlsu_part/final.v,$(SIM_BUILD)/netlists/vlsu_part_place.v)

.PHONY: sim-cells mbist-sim mbist-sim-fault xprop-netlist xprop-netlist-selftest top-scan-sim top-scan-sim-selftest

# cell models
# Icarus rejects the kit's specify blocks, so the run-time copy drops them and
# ties each delayed_ timing net to its pin. Flop outputs get 0.1 ns, because
# with zero delays a flop behind a deeper clock buffer takes its neighbour's
# new value.
$(SIM_CELLS): $(SIM_KIT_CELLS)
	mkdir -p $(@D)
	perl -0p -e 's/specify.*?endspecify//gs;' \
	  -e 's/\bdelayed_(\w+)/$$1/g;' \
	  -e 's{(module\s+\w+.*?endmodule)}{ my $$m = $$1; $$m =~ s/\b(buf|not)\s*\(\s*(Q|Q_N)\s*,/$$1 #0.1 ($$2,/g if $$m =~ /ihp_dff/; $$m }gse;' \
	  $< > $@.new
	mv $@.new $@

sim-cells: $(SIM_CELLS)

# A netlist under build/sim/netlists is written from its design's placed
# database whenever the database is newer.
define sim_netlist
	@case "$(1)" in \
	  $(SIM_BUILD)/netlists/*_place.v) \
	    design=$$(basename $(1) _place.v); \
	    database=build/$$design/3_place.odb; \
	    [ -f $$database ] || { echo "$$database is missing"; exit 1; }; \
	    if [ ! -f $(1) ] || [ $$database -nt $(1) ]; then \
	      mkdir -p $(SIM_BUILD)/netlists; \
	      printf '%s\n' "read_db $$database" "write_verilog $(1)" > $(1:.v=.tcl); \
	      echo "writing $(1) from $$database"; \
	      $(SIM_OPENROAD) $(1:.v=.tcl) > $(1:.v=.log) 2>&1 || { tail -5 $(1:.v=.log); exit 1; }; \
	    fi;; \
	esac
endef

# memory BIST through the TAP
mbist-sim: $(SIM_CELLS)
	$(call sim_netlist,$(SIM_TOP_NETLIST))
	$(call sim_netlist,$(SIM_PART_NETLIST))
	scripts/mbist_sim.sh $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST) $(SIM_BUILD)/mbist

# the same run with one cell of macro 11 (u_part2, bank 6 check) stuck
mbist-sim-fault: $(SIM_CELLS)
	$(call sim_netlist,$(SIM_TOP_NETLIST))
	$(call sim_netlist,$(SIM_PART_NETLIST))
	scripts/mbist_sim_fault.sh $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST) $(SIM_BUILD)/mbist_fault 11

# control outputs after each reset
xprop-netlist: $(SIM_CELLS)
	$(call sim_netlist,$(SIM_TOP_NETLIST))
	$(call sim_netlist,$(SIM_PART_NETLIST))
	scripts/xprop_netlist.sh $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST) $(SIM_BUILD)/xprop

xprop-netlist-selftest: $(SIM_CELLS)
	$(call sim_netlist,$(SIM_TOP_NETLIST))
	$(call sim_netlist,$(SIM_PART_NETLIST))
	scripts/xprop_netlist_selftest.sh $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST) $(SIM_BUILD)/xprop_selftest

# scan shift through the eight top chains
top-scan-sim: $(SIM_CELLS)
	$(call sim_netlist,$(TOP_SCAN_TOP_NETLIST))
	$(call sim_netlist,$(TOP_SCAN_PART_NETLIST))
	scripts/top_scan_sim.sh $(TOP_SCAN_TOP_NETLIST) $(TOP_SCAN_PART_NETLIST) $(TOP_SCAN_DB) $(PART_SCAN_DB) $(SIM_BUILD)/top_scan

top-scan-sim-selftest: $(SIM_CELLS)
	$(call sim_netlist,$(TOP_SCAN_TOP_NETLIST))
	$(call sim_netlist,$(TOP_SCAN_PART_NETLIST))
	scripts/top_scan_sim_selftest.sh $(TOP_SCAN_TOP_NETLIST) $(TOP_SCAN_PART_NETLIST) $(TOP_SCAN_DB) $(PART_SCAN_DB) $(SIM_BUILD)/top_scan_selftest
