# Tuncurry-LZXD build and sign-off
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
# --record, when a run moves the recorded figures
SIGNOFF_FLAGS ?=
CONFIG := signoff/lzxd.toml

.PHONY: all setup cases model-test bench mutants early signoff own-checks views reset-check clean

all: views

# tools that the distribution packages
setup:
	scripts/setup.sh

# test streams
cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# RTL bench under sign-off
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

reset-check:
	scripts/reset_check.sh

# Hand-off views
# make views writes release 2.2's views (the LPDDR5X-8533 grade laid out again with the
# repairs of release 2.2). The older releases' targets stay for the commits at which the
# README gives them: release 2.1's views go to build/views_2_1, release 2.0's to
# build/views_2_0, release 1.1's to build/views_1_1 and release 1.0's to build/views_1_0.
VIEWS = build/views
VIEWS_2_1 = build/views_2_1
VIEWS_2_0 = build/views_2_0
VIEWS_1_1 = build/views_1_1
VIEWS_1_0 = build/views_1_0
define copy_views
	mkdir -p $(2)
	cp $(1)/9_final.gds $(2)/lzxd.gds
	cp $(1)/9_final.lef $(2)/lzxd.lef
	cp $(1)/9_final.v $(2)/lzxd.v
	cp $(1)/9_final.spef $(2)/lzxd.spef
	cp $(1)/9_final_slow.lib $(2)/lzxd_slow.lib
	cp $(1)/9_final_fast.lib $(2)/lzxd_fast.lib
	cp $(1)/9_final_func.sdc $(2)/lzxd_func.sdc
	cp $(1)/9_final_shift.sdc $(2)/lzxd_shift.sdc
endef

.PHONY: views-2.1 views-2.0 views-1.1 views-1.0 signoff-2.1 signoff-1.1
views: g8533-2-2-views
	$(call copy_views,$(G8533_2_2_RESULTS),$(VIEWS))

views-2.1: g8533-eco1-views
	$(call copy_views,$(G8533_ECO1_RESULTS),$(VIEWS_2_1))

views-2.0: g8533-views
	$(call copy_views,$(G8533_RESULTS),$(VIEWS_2_0))

views-1.1: eco1-views
	$(call copy_views,$(ECO1_RESULTS),$(VIEWS_1_1))

views-1.0: flow-gds flow-views
	$(call copy_views,$(FLOW_RESULTS),$(VIEWS_1_0))

# Sign-off
# Every check runs even after a failure, and the target fails if any did. The sign-off
# command exits 0 on SIGNOFF OPEN and PARTIAL, so its verdicts are read from the reports:
# only SIGNOFF PASS passes.
# Release 2.2: the grade's new layout with its configuration, our own checks, the timed
# AXI4-Lite reset check and the spare page. Its frozen check starts from release 1.0's
# floorplan, which is built for it.
signoff: views flow-floorplan
	status=0; \
	signoff run $(G8533_2_2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/g8533_2_2 || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(G8533_2_2_RESULTS) OWN_VIEWS=$(VIEWS) \
	  OWN_DESIGN=$(G8533_2_2)/design.json OWN_OUT=_g8533_2_2 OWN_UNCHAINED='$(G8533_2_2_UNCHAINED)' \
	  OWN_PERIOD=$(G8533_PERIOD) OWN_PINS=$(FLOW_RESULTS)/2_floorplan.odb OWN_VARIANT=$(G8533_2_2_VARIANT) || status=1; \
	$(MAKE) --no-print-directory axil-reset-timing || status=1; \
	$(MAKE) --no-print-directory g8533-2-2-spare-check || status=1; \
	$(PYTHON) scripts/signoff_verdict.py build/signoff/g8533_2_2/report.json || status=1; \
	exit $$status

# Releases 2.0 and 2.1: the grade's database with its configuration and our own checks,
# then the metal-only ECO's with its own. Release 2.0's frozen check starts from release
# 1.0's floorplan, which is built for it; release 2.1's starts from release 2.0's final
# database, and its abstract must keep release 2.0's outline and pins.
signoff-2.1: views-2.0 views-2.1 flow-floorplan
	status=0; \
	signoff run $(G8533_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/g8533 || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(G8533_RESULTS) OWN_VIEWS=$(VIEWS_2_0) \
	  OWN_DESIGN=$(G8533)/design.json OWN_OUT=_g8533 OWN_UNCHAINED='$(G8533_UNCHAINED)' \
	  OWN_PERIOD=$(G8533_PERIOD) OWN_PINS=$(FLOW_RESULTS)/2_floorplan.odb OWN_VARIANT=$(G8533_VARIANT) || status=1; \
	signoff run $(G8533_ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/g8533_eco1 || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(G8533_ECO1_RESULTS) OWN_VIEWS=$(VIEWS_2_1) \
	  OWN_DESIGN=$(G8533_ECO1)/design.json OWN_OUT=_g8533_eco1 OWN_UNCHAINED='$(G8533_ECO1_UNCHAINED)' \
	  OWN_PERIOD=$(G8533_PERIOD) OWN_PINS=$(G8533_RESULTS)/9_final.odb OWN_VARIANT=$(G8533_VARIANT) || status=1; \
	$(MAKE) --no-print-directory g8533-eco1-spare-check || status=1; \
	$(PYTHON) scripts/signoff_verdict.py build/signoff/g8533/report.json build/signoff/g8533_eco1/report.json || status=1; \
	exit $$status

# Releases 1.0 and 1.1: release 1.0's database with its configuration and our own checks,
# then the ECO's database with its own
signoff-1.1: views-1.0 views-1.1
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D variant=$(FLOW_VARIANT) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/eco1 || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(ECO1_RESULTS) OWN_VIEWS=$(VIEWS_1_1) \
	  OWN_DESIGN=$(ECO1)/design.json OWN_OUT=_eco1 OWN_UNCHAINED='$(ECO1_UNCHAINED)' || status=1; \
	$(PYTHON) scripts/signoff_verdict.py build/signoff/full/report.json build/signoff/eco1/report.json || status=1; \
	exit $$status

# Our own checks on one final database: release 1.0's unless told otherwise. OWN_PINS is a
# database whose outline and pins the abstract must equal.
OWN_RESULTS = $(FLOW_RESULTS)
OWN_VIEWS = $(VIEWS_1_0)
OWN_DESIGN = design.json
OWN_OUT =
OWN_UNCHAINED =
OWN_PERIOD = 1000
OWN_PINS =
# The variant whose floorplan reports the floorplan check reads: release 1.0's for both
# older releases, since release 1.1 keeps its floorplan
OWN_VARIANT = $(FLOW_VARIANT)
own-checks:
	status=0; \
	export CORE_PERIOD=$(OWN_PERIOD); \
	scripts/scan_shift.sh $(OWN_RESULTS)/9_final.odb || status=1; \
	SLVT_DATABASE=$(OWN_RESULTS)/9_final.odb openroad -no_init -no_splash -exit -threads 2 scripts/slvt_share.tcl || status=1; \
	CLOCK_OUT=build/clock_report$(OWN_OUT) scripts/clock_report.sh $(OWN_RESULTS)/9_final.odb $(OWN_RESULTS)/9_final.spef || status=1; \
	POWER_OUT=build/idle_power$(OWN_OUT) scripts/idle_power.sh $(OWN_RESULTS)/9_final.odb $(OWN_RESULTS)/9_final.spef || status=1; \
	RESET_DESIGN=$(OWN_DESIGN) scripts/reset_check.sh || status=1; \
	LEF_CHECK_OUT=build/lef_check$(OWN_OUT) LEF_PINS_DATABASE=$(OWN_PINS) scripts/lef_check.sh $(OWN_VIEWS)/lzxd.lef || status=1; \
	for corner in slow fast; do \
	  $(PYTHON) scripts/liberty_ports.py $(OWN_VIEWS)/lzxd_$$corner.lib --netlist $(OWN_VIEWS)/lzxd.v \
	    --clock-reports build/clock_report$(OWN_OUT) > $(OWN_VIEWS)/liberty_ports_$$corner.txt 2>&1 || status=1; \
	  cat $(OWN_VIEWS)/liberty_ports_$$corner.txt; \
	done; \
	CHECK_UNCHAINED='$(OWN_UNCHAINED)' $(MAKE) --no-print-directory flow-check FLOW_VARIANT=$(OWN_VARIANT) \
	  CHECK_DATABASE=$(abspath $(OWN_RESULTS))/9_final.odb || status=1; \
	exit $$status

include flow/flow.mk
include flow/eco1.mk
include flow/grade_8533.mk
include flow/grade_8533_eco1.mk
include flow/grade_8533_2_2.mk

clean:
	rm -rf build/flow build/signoff build/tb
