.PHONY: em-merged-grid em-merged-grid-selftest

# supply current density of the top and its partitions as one grid
# The routed databases and sign-off's ir folders are read as they are, and never built here.
EM_MERGED_TOP_DATABASE ?= build/vlsu_top/final.odb
EM_MERGED_PART_DATABASE ?= build/vlsu_part/final.odb
EM_MERGED_TOP_IR ?= build/signoff/vlsu_top/ir
EM_MERGED_PART_IR ?= build/signoff/vlsu_part/ir
EM_MERGED_OUT ?= build/checks/em_merged
EM_MERGED_LABEL ?=

em-merged-grid:
	python3 scripts/em_merged_grid.py --top-database $(EM_MERGED_TOP_DATABASE) \
	  --part-database $(EM_MERGED_PART_DATABASE) --top-ir $(EM_MERGED_TOP_IR) --part-ir $(EM_MERGED_PART_IR) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(EM_MERGED_OUT) \
	  $(if $(EM_MERGED_LABEL),--label "$(EM_MERGED_LABEL): ")

em-merged-grid-selftest:
	EM_MERGED_TOP_DATABASE=$(EM_MERGED_TOP_DATABASE) EM_MERGED_PART_DATABASE=$(EM_MERGED_PART_DATABASE) \
	  EM_MERGED_TOP_IR=$(EM_MERGED_TOP_IR) EM_MERGED_PART_IR=$(EM_MERGED_PART_IR) scripts/em_merged_grid_selftest.sh
