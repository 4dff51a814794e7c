.PHONY: flat-timing flat-timing-selftest em-check em-check-part em-check-top em-check-selftest

# flat timing of the top with its four partitions
# The routed netlists and parasitics are read as they are, and never built here.
FLAT_TOP_NETLIST ?= build/vlsu_top/final.v
FLAT_PART_NETLIST ?= build/vlsu_part/final.v
FLAT_TOP_SPEF ?= build/vlsu_top/final_{corner}.spef
FLAT_PART_SPEF ?= build/vlsu_part/final_rc_{corner}.spef
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow fast
FLAT_MAX_UNANNOTATED ?= 10
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 3600
FLAT_OUT ?= build/checks/flat_timing
# FLAT_NO_PARASITICS=1 times placed or synthesized netlists with ideal clocks and no SPEF. Such a run is for
# trying the script, and its table is no timing result.
FLAT_NO_PARASITICS ?= 0

flat-timing:
	python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --part-spef $(FLAT_PART_SPEF) --sdc-dir flow/vlsu_top --rtl rtl/vlsu_top.sv \
	  --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --max-unannotated $(FLAT_MAX_UNANNOTATED) \
	  --threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT) --out $(FLAT_OUT) \
	  $(if $(filter 1,$(FLAT_NO_PARASITICS)),--no-parasitics)

flat-timing-selftest:
	scripts/flat_timing_selftest.sh

# supply current density of each level, from signoff's ir currents
# Each level gets its own ir run under build/checks/em. EM_PART_IR_RUN or EM_TOP_IR_RUN can name a finished
# sign-off run instead (build/signoff/vlsu_part), which is used only if it read the database as it is now.
EM_PART_DATABASE ?= build/vlsu_part/final.odb
EM_TOP_DATABASE ?= build/vlsu_top/final.odb
EM_PART_IR_RUN ?=
EM_TOP_IR_RUN ?=

em-check: em-check-part em-check-top

em-check-part:
	EM_IR_RUN=$(EM_PART_IR_RUN) scripts/em_check.sh vlsu_part signoff/vlsu_part.toml $(EM_PART_DATABASE)

# the partitions' TopMetal1 supply pins carry the top's current too, so they are judged as straps
em-check-top:
	EM_IR_RUN=$(EM_TOP_IR_RUN) scripts/em_check.sh vlsu_top signoff/vlsu_top.toml $(EM_TOP_DATABASE) vlsu_part

em-check-selftest:
	scripts/em_check_selftest.sh
