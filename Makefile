# Tuncurry-LZXD build and sign-off
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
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
VIEWS = build/views
views: flow-gds flow-views
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/9_final.gds $(VIEWS)/lzxd.gds
	cp $(FLOW_RESULTS)/9_final.lef $(VIEWS)/lzxd.lef
	cp $(FLOW_RESULTS)/9_final.v $(VIEWS)/lzxd.v
	cp $(FLOW_RESULTS)/9_final.spef $(VIEWS)/lzxd.spef
	cp $(FLOW_RESULTS)/9_final_slow.lib $(VIEWS)/lzxd_slow.lib
	cp $(FLOW_RESULTS)/9_final_fast.lib $(VIEWS)/lzxd_fast.lib
	cp $(FLOW_RESULTS)/9_final_func.sdc $(VIEWS)/lzxd_func.sdc
	cp $(FLOW_RESULTS)/9_final_shift.sdc $(VIEWS)/lzxd_shift.sdc

# Sign-off: the whole flow, the signoff command in full, then our own checks. Every
# check runs even after a failure, and the target fails if any did.
FINAL_DATABASE = $(FLOW_RESULTS)/9_final.odb
signoff: views
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D variant=$(FLOW_VARIANT) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	scripts/scan_shift.sh $(FINAL_DATABASE) || status=1; \
	SLVT_DATABASE=$(FINAL_DATABASE) openroad -no_init -no_splash -exit -threads 2 scripts/slvt_share.tcl || status=1; \
	scripts/clock_report.sh $(FINAL_DATABASE) $(FLOW_RESULTS)/9_final.spef || status=1; \
	scripts/idle_power.sh $(FINAL_DATABASE) $(FLOW_RESULTS)/9_final.spef || status=1; \
	scripts/reset_check.sh || status=1; \
	scripts/lef_check.sh $(VIEWS)/lzxd.lef || status=1; \
	for corner in slow fast; do \
	  $(PYTHON) scripts/liberty_ports.py $(VIEWS)/lzxd_$$corner.lib > build/views/liberty_ports_$$corner.txt 2>&1 || status=1; \
	  cat build/views/liberty_ports_$$corner.txt; \
	done; \
	$(MAKE) --no-print-directory flow-check CHECK_DATABASE=9_final.odb || status=1; \
	exit $$status

include flow/flow.mk
include flow/eco1.mk

clean:
	rm -rf build/flow build/signoff build/tb
