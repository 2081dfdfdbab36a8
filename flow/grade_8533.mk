# Release 2.0: the LPDDR5X-8533 grade. Release 1.1's function with clk_core at 937.5 ps,
# in the same outline and pins, built from its own synthesis as a flow variant of its own.
# Releases 1.0 and 1.1 keep their variants (base, eco1) and build as before.
G8533 = build/g8533
G8533_VARIANT = g8533
G8533_RESULTS = build/flow/results/asap7/lzxd/$(G8533_VARIANT)
G8533_REPORTS = build/flow/reports/asap7/lzxd/$(G8533_VARIANT)
G8533_PATCHES = $(sort $(wildcard eco/release_1_1_*.patch)) $(sort $(wildcard eco/release_2_0_*.patch))
G8533_CONFIG = signoff/lzxd_8533.toml
G8533_DESIGN = $(CURDIR)/$(G8533)/design.json
G8533_PERIOD = 937.5
# The spare cells stay out of the scan chains (see the integration notes).
G8533_UNCHAINED = spare_*
G8533_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(G8533_VARIANT) DESIGN_JSON=$(G8533_DESIGN) \
  CORE_PERIOD=$(G8533_PERIOD) GRADE=8533 EARLY_CONFIG=$(G8533_CONFIG) CHECK_UNCHAINED='$(G8533_UNCHAINED)'

.PHONY: g8533-src g8533-synth g8533-place g8533-cts g8533-route g8533-flow g8533-views g8533-bench g8533-ci g8533-picture

# Patched copy of the sources: release 1.1's patches, then the grade's own
g8533-src: $(G8533)/design.json
$(G8533)/design.json: $(call stamp,$(G8533_PATCHES) $(ECO1_COPIED) scripts/eco_design.py)
	rm -rf $(G8533)/src
	mkdir -p $(G8533)/src
	cp -r --parents $(ECO1_COPIED) $(G8533)/src/
	for patch in $(G8533_PATCHES); do patch -p1 -s -d $(G8533)/src < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(G8533)/src/design.json $(G8533)/src --core-period-ns 0.9375 > $@.new
	mv $@.new $@

g8533-synth: $(G8533)/design.json
	$(G8533_MAKE) flow-synth

g8533-place: $(G8533)/design.json
	$(G8533_MAKE) flow-place

g8533-cts: $(G8533)/design.json
	$(G8533_MAKE) flow-cts-repair

g8533-route: $(G8533)/design.json
	$(G8533_MAKE) flow-global-route

# CI gate on the grade: synthesis through placement, the CI checks, the early sign-off and
# the floorplan check
g8533-ci: $(G8533)/design.json
	$(G8533_MAKE) flow-ci

g8533-flow: $(G8533)/design.json
	$(G8533_MAKE) flow-gds

g8533-views: $(G8533)/design.json
	$(G8533_MAKE) flow-gds flow-views

g8533-picture:
	$(G8533_MAKE) flow-picture

# The page of spare cells in doc/ is written from release 2.1's final DEF, which also shows
# what release 2.1 uses (g8533-eco1-spare-page in flow/grade_8533_eco1.mk).

g8533-bench: $(G8533)/design.json
	signoff run $(G8533_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/g8533_bench
