# =============================================================================
# Makefile : crw implementation flow and floorplan checks
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES    := 8
BUILD        := $(CURDIR)/build
ORFS_HOME    := $(BUILD)/orfs
RESULTS      := $(ORFS_HOME)/results/asap7/crw/$(FLOW_VARIANT)
REPORTS      := $(ORFS_HOME)/reports/asap7/crw/$(FLOW_VARIANT)

# Flops must map to DFFHQNx* for the scan swap, since DFFHQx4 has no scan
# twin. The list goes on the command line because the platform overwrites
# the variable.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own makefile is not safe under parallel make, so it always
# runs serially, also when make ci runs its two halves side by side
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(ORFS_HOME) \
           FLOW_VARIANT=$(FLOW_VARIANT) \
           NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS='$(DONT_USE)' \
           $(ORFS_ARGS)

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts route final
.PHONY: check-floorplan check-floorplan-selftest report-place signoff-early
.PHONY: ci ci-function ci-place

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
CHECK_ODB     ?= $(RESULTS)/3_place.odb
SELFTEST      := $(BUILD)/check-floorplan-selftest
ROUTING_LAYER  = $(shell $(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')

check-floorplan:
	CRW_FLOW=$(CURDIR)/flow CRW_ODB=$(CHECK_ODB) \
	CRW_MAX_ROUTING_LAYER=$(ROUTING_LAYER) \
	$(OPENROAD) flow/check_floorplan.tcl

# A copy of the placed design with a fault of each kind must fail the check
check-floorplan-selftest:
	mkdir -p $(SELFTEST)
	CRW_FLOW=$(CURDIR)/flow CRW_ODB=$(CHECK_ODB) CRW_BROKEN_ODB=$(SELFTEST)/broken.odb \
	$(OPENROAD) flow/check_floorplan_break.tcl > $(SELFTEST)/break.log
	! CRW_FLOW=$(CURDIR)/flow CRW_ODB=$(SELFTEST)/broken.odb CRW_MAX_ROUTING_LAYER=M9 \
	$(OPENROAD) flow/check_floorplan.tcl > $(SELFTEST)/check.log
	for item in utilization keepout pins macros density supplies routing chains; do \
	    grep -q "^FAIL $$item" $(SELFTEST)/check.log || { echo "no $$item failure"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: every fault was caught"

# -----------------------------------------------------------------------------
# Placement report
# -----------------------------------------------------------------------------
SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

report-place:
	for stage in 3_3_place_gp 3_place; do \
	    CRW_ODB=$(RESULTS)/$$stage.odb CRW_SDC=$(RESULTS)/3_place.sdc \
	    CRW_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) flow/report_place.tcl > $(REPORTS)/crw_$$stage.rpt || exit 1; \
	done
	CRW_ODB=$(RESULTS)/3_place.odb CRW_IMAGE=$(REPORTS)/crw_place.png \
	openroad -python -no_splash flow/image_place.py

# -----------------------------------------------------------------------------
# Early sign-off on the placed design
# -----------------------------------------------------------------------------
signoff-early:
	signoff run signoff/crw.toml --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff-early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
CI := $(BUILD)/ci

ci:
	$(MAKE) -j2 ci-function ci-place

ci-function:
	signoff run signoff/crw.toml --only lock,design,bench,coverage,mutants --out $(CI)/function

ci-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CI)
	CRW_FLOW=$(CURDIR)/flow CRW_ODB=$(RESULTS)/3_3_place_gp.odb CRW_LEGAL=$(CI)/legal.odb \
	$(OPENROAD) flow/legalize.tcl
	$(MAKE) check-floorplan check-floorplan-selftest CHECK_ODB=$(CI)/legal.odb
	signoff run signoff/crw.toml --early $(CI)/legal.odb --out $(CI)/early
