# Release 2.1: IRQ_ENABLE.ABORT as a metal-only ECO on release 2.0's final database. The
# change uses only the spare and tie cells that release 2.0 placed, and wires and vias.
# Release 2.0's stages, settings and database stay as they are.
G8533_ECO1 = build/g8533_eco1
G8533_ECO1_VARIANT = g8533_eco1
G8533_ECO1_RESULTS = build/flow/results/asap7/lzxd/$(G8533_ECO1_VARIANT)
G8533_ECO1_REPORTS = build/flow/reports/asap7/lzxd/$(G8533_ECO1_VARIANT)
G8533_ECO1_PATCHES = $(sort $(wildcard eco/release_1_1_*.patch)) $(sort $(wildcard eco/release_2_1_*.patch))
G8533_ECO1_CONFIG = signoff/lzxd_8533_eco1.toml
G8533_ECO1_DESIGN = $(CURDIR)/$(G8533_ECO1)/design.json
# Release 2.0's spares stay out of the chains, the one that the ECO uses too
G8533_ECO1_UNCHAINED = spare_*

.PHONY: g8533-eco1-src g8533-eco1-synth g8533-eco1-bench

# Patched copy of the sources: release 1.1's patches, then release 2.1's
g8533-eco1-src: $(G8533_ECO1)/design.json
$(G8533_ECO1)/design.json: $(call stamp,$(G8533_ECO1_PATCHES) $(ECO1_COPIED) scripts/eco_design.py)
	rm -rf $(G8533_ECO1)/src
	mkdir -p $(G8533_ECO1)/src
	cp -r --parents $(ECO1_COPIED) $(G8533_ECO1)/src/
	for patch in $(G8533_ECO1_PATCHES); do patch -p1 -s -d $(G8533_ECO1)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(G8533_ECO1)/src/design.json $(G8533_ECO1)/src --core-period-ns 0.9375 > $@.new
	mv $@.new $@

# Synthesis of the patched RTL at the grade's period, with the grade's settings: the netlist
# that equiv proves the ECO against
g8533-eco1-synth: $(G8533_ECO1)/design.json
	$(MAKE) --no-print-directory FLOW_VARIANT=$(G8533_ECO1_VARIANT) DESIGN_JSON=$(G8533_ECO1_DESIGN) \
	  CORE_PERIOD=$(G8533_PERIOD) GRADE=8533 flow-synth

g8533-eco1-bench: $(G8533_ECO1)/design.json
	signoff run $(G8533_ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/g8533_eco1_bench

# ECO stages
include flow/grade_8533_eco1_settings.mk
G8533_ECO1_SETTINGS = $(call stamp,flow/config.mk constraints/func.sdc flow/scripts/load.tcl flow/stages.mk \
  flow/grade_8533_settings.mk flow/grade_8533_stages.mk flow/eco1_settings.mk flow/grade_8533_eco1_settings.mk)
ORFS_G8533_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(G8533_ECO1_VARIANT) DESIGN_JSON=$(G8533_ECO1_DESIGN) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  CORE_PERIOD=$(G8533_PERIOD) GRADE=8533
G8533_ECO1_START = $(call stamp,$(G8533_RESULTS)/9_final.odb $(G8533_RESULTS)/9_final.spef)
G8533_ECO1_CORNERS = SS TT FF

.PHONY: g8533-eco1-flow g8533-eco1-timing g8533-eco1-views g8533-eco1-picture g8533-eco1-spare-page

# The sub-make that synthesises the patched RTL runs as the variant itself and needs none
# of the stages below, whose files flow.mk then names too.
ifneq ($(FLOW_VARIANT),$(G8533_ECO1_VARIANT))
# Spares connected and the changed nets routed, on release 2.0's final database
$(G8533_ECO1_RESULTS)/8_4_spare_eco.odb: $(G8533_ECO1_START) $(call stamp,flow/scripts/spare_eco.tcl flow/scripts/eco_room.tcl flow/scripts/eco_route_changed.tcl flow/scripts/eco_route_scratch.tcl flow/scripts/eco_check_session.tcl) $(G8533_ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_G8533_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco.tcl RUN_LOG_NAME_STEM=8_4_spare_eco \
	  ECO_START=../$(G8533_VARIANT)/9_final.odb SPARE_START_SPEF=$(CURDIR)/$(G8533_RESULTS)/9_final.spef run
	@test -f $@ || { echo "flow: spare_eco wrote no $@"; exit 1; }

# The final stage's fill finds no empty site, since no cell moved.
$(G8533_ECO1_RESULTS)/9_final.odb: $(G8533_ECO1_RESULTS)/8_4_spare_eco.odb $(call stamp,flow/scripts/final.tcl) $(G8533_ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_G8533_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/final.tcl RUN_LOG_NAME_STEM=9_final FINAL_INPUT=8_4_spare_eco.odb run
	@test -f $@ || { echo "flow: final wrote no $@"; exit 1; }

# Timing in func at each corner, one session a corner: release 2.0's database before the
# change and release 2.1's after it
$(G8533_ECO1_REPORTS)/timing_before_%.txt: $(G8533_ECO1_START) $(call stamp,flow/scripts/spare_timing.tcl) $(G8533_ECO1_SETTINGS) $(G8533_ECO1_RESULTS)/8_4_spare_eco.odb
	@rm -f $@
	$(ORFS_G8533_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_timing.tcl RUN_LOG_NAME_STEM=timing_before_$* \
	  TIMING_CORNER=$* TIMING_MODE=func TIMING_DATABASE=$(CURDIR)/$(G8533_RESULTS)/9_final.odb \
	  TIMING_SPEF=$(CURDIR)/$(G8533_RESULTS)/9_final.spef TIMING_OUT=$(CURDIR)/$@ \
	  TIMING_REGISTERS=$(CURDIR)/$(G8533_ECO1_RESULTS)/8_4_spare_leaf_start.txt run
	@test -f $@ || { echo "flow: no timing report $@"; exit 1; }

$(G8533_ECO1_REPORTS)/timing_after_%.txt: $(G8533_ECO1_RESULTS)/9_final.odb $(call stamp,flow/scripts/spare_timing.tcl) $(G8533_ECO1_SETTINGS)
	@rm -f $@
	$(ORFS_G8533_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_timing.tcl RUN_LOG_NAME_STEM=timing_after_$* \
	  TIMING_CORNER=$* TIMING_MODE=func TIMING_DATABASE=$(CURDIR)/$(G8533_ECO1_RESULTS)/9_final.odb \
	  TIMING_SPEF=$(CURDIR)/$(G8533_ECO1_RESULTS)/9_final.spef TIMING_OUT=$(CURDIR)/$@ \
	  TIMING_REGISTERS=$(CURDIR)/$(G8533_ECO1_RESULTS)/8_4_spare_leaf_registers.txt \
	  TIMING_ENDPOINTS=$(CURDIR)/$(G8533_ECO1_RESULTS)/8_4_spare_endpoints.txt run
	@test -f $@ || { echo "flow: no timing report $@"; exit 1; }

$(G8533_ECO1_REPORTS)/spare_timing.txt: $(foreach corner,$(G8533_ECO1_CORNERS),$(G8533_ECO1_REPORTS)/timing_before_$(corner).txt $(G8533_ECO1_REPORTS)/timing_after_$(corner).txt) $(call stamp,scripts/spare_timing_check.py)
	$(PYTHON) scripts/spare_timing_check.py --reports $(G8533_ECO1_REPORTS) --corners $(G8533_ECO1_CORNERS) > $@.new
	mv $@.new $@
	cat $@

$(G8533_ECO1_RESULTS)/9_final.gds: $(G8533_ECO1_RESULTS)/9_final.odb $(call stamp,flow/scripts/stream.tcl)
	$(ORFS_G8533_ECO1) do-klayout_tech do-klayout
	@rm -f $@
	$(ORFS_G8533_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/stream.tcl RUN_LOG_NAME_STEM=stream run
	@test -f $@ || { echo "flow: stream wrote no $@"; exit 1; }

$(G8533_ECO1_RESULTS)/9_final_%.lib: $(G8533_ECO1_RESULTS)/9_final.odb $(call stamp,flow/scripts/timing_view.tcl)
	@rm -f $@
	$(ORFS_G8533_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_view.tcl RUN_LOG_NAME_STEM=9_view_$* VIEW_CORNER=$* run
	@test -f $@ || { echo "flow: no timing view $@"; exit 1; }

$(G8533_ECO1_RESULTS)/9_final_%.sdc: $(G8533_ECO1_RESULTS)/9_final.odb $(call stamp,flow/scripts/view_sdc.tcl constraints/shift.sdc)
	@rm -f $@
	$(ORFS_G8533_ECO1) RUN_SCRIPT=$(CURDIR)/flow/scripts/view_sdc.tcl RUN_LOG_NAME_STEM=9_sdc_$* VIEW_MODE=$* run
	@test -f $@ || { echo "flow: no constraints view $@"; exit 1; }
endif

# Release 2.0's database comes first, from its own variant's sub-make.
g8533-eco1-flow: g8533-views $(G8533_ECO1_RESULTS)/9_final.gds
g8533-eco1-timing: g8533-views $(G8533_ECO1_REPORTS)/spare_timing.txt
g8533-eco1-views: g8533-views g8533-eco1-synth $(G8533_ECO1_REPORTS)/spare_timing.txt $(G8533_ECO1_RESULTS)/9_final.gds \
  $(G8533_ECO1_RESULTS)/9_final_slow.lib $(G8533_ECO1_RESULTS)/9_final_fast.lib \
  $(G8533_ECO1_RESULTS)/9_final_func.sdc $(G8533_ECO1_RESULTS)/9_final_shift.sdc

g8533-eco1-picture:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(G8533_ECO1_VARIANT) DESIGN_JSON=$(G8533_ECO1_DESIGN) flow-picture

# The page of spare cells in doc/, from release 2.1's final DEF: where release 2.0 placed
# them, which ones release 2.1 uses and what is left. make signoff writes it again and
# fails if the committed page differs.
G8533_ECO1_SPARE_PAGE = $(PYTHON) scripts/spare_table.py $(G8533_ECO1_RESULTS)/9_final.def --groups 45 --release 2.1 \
  --source "release 2.1's final DEF ($(G8533_ECO1_RESULTS)/9_final.def)"
g8533-eco1-spare-page:
	$(G8533_ECO1_SPARE_PAGE) > doc/spare_cells.rst.new
	mv doc/spare_cells.rst.new doc/spare_cells.rst

g8533-eco1-spare-check:
	@mkdir -p $(G8533_ECO1)
	$(G8533_ECO1_SPARE_PAGE) > $(G8533_ECO1)/spare_cells.rst
	@if cmp -s $(G8533_ECO1)/spare_cells.rst doc/spare_cells.rst; then echo "SPARE PAGE PASS"; \
	  else diff doc/spare_cells.rst $(G8533_ECO1)/spare_cells.rst | head -20; echo "SPARE PAGE FAIL: doc/spare_cells.rst is not the final DEF's"; exit 1; fi
