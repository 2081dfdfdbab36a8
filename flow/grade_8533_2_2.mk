# Release 2.2: the LPDDR5X-8533 grade laid out again from release 2.1's RTL with the repairs
# of release 2.2 (eco/release_2_2_*.patch), in release 1.0's outline and pins, with release
# 2.0's settings and stages (GRADE=8533) as a flow variant of its own. Releases 2.0 and 2.1
# keep their files; make signoff builds release 2.2 alone.
G8533_2_2 = build/g8533_2_2
G8533_2_2_VARIANT = g8533_2_2
G8533_2_2_RESULTS = build/flow/results/asap7/lzxd/$(G8533_2_2_VARIANT)
G8533_2_2_REPORTS = build/flow/reports/asap7/lzxd/$(G8533_2_2_VARIANT)
G8533_2_2_PATCHES = $(sort $(wildcard eco/release_1_1_*.patch)) $(sort $(wildcard eco/release_2_1_*.patch)) \
  $(sort $(wildcard eco/release_2_2_*.patch))
G8533_2_2_CONFIG = signoff/lzxd_8533_2_2.toml
G8533_2_2_DESIGN = $(CURDIR)/$(G8533_2_2)/design.json
# The spare cells stay out of the scan chains (see the integration notes).
G8533_2_2_UNCHAINED = spare_*
G8533_2_2_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(G8533_2_2_VARIANT) DESIGN_JSON=$(G8533_2_2_DESIGN) \
  CORE_PERIOD=$(G8533_PERIOD) GRADE=8533 EARLY_CONFIG=$(G8533_2_2_CONFIG) CHECK_UNCHAINED='$(G8533_2_2_UNCHAINED)'

.PHONY: g8533-2-2-src g8533-2-2-synth g8533-2-2-place g8533-2-2-cts g8533-2-2-route g8533-2-2-flow \
  g8533-2-2-views g8533-2-2-bench g8533-2-2-ci g8533-2-2-picture

# Patched copy of the sources: release 1.1's patches, release 2.1's, then release 2.2's
g8533-2-2-src: $(G8533_2_2)/design.json
$(G8533_2_2)/design.json: $(call stamp,$(G8533_2_2_PATCHES) $(ECO1_COPIED) scripts/eco_design.py)
	rm -rf $(G8533_2_2)/src
	mkdir -p $(G8533_2_2)/src
	cp -r --parents $(ECO1_COPIED) $(G8533_2_2)/src/
	for patch in $(G8533_2_2_PATCHES); do patch -p1 -s -d $(G8533_2_2)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(G8533_2_2)/src/design.json $(G8533_2_2)/src --core-period-ns 0.9375 > $@.new
	mv $@.new $@

g8533-2-2-synth: $(G8533_2_2)/design.json
	$(G8533_2_2_MAKE) flow-synth

g8533-2-2-place: $(G8533_2_2)/design.json
	$(G8533_2_2_MAKE) flow-place

g8533-2-2-cts: $(G8533_2_2)/design.json
	$(G8533_2_2_MAKE) flow-cts-repair

g8533-2-2-route: $(G8533_2_2)/design.json
	$(G8533_2_2_MAKE) flow-global-route

# CI gate on the release: synthesis through placement, the CI checks, the early sign-off and
# the floorplan check
g8533-2-2-ci: $(G8533_2_2)/design.json
	$(G8533_2_2_MAKE) flow-ci

g8533-2-2-flow: $(G8533_2_2)/design.json
	$(G8533_2_2_MAKE) flow-gds

g8533-2-2-views: $(G8533_2_2)/design.json
	$(G8533_2_2_MAKE) flow-gds flow-views

g8533-2-2-picture:
	$(G8533_2_2_MAKE) flow-picture

g8533-2-2-bench: $(G8533_2_2)/design.json
	signoff run $(G8533_2_2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/g8533_2_2_bench

# The page of spare cells in doc/, from release 2.2's final DEF: where the layout placed them.
# make signoff writes it again and fails if the committed page differs.
G8533_2_2_SPARE_PAGE = $(PYTHON) scripts/spare_table.py $(G8533_2_2_RESULTS)/9_final.def --groups 45 --placed 2.2 \
  --source "release 2.2's final DEF ($(G8533_2_2_RESULTS)/9_final.def)"
.PHONY: g8533-2-2-spare-page g8533-2-2-spare-check
g8533-2-2-spare-page:
	$(G8533_2_2_SPARE_PAGE) > doc/spare_cells.rst.new
	mv doc/spare_cells.rst.new doc/spare_cells.rst

g8533-2-2-spare-check:
	@mkdir -p $(G8533_2_2)
	$(G8533_2_2_SPARE_PAGE) > $(G8533_2_2)/spare_cells.rst
	@if cmp -s $(G8533_2_2)/spare_cells.rst doc/spare_cells.rst; then echo "SPARE PAGE PASS"; \
	  else diff doc/spare_cells.rst $(G8533_2_2)/spare_cells.rst | head -20; echo "SPARE PAGE FAIL: doc/spare_cells.rst is not the final DEF's"; exit 1; fi

# Bench with coverage and mutants, and the four-state reset check, on release 2.2's RTL
.PHONY: g8533-2-2-mutants g8533-2-2-reset-check
g8533-2-2-mutants: $(G8533_2_2)/design.json
	signoff run $(G8533_2_2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/g8533_2_2_mutants

g8533-2-2-reset-check: $(G8533_2_2)/design.json
	RESET_DESIGN=$(G8533_2_2)/design.json scripts/reset_check.sh

# AXI4-Lite handshakes across rst_dec_n in a timed simulation of the generic netlist,
# release 2.2's sources unless told otherwise
AXIL_TIMING_DESIGN ?= build/g8533_2_2/design.json
.PHONY: axil-reset-timing
axil-reset-timing: g8533-2-2-src
	scripts/axil_reset_timing.sh $(AXIL_TIMING_DESIGN)
