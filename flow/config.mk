# Tuncurry-LZXD flow settings: ORFS synthesis, then the project's own stages
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

export DESIGN_NAME = lzxd
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/flow
export NUM_CORES = 8

# Sources
# The macro models are for simulation only, since synthesis takes the macros from their Liberty.
export VERILOG_FILES = $(filter-out %/macro_models/%,$(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Core clock period in ps, 1000 unless a grade sets it. constraints/func.sdc reads it from
# the environment, so synthesis is given it directly rather than from the SDC's text.
CORE_PERIOD ?= 1000
export CORE_PERIOD
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD)
export SYNTH_HDL_FRONTEND = slang

# Macros
MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# LVT comes first, so flops and clock buffers are LVT and SLVT is taken only where ABC needs speed.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1

# Floorplan
# Core outline fixed at RTL freeze: 7,831 um2 of cells, their scan growth and 12,346 um2 of
# macros at 52% utilization and 1.6:1, rounded to rows and sites (die 40,601.3 um2).
export CORE_WIDTH = 249.264
export CORE_HEIGHT = 155.790
export CORE_MARGIN = 2.16
export MACRO_HALO = 2
export HISTORY_CHANNEL = 12
export EDGE_CLEARANCE = 14
export TAP_DISTANCE = 25

# Routing
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER = M5

# Power grid
export SUPPLY_PITCH = 40
export SUPPLY_PAD = 16
export HISTORY_BANK_MW = 5
export OTHER_MACRO_MW = 1

# Scan
export SCAN_CHAINS = 8

# Placement
export PLACE_DENSITY = 0.62

# Settings of the stages from the clock tree on, kept apart so that a change there
# leaves synthesis and placement standing
include $(PROJECT_ROOT)/flow/stages.mk

# A grade's own settings come last and override the ones above (GRADE=8533 is release 2.0).
ifdef GRADE
include $(PROJECT_ROOT)/flow/grade_$(GRADE)_settings.mk
include $(PROJECT_ROOT)/flow/grade_$(GRADE)_stages.mk
endif
