# Release 1.1: the sync-mismatch interrupt as an ECO on release 1.0's final database.
# Release 1.0's stages, settings and sign-off stay as they are. The patched RTL is
# synthesised with release 1.0's settings, its edits are applied to release 1.0's final
# database, and the result goes through the final stage, the stream-out and the views in a
# variant of its own.
ECO1 = build/eco1
ECO1_VARIANT = eco1
ECO1_RESULTS = build/flow/results/asap7/lzxd/$(ECO1_VARIANT)
ECO1_LOGS = build/flow/logs/asap7/lzxd/$(ECO1_VARIANT)
ECO1_REPORTS = build/flow/reports/asap7/lzxd/$(ECO1_VARIANT)
ECO1_PATCHES = $(sort $(wildcard eco/release_1_1_*.patch))
ECO1_EDITS = eco/release_1_1_edits.tcl
ECO1_COPIED = $(wildcard design.json rtl/*.sv rtl/*/*.sv tb/*.sv model/*.py tests/cases/*)
ECO1_CONFIG = signoff/lzxd_eco1.toml
# The register that release 1.1 adds outside the scan chains (see the integration notes)
ECO1_UNCHAINED = u_regs.irq_enable_mismatch*
ECO1_DESIGN = $(CURDIR)/$(ECO1)/design.json
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(ECO1_VARIANT) DESIGN_JSON=$(ECO1_DESIGN) DONT_USE_CELLS="$(FLOW_DONT_USE)"
BASE_RESULTS = build/flow/results/asap7/lzxd/base
ECO1_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*) \
  $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
include flow/eco1_settings.mk
ECO1_SETTINGS = $(LATE_SETTINGS) $(call stamp,flow/eco1_settings.mk)

.PHONY: eco1-src eco1-synth eco1-edits eco1-flow eco1-views eco1-bench eco1-picture

# Patched copy of the sources
eco1-src: $(ECO1)/design.json
$(ECO1)/design.json: $(call stamp,$(ECO1_PATCHES) $(ECO1_COPIED) scripts/eco_design.py)
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r --parents $(ECO1_COPIED) $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO1)/src/design.json $(ECO1)/src > $@.new
	mv $@.new $@

# Synthesis of the patched RTL, with release 1.0's settings
eco1-synth: $(ECO1)/design.json
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO1_VARIANT) DESIGN_JSON=$(ECO1_DESIGN) flow-synth

# The edits, found again from the two netlists and compared with the committed ones
eco1-edits: eco1-synth $(FLOW_RESULTS)/9_final.odb
	$(PYTHON) scripts/eco_diff.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v \
	  --database-netlist $(FLOW_RESULTS)/9_final.v --liberty $(ECO1_LIBERTY) --prefix eco1 \
	  --out $(ECO1)/edits.tcl
	@cmp -s $(ECO1)/edits.tcl $(ECO1_EDITS) || { diff $(ECO1_EDITS) $(ECO1)/edits.tcl; \
	  echo "eco1: the netlists call for other edits than $(ECO1_EDITS)"; exit 1; }

# The sub-make that synthesises the patched RTL runs as the variant itself and needs none
# of the stages below, whose files flow.mk then names too.
ifneq ($(FLOW_VARIANT),$(ECO1_VARIANT))
# The edits on release 1.0's final database, with only the changed nets routed again
$(ECO1_RESULTS)/8_4_eco_edit.odb: $(FLOW_RESULTS)/9_final.odb $(call stamp,$(ECO1_EDITS) flow/scripts/eco_edit.tcl flow/scripts/eco_room.tcl) $(ECO1_SETTINGS)
	$(MAKE) --no-print-directory eco1-edits
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_edit.tcl RUN_LOG_NAME_STEM=8_4_eco_edit \
	  ECO_START=../base/9_final.odb ECO_EDITS=$(CURDIR)/$(ECO1_EDITS) run
	@test -f $@ || { echo "flow: eco_edit wrote no $@"; exit 1; }

# Hold margin for the SoC's flat timing: setup slack at SS, then the margin at FF
$(ECO1_RESULTS)/8_5_eco_hold_slack.txt: $(ECO1_RESULTS)/8_4_eco_edit.odb $(call stamp,flow/scripts/eco_hold_slack.tcl flow/scripts/eco_lib.tcl) $(ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_slack.tcl RUN_LOG_NAME_STEM=8_5_eco_hold_slack run
	@test -f $@ || { echo "flow: eco_hold_slack wrote no $@"; exit 1; }

$(ECO1_RESULTS)/8_6_eco_hold.odb: $(ECO1_RESULTS)/8_5_eco_hold_slack.txt $(call stamp,flow/scripts/eco_hold.tcl flow/scripts/eco_room.tcl flow/scripts/eco_lib.tcl flow/scripts/eco_route_changed.tcl flow/scripts/eco_route_scratch.tcl flow/scripts/eco_check_session.tcl flow/scripts/eco_hold_cells.tcl) $(ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=8_6_eco_hold \
	  ECO_START=../base/9_final.odb run
	@test -f $@ || { echo "flow: eco_hold wrote no $@"; exit 1; }

# Setup at SS by flavour swaps on the rerouted database, judged for hold at FF
$(ECO1_RESULTS)/8_7_eco_setup.odb: $(ECO1_RESULTS)/8_6_eco_hold.odb $(call stamp,flow/scripts/eco_setup.tcl flow/scripts/eco_lib.tcl) $(ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=8_7_eco_setup run
	@test -f $@ || { echo "flow: eco_setup wrote no $@"; exit 1; }

$(ECO1_RESULTS)/8_8_eco_check.odb: $(ECO1_RESULTS)/8_7_eco_setup.odb $(call stamp,flow/scripts/eco_setup_check.tcl flow/scripts/eco_lib.tcl) $(ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_setup_check.tcl RUN_LOG_NAME_STEM=8_8_eco_check run
	@test -f $@ || { echo "flow: eco_setup_check wrote no $@"; exit 1; }

# Hold margin top-up on the routed database: delay cells with only their nets routed
$(ECO1_RESULTS)/8_9_eco_topup.odb: $(ECO1_RESULTS)/8_8_eco_check.odb $(call stamp,flow/scripts/eco_hold_topup.tcl flow/scripts/eco_extract_session.tcl flow/scripts/eco_hold_cells.tcl flow/scripts/eco_room.tcl flow/scripts/eco_lib.tcl flow/scripts/eco_route_changed.tcl flow/scripts/eco_route_scratch.tcl flow/scripts/eco_check_session.tcl) $(ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_topup.tcl RUN_LOG_NAME_STEM=8_9_eco_topup \
	  ECO_START=../base/9_final.odb run
	@test -f $@ || { echo "flow: eco_hold_topup wrote no $@"; exit 1; }

ECO1_LAST = 8_9_eco_topup
$(ECO1_RESULTS)/9_final.odb: $(ECO1_RESULTS)/$(ECO1_LAST).odb $(call stamp,flow/scripts/final.tcl) $(ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/final.tcl RUN_LOG_NAME_STEM=9_final FINAL_INPUT=$(ECO1_LAST).odb run
	@test -f $@ || { echo "flow: final wrote no $@"; exit 1; }

$(ECO1_RESULTS)/9_final.gds: $(ECO1_RESULTS)/9_final.odb $(call stamp,flow/scripts/stream.tcl)
	$(ORFS_ECO1) do-klayout_tech do-klayout
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/stream.tcl RUN_LOG_NAME_STEM=stream run
	@test -f $@ || { echo "flow: stream wrote no $@"; exit 1; }

$(ECO1_RESULTS)/9_final_%.lib: $(ECO1_RESULTS)/9_final.odb $(call stamp,flow/scripts/timing_view.tcl)
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_view.tcl RUN_LOG_NAME_STEM=9_view_$* VIEW_CORNER=$* run
	@test -f $@ || { echo "flow: no timing view $@"; exit 1; }

$(ECO1_RESULTS)/9_final_%.sdc: $(ECO1_RESULTS)/9_final.odb $(call stamp,flow/scripts/view_sdc.tcl constraints/shift.sdc)
	@rm -f $@
	$(ORFS_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/view_sdc.tcl RUN_LOG_NAME_STEM=9_sdc_$* VIEW_MODE=$* run
	@test -f $@ || { echo "flow: no constraints view $@"; exit 1; }

endif

eco1-flow: $(ECO1_RESULTS)/9_final.gds
eco1-views: $(ECO1_RESULTS)/9_final.gds $(ECO1_RESULTS)/9_final_slow.lib $(ECO1_RESULTS)/9_final_fast.lib \
  $(ECO1_RESULTS)/9_final_func.sdc $(ECO1_RESULTS)/9_final_shift.sdc

eco1-bench: $(ECO1)/design.json
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco1_bench
