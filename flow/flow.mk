# Tuncurry-LZXD physical flow: ORFS synthesis, then the project's own stages
FLOW_VARIANT ?= base
DESIGN_JSON ?= $(CURDIR)/design.json
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(FLOW_VARIANT) DESIGN_JSON=$(DESIGN_JSON) DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_RESULTS = build/flow/results/asap7/lzxd/$(FLOW_VARIANT)
FLOW_LOGS = build/flow/logs/asap7/lzxd/$(FLOW_VARIANT)
FLOW_REPORTS = build/flow/reports/asap7/lzxd/$(FLOW_VARIANT)
FLOW_SOURCES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Content stamps
# A stage depends on the stamps of its inputs, not on the files, and a stamp is rewritten
# only when its file's content changes. A fresh checkout, whose files are all new, then
# reruns nothing that a kept build folder already holds. A first stamp takes its file's date.
STAMPS = build/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if [ ! -f $@ ]; then touch -r $* $@.new; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:
FLOW_SETTINGS = $(call stamp,flow/config.mk constraints/func.sdc flow/scripts/load.tcl $(GRADE_SETTINGS))
LATE_SETTINGS = $(FLOW_SETTINGS) $(call stamp,flow/stages.mk $(GRADE_STAGES))

# A grade's settings (flow/config.mk includes them)
GRADE_SETTINGS = $(if $(GRADE),flow/grade_$(GRADE)_settings.mk)
GRADE_STAGES = $(if $(GRADE),flow/grade_$(GRADE)_stages.mk)

# One of the project's stages in openroad, with the ORFS environment. The run target
# keeps no exit status, so the stage counts only if it wrote its database.
define flow_stage
	@rm -f $@
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(notdir $(basename $@)) run
	@test -f $@ || { echo "flow: $(1) wrote no $@"; exit 1; }
endef

.PHONY: flow-synth flow-floorplan flow-pdn flow-drop flow-scan flow-global flow-place flow-cts flow-cts-repair flow-global-route flow-route flow-eco flow-final flow-gds flow-views flow-picture flow-check flow-early flow-ci

flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-pdn: $(FLOW_RESULTS)/3_pdn.odb
flow-drop: $(FLOW_REPORTS)/3_pdn_drop.txt
flow-scan: $(FLOW_RESULTS)/4_scan.odb
flow-global: $(FLOW_RESULTS)/5_1_global.odb
flow-place: $(FLOW_RESULTS)/5_place.odb
flow-cts: $(FLOW_RESULTS)/6_1_cts.odb
flow-cts-repair: $(FLOW_RESULTS)/6_cts.odb
flow-global-route: $(FLOW_RESULTS)/7_1_global_route.odb
flow-route: $(FLOW_RESULTS)/7_route.odb
flow-eco: $(FLOW_RESULTS)/8_3_eco_swap.odb
flow-final: $(FLOW_RESULTS)/9_final.odb
flow-gds: $(FLOW_RESULTS)/9_final.gds
flow-views: $(FLOW_RESULTS)/9_final_slow.lib $(FLOW_RESULTS)/9_final_fast.lib $(FLOW_RESULTS)/9_final_func.sdc $(FLOW_RESULTS)/9_final_shift.sdc

$(FLOW_RESULTS)/1_synth.odb: $(call stamp,$(patsubst $(CURDIR)/%,%,$(DESIGN_JSON)) $(FLOW_SOURCES) flow/config.mk constraints/func.sdc $(GRADE_SETTINGS))
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call stamp,flow/scripts/floorplan.tcl) $(FLOW_SETTINGS)
	$(call flow_stage,floorplan)

$(FLOW_RESULTS)/3_pdn.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,flow/scripts/pdn.tcl) $(FLOW_SETTINGS)
	$(call flow_stage,pdn)

# The drop run reads the grid and writes only a report, so no stage waits for it.
$(FLOW_REPORTS)/3_pdn_drop.txt: $(FLOW_RESULTS)/3_pdn.odb $(call stamp,flow/scripts/pdn_drop.tcl) $(FLOW_SETTINGS)
	@rm -f $@
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/pdn_drop.tcl RUN_LOG_NAME_STEM=3_pdn_drop run
	grep -A11 "IR report" $(FLOW_LOGS)/3_pdn_drop.log > $@

$(FLOW_RESULTS)/4_scan.odb: $(FLOW_RESULTS)/3_pdn.odb $(call stamp,flow/scripts/scan.tcl) $(FLOW_SETTINGS)
	$(call flow_stage,scan)

$(FLOW_RESULTS)/5_1_global.odb: $(FLOW_RESULTS)/4_scan.odb $(call stamp,flow/scripts/global_place.tcl) $(FLOW_SETTINGS)
	$(call flow_stage,global_place)

# A grade with spare cells places them after global placement (5_2_spares.odb), and the
# legal placement starts from there.
export PLACE_INPUT := $(if $(GRADE),5_2_spares.odb,5_1_global.odb)
$(FLOW_RESULTS)/5_2_spares.odb: $(FLOW_RESULTS)/5_1_global.odb $(call stamp,flow/scripts/spares.tcl) $(FLOW_SETTINGS)
	$(call flow_stage,spares)

$(FLOW_RESULTS)/5_place.odb: $(FLOW_RESULTS)/$(PLACE_INPUT) $(call stamp,flow/scripts/detail_place.tcl flow/scripts/report.tcl) $(FLOW_SETTINGS)
	$(call flow_stage,detail_place)

$(FLOW_RESULTS)/6_1_cts.odb: $(FLOW_RESULTS)/5_place.odb $(call stamp,flow/scripts/cts.tcl) $(LATE_SETTINGS)
	$(call flow_stage,cts)

$(FLOW_RESULTS)/6_2_cts_setup.odb: $(FLOW_RESULTS)/6_1_cts.odb $(call stamp,flow/scripts/cts_repair.tcl) $(LATE_SETTINGS)
	$(call flow_stage,cts_repair)

$(FLOW_RESULTS)/6_cts.odb: $(FLOW_RESULTS)/6_2_cts_setup.odb $(call stamp,flow/scripts/cts_hold.tcl flow/scripts/report.tcl) $(LATE_SETTINGS)
	$(call flow_stage,cts_hold)

$(FLOW_RESULTS)/7_1_global_route.odb: $(FLOW_RESULTS)/6_cts.odb $(call stamp,flow/scripts/global_route.tcl flow/scripts/report.tcl) $(LATE_SETTINGS)
	$(call flow_stage,global_route)

$(FLOW_RESULTS)/7_route.odb: $(FLOW_RESULTS)/7_1_global_route.odb $(call stamp,flow/scripts/detail_route.tcl) $(LATE_SETTINGS)
	$(call flow_stage,detail_route)

# The ECO: extraction, setup and hold at SS, then hold at FF and the routing, one corner a
# session
$(FLOW_RESULTS)/8_0_eco.spef: $(FLOW_RESULTS)/7_route.odb $(call stamp,flow/scripts/eco_extract.tcl) $(LATE_SETTINGS)
	$(call flow_stage,eco_extract)

$(FLOW_RESULTS)/8_1_eco.odb: $(FLOW_RESULTS)/8_0_eco.spef $(call stamp,flow/scripts/eco_slow.tcl flow/scripts/eco_lib.tcl flow/eco.mk) $(LATE_SETTINGS)
	$(call flow_stage,eco_slow)

$(FLOW_RESULTS)/8_eco.odb: $(FLOW_RESULTS)/8_1_eco.odb $(call stamp,flow/scripts/eco.tcl flow/scripts/eco_lib.tcl flow/eco.mk flow/scripts/report.tcl) $(LATE_SETTINGS)
	$(call flow_stage,eco)

# Setup at SS by flavour swaps on the rerouted database, then those swaps judged for hold
# at FF; the routing stands
$(FLOW_RESULTS)/8_2_eco_swap.odb: $(FLOW_RESULTS)/8_eco.odb $(call stamp,flow/scripts/eco_swap_slow.tcl flow/scripts/eco_lib.tcl flow/eco.mk flow/scripts/report.tcl) $(LATE_SETTINGS)
	$(call flow_stage,eco_swap_slow)

$(FLOW_RESULTS)/8_3_eco_swap.odb: $(FLOW_RESULTS)/8_2_eco_swap.odb $(call stamp,flow/scripts/eco_swap_fast.tcl flow/scripts/eco_lib.tcl flow/eco.mk flow/scripts/report.tcl) $(LATE_SETTINGS)
	$(call flow_stage,eco_swap_fast)

# The final stage writes the database, netlist, abstract, DEF and SPEF together.
$(FLOW_RESULTS)/9_final.odb: $(FLOW_RESULTS)/8_3_eco_swap.odb $(call stamp,flow/scripts/final.tcl) $(LATE_SETTINGS)
	@rm -f $@
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/final.tcl RUN_LOG_NAME_STEM=9_final FINAL_INPUT=8_3_eco_swap.odb run
	@test -f $@ || { echo "flow: final wrote no $@"; exit 1; }

$(FLOW_RESULTS)/9_final.gds: $(FLOW_RESULTS)/9_final.odb $(call stamp,flow/scripts/stream.tcl)
	$(ORFS) do-klayout_tech do-klayout
	$(call flow_stage,stream)

# One session a corner, so that the fast view carries no slow delays
$(FLOW_RESULTS)/9_final_%.lib: $(FLOW_RESULTS)/9_final.odb $(call stamp,flow/scripts/timing_view.tcl)
	@rm -f $@
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_view.tcl RUN_LOG_NAME_STEM=9_view_$* VIEW_CORNER=$* run
	@test -f $@ || { echo "flow: no timing view $@"; exit 1; }

# Constraints of each mode with the port budgets' reference registers resolved
$(FLOW_RESULTS)/9_final_%.sdc: $(FLOW_RESULTS)/9_final.odb $(call stamp,flow/scripts/view_sdc.tcl constraints/shift.sdc)
	@rm -f $@
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/view_sdc.tcl RUN_LOG_NAME_STEM=9_sdc_$* VIEW_MODE=$* run
	@test -f $@ || { echo "flow: no constraints view $@"; exit 1; }

# Layout picture of the final GDS, for the run records and the README. It draws the GDS
# that is there and never starts the flow, so a missing GDS fails the target.
flow-picture:
	@rm -f $(FLOW_REPORTS)/9_final.png
	$(PYTHON) scripts/layout_picture.py $(FLOW_RESULTS)/9_final.gds $(FLOW_REPORTS)/9_final.png
	@test -f $(FLOW_REPORTS)/9_final.png || { echo "flow: no picture written"; exit 1; }

# CI gate
# Synthesis through placement, the CI checks in both modes on the globally placed design,
# and the early sign-off and floorplan check on the legal placement, since global placement
# still spreads cells over the macros' keep-outs. A constraint that matches nothing only
# warns in OpenSTA, so the checks' logs are searched for those warnings.
flow-ci: $(FLOW_RESULTS)/5_place.odb
	@for mode in func shift; do \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode CHECK_MODE=$$mode run || exit 1; \
	  if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(FLOW_LOGS)/ci_$$mode.log; then \
	    echo "flow-ci: a constraint of mode $$mode matches nothing"; exit 1; fi; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-check CHECK_DATABASE=5_place.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-early EARLY_DATABASE=$(FLOW_RESULTS)/5_place.odb

CHECK_DATABASE ?= 5_place.odb
flow-check:
	CHECK_RESULTS=$(CURDIR)/$(FLOW_RESULTS) CHECK_REPORTS=$(CURDIR)/$(FLOW_REPORTS) CHECK_DATABASE=$(CHECK_DATABASE) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

EARLY_DATABASE ?= $(FLOW_RESULTS)/5_place.odb
EARLY_CONFIG ?= signoff/lzxd.toml
flow-early:
	signoff run $(EARLY_CONFIG) -D variant=$(FLOW_VARIANT) --early $(EARLY_DATABASE)
