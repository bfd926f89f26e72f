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

.PHONY: synth floorplan place cts grt route final
.PHONY: check-floorplan check-floorplan-selftest report-place signoff-early
.PHONY: ci ci-function ci-place ci-floorplan ci-early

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

grt:
	$(ORFS) grt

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
	for item in utilization keepout pins macros density supplies grid_vias routing chains; do \
	    grep -q "^FAIL $$item" $(SELFTEST)/check.log || { echo "no $$item failure"; exit 1; }; \
	done
	grep -q "^FAIL routing: .* signal wires above" $(SELFTEST)/check.log
	grep -q "^FAIL keepout: .* signal wires on" $(SELFTEST)/check.log
	@echo "check-floorplan-selftest: every fault was caught"

# -----------------------------------------------------------------------------
# Vt mix check
# -----------------------------------------------------------------------------
VT_ODB      ?= $(RESULTS)/3_place.odb
VT_SELFTEST := $(BUILD)/check-vt-selftest

.PHONY: check-vt check-vt-selftest

check-vt:
	CRW_ODB=$(VT_ODB) $(OPENROAD) flow/check_vt.tcl

# An all-SLVT copy of the database must fail the check
check-vt-selftest:
	mkdir -p $(VT_SELFTEST)
	CRW_ODB=$(VT_ODB) CRW_BROKEN_ODB=$(VT_SELFTEST)/broken.odb \
	$(OPENROAD) flow/check_vt_break.tcl > $(VT_SELFTEST)/break.log
	! CRW_ODB=$(VT_SELFTEST)/broken.odb $(OPENROAD) flow/check_vt.tcl \
	    > $(VT_SELFTEST)/check.log
	grep -q "^FAIL vt: .*SLVT" $(VT_SELFTEST)/check.log
	@echo "check-vt-selftest: the all-SLVT copy failed"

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
# Clock report of the final database
# -----------------------------------------------------------------------------
# Insertion delay, spread and slew of gclk and ring_clk in each mode at SS
# and FF, one session a corner
FAST_LIBS     = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
CLOCK_REPORTS = $(BUILD)/clocks
CLOCK_RUNS    = $(foreach mode,func shift bist,$(foreach corner,SS FF,$(mode)_$(corner)))

.PHONY: report-clocks $(addprefix report-clocks-,$(CLOCK_RUNS))

report-clocks:
	rm -rf $(CLOCK_REPORTS)
	mkdir -p $(CLOCK_REPORTS)
	$(MAKE) -j3 $(addprefix report-clocks-,$(CLOCK_RUNS)) NUM_CORES=2
	cat $(addprefix $(CLOCK_REPORTS)/,$(addsuffix .rpt,$(CLOCK_RUNS))) | grep -E "^(CLOCK|SLEW) " | tee $(CLOCK_REPORTS)/summary.txt
	test $$(grep -c "^CLOCK " $(CLOCK_REPORTS)/summary.txt) -eq 12

$(addprefix report-clocks-,$(CLOCK_RUNS)): report-clocks-%:
	CRW_ODB=$(FINAL_ODB) CRW_SPEF=$(RESULTS)/6_final.spef \
	CRW_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	CRW_MODE=$(word 1,$(subst _, ,$*)) CRW_CORNER=$(word 2,$(subst _, ,$*)) \
	CRW_LIBS='$(if $(filter FF,$(word 2,$(subst _, ,$*))),$(FAST_LIBS),$(SLOW_LIBS))' \
	$(OPENROAD) flow/report_clocks.tcl > $(CLOCK_REPORTS)/$*.rpt 2>&1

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

# The flow to global placement, then the floorplan check and the early
# sign-off side by side on the legalized placement
ci-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CI)
	CRW_FLOW=$(CURDIR)/flow CRW_ODB=$(RESULTS)/3_3_place_gp.odb CRW_LEGAL=$(CI)/legal.odb \
	$(OPENROAD) flow/legalize.tcl
	$(MAKE) -j2 ci-floorplan ci-early

ci-floorplan:
	$(MAKE) check-floorplan check-floorplan-selftest CHECK_ODB=$(CI)/legal.odb

ci-early:
	signoff run signoff/crw.toml --early $(CI)/legal.odb --out $(CI)/early

# -----------------------------------------------------------------------------
# Simulation checks
# -----------------------------------------------------------------------------
# Icarus runs of the RTL and gate netlists, each ending on a PASS or FAIL line
SIM          := $(BUILD)/sim
SIM_CELLS    := $(SIM)/kit_cells.v
SIM_MODELS    = $(sort $(wildcard tb/models/*.v))
SIM_RTL_DIR  ?= rtl
SIM_RTL       = $(sort $(wildcard $(SIM_RTL_DIR)/*.v)) sim/ICGx2_ASAP7_75t_R.v
SIM_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
SIMULATE     := sim/simulate.sh
SCAN_ODB     ?= $(RESULTS)/3_place.odb
SCAN_NETLIST  = $(SIM)/scan/$(basename $(notdir $(SCAN_ODB))).v
SCAN_CHAINS   = $(shell $(ORFS) print-CRW_SCAN_CHAINS | sed -n 's/^CRW_SCAN_CHAINS: //p')
SCAN_LENGTH   = $(shell $(ORFS) print-CRW_SCAN_MAX_LENGTH | sed -n 's/^CRW_SCAN_MAX_LENGTH: //p')
BIST_FAULT   := slice[6].u_rf,g_bank[5].u_bank,g_bank[13].u_bank
BIST_MAP     := 101040

.PHONY: check-xprop check-xprop-selftest scan-chains scan-netlist check-scan check-scan-selftest
.PHONY: check-bist check-bist-selftest

$(SIM_CELLS): sim/kit_models.sh
	mkdir -p $(SIM)
	sim/kit_models.sh $(FLOW_HOME) $@

# Four-state reset check, on the RTL and on NETLIST when it is given
check-xprop: $(SIM_CELLS)
	$(SIMULATE) check-xprop-rtl $(SIM)/xprop/rtl 120 \
	    -s crw_xprop_tb sim/crw_xprop_tb.v $(SIM_RTL) $(SIM_MODELS)
	if [ -n "$(NETLIST)" ]; then \
	    $(SIMULATE) check-xprop-netlist $(SIM)/xprop/$(basename $(notdir $(NETLIST))) 600 \
	        -s crw_xprop_tb sim/crw_xprop_tb.v $(NETLIST) $(SIM_CELLS) $(SIM_MODELS) || exit 1; \
	fi
	@echo "check-xprop: PASS"

# A copy of the RTL whose accept_q, which enables tri_ready, loses its reset
check-xprop-selftest:
	rm -rf $(SIM)/xprop-selftest
	mkdir -p $(SIM)/xprop-selftest/rtl
	cp $(SIM_RTL_DIR)/*.v $(SIM)/xprop-selftest/rtl/
	sed -i "0,/accept_q *<= 1'b0;/{//d}" $(SIM)/xprop-selftest/rtl/crw_bist.v
	test "$$(diff $(SIM_RTL_DIR)/crw_bist.v $(SIM)/xprop-selftest/rtl/crw_bist.v | grep -c '^<')" -eq 1
	! $(SIMULATE) check-xprop-broken $(SIM)/xprop-selftest/run 120 \
	    -s crw_xprop_tb sim/crw_xprop_tb.v $(SIM)/xprop-selftest/rtl/*.v sim/ICGx2_ASAP7_75t_R.v $(SIM_MODELS)
	grep -q "^FAIL tri_ready" $(SIM)/xprop-selftest/run/sim.log
	@echo "check-xprop-selftest: PASS (the broken copy failed)"

# Chain table of the database, and its netlist unless NETLIST is given
scan-chains:
	mkdir -p $(SIM)/scan
	CRW_ODB=$(SCAN_ODB) CRW_CHAINS=$(SIM)/chains.txt \
	CRW_SCAN_CHAINS=$(SCAN_CHAINS) CRW_SCAN_MAX_LENGTH=$(SCAN_LENGTH) \
	$(SIM_OPENROAD) sim/chains.tcl > $(SIM)/scan/chains.log 2>&1 || \
	    { grep "FAIL\|ERROR" $(SIM)/scan/chains.log | head -20; echo "scan-chains: FAIL (chain trace)"; exit 1; }
	grep "^chain\|scan flops on\|^PASS" $(SIM)/scan/chains.log

check-scan check-scan-selftest scan-netlist: NETLIST ?= $(SCAN_NETLIST)

scan-netlist:
	mkdir -p $(SIM)/scan
	if [ "$(NETLIST)" = "$(SCAN_NETLIST)" ]; then \
	    CRW_ODB=$(SCAN_ODB) CRW_NETLIST=$(NETLIST) \
	    $(SIM_OPENROAD) sim/write_netlist.tcl > $(SIM)/scan/netlist.log 2>&1 || \
	        { echo "scan-netlist: FAIL (no netlist from $(SCAN_ODB))"; exit 1; }; \
	fi

# Shift through every chain of NETLIST, against the chain table
check-scan: scan-chains scan-netlist $(SIM_CELLS)
	$(SIMULATE) check-scan $(SIM)/scan/$(basename $(notdir $(NETLIST))) 600 \
	    -s crw_scan_tb sim/crw_scan_tb.v $(NETLIST) $(SIM_CELLS) $(SIM_MODELS) -- +chains=$(SIM)/chains.txt

# A netlist copy with two SI connections exchanged must fail the shift, and a
# database copy with a cut chain and a chain on two clocks must fail the trace
check-scan-selftest: scan-chains scan-netlist $(SIM_CELLS)
	rm -rf $(SIM)/scan-selftest
	mkdir -p $(SIM)/scan-selftest
	awk -v first=1000 -v second=5000 -f sim/swap_scan_inputs.awk $(NETLIST) $(NETLIST) \
	    > $(SIM)/scan-selftest/swapped.v
	! $(SIMULATE) check-scan-broken $(SIM)/scan-selftest/run 600 \
	    -s crw_scan_tb sim/crw_scan_tb.v $(SIM)/scan-selftest/swapped.v $(SIM_CELLS) $(SIM_MODELS) \
	    -- +chains=$(SIM)/chains.txt
	grep -q "^SCAN FAIL" $(SIM)/scan-selftest/run/sim.log
	CRW_ODB=$(SCAN_ODB) CRW_BROKEN_ODB=$(SIM)/scan-selftest/broken.odb \
	$(SIM_OPENROAD) sim/chains_break.tcl > $(SIM)/scan-selftest/break.log 2>&1
	! CRW_ODB=$(SIM)/scan-selftest/broken.odb CRW_CHAINS=$(SIM)/scan-selftest/chains.txt \
	CRW_SCAN_CHAINS=$(SCAN_CHAINS) CRW_SCAN_MAX_LENGTH=$(SCAN_LENGTH) \
	$(SIM_OPENROAD) sim/chains.tcl > $(SIM)/scan-selftest/chains.log 2>&1
	grep "^FAIL" $(SIM)/scan-selftest/chains.log
	grep -q "^FAIL chain 4: cut" $(SIM)/scan-selftest/chains.log
	grep -q "^FAIL chain 15: mixes clocks" $(SIM)/scan-selftest/chains.log
	@echo "check-scan-selftest: PASS (the swapped netlist and the broken database failed)"

# BIST over the ring on a gate netlist, clean and with two faulty macros
check-bist check-bist-selftest: NETLIST ?= $(RESULTS)/1_2_yosys.v

check-bist: $(SIM_CELLS)
	$(SIMULATE) check-bist-clean $(SIM)/bist/$(basename $(notdir $(NETLIST)))/clean 900 \
	    -s crw_bist_tb sim/crw_bist_tb.v $(NETLIST) $(SIM_CELLS) $(SIM_MODELS)
	$(SIMULATE) check-bist-fault $(SIM)/bist/$(basename $(notdir $(NETLIST)))/fault 900 \
	    -s crw_bist_tb sim/crw_bist_tb.v $(NETLIST) $(SIM_CELLS) $(SIM_MODELS) \
	    -- '+macro_fault=$(BIST_FAULT)' +expect_fail=$(BIST_MAP)
	@echo "check-bist: PASS"

# Faulty macros with a clean result expected must fail
check-bist-selftest: $(SIM_CELLS)
	! $(SIMULATE) check-bist-broken $(SIM)/bist-selftest 900 \
	    -s crw_bist_tb sim/crw_bist_tb.v $(NETLIST) $(SIM_CELLS) $(SIM_MODELS) \
	    -- '+macro_fault=$(BIST_FAULT)' +expect_fail=000000
	grep -q "^FAIL fail map differs" $(SIM)/bist-selftest/sim.log
	@echo "check-bist-selftest: PASS (the unexpected fail map was caught)"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Views of the final database of the base variant, the one signed off, or
# of the results that VIEWS_RESULTS names, against the RTL top in VIEWS_RTL.
# The flow's results must exist: this target builds none of them. The work,
# check and self-test folders follow VIEWS unless they are given too.
VIEWS_RESULTS  ?= $(ORFS_HOME)/results/asap7/crw/base
VIEWS_RTL      ?= rtl/crw.v
VIEWS          ?= $(BUILD)/views
VIEWS_WORK     ?= $(VIEWS)-work
VIEWS_CHECK    ?= $(VIEWS)-check
VIEWS_SELFTEST ?= $(VIEWS)-check-selftest
VIEWS_INPUTS    = $(addprefix $(VIEWS_RESULTS)/,6_final.odb 6_final.gds 6_final.spef)
VIEWS_SDC       = $(VIEWS_WORK)/view_func.sdc
FAST_LIBS       = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
VIEWS_SESSION   = CRW_ODB=$(VIEWS_RESULTS)/6_final.odb CRW_SPEF=$(VIEWS_RESULTS)/6_final.spef \
                  CRW_VIEW_SDC=$(VIEWS_SDC)

.PHONY: views views-check views-check-selftest

views:
	@for file in $(VIEWS_INPUTS); do \
	    [ -s $$file ] || { echo "views: FAIL ($$file is missing; make final builds it)"; exit 1; }; \
	done
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)

# View SDC, the functional SDC without its driving cell
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS_SDC)
	test $$(diff constraints/func.sdc $(VIEWS_SDC) | grep -c '^<') -eq 1

# Liberty, one session a corner
	$(VIEWS_SESSION) CRW_CORNER=SS CRW_LIBS='$(SLOW_LIBS)' CRW_LIBERTY=$(VIEWS)/crw_ss.lib \
	$(OPENROAD) flow/views_timing.tcl > $(VIEWS_WORK)/timing_ss.log 2>&1 || \
	    { tail -3 $(VIEWS_WORK)/timing_ss.log; echo "views: FAIL (Liberty at SS)"; exit 1; }
	$(VIEWS_SESSION) CRW_CORNER=FF CRW_LIBS='$(FAST_LIBS)' CRW_LIBERTY=$(VIEWS)/crw_ff.lib \
	$(OPENROAD) flow/views_timing.tcl > $(VIEWS_WORK)/timing_ff.log 2>&1 || \
	    { tail -3 $(VIEWS_WORK)/timing_ff.log; echo "views: FAIL (Liberty at FF)"; exit 1; }
	mv $(VIEWS)/crw_ss.lib.arrival $(VIEWS)/crw_ff.lib.arrival $(VIEWS_WORK)/

# LEF and netlists
	CRW_ODB=$(VIEWS_RESULTS)/6_final.odb CRW_LEF=$(VIEWS)/crw.lef \
	CRW_NETLIST=$(VIEWS)/crw.v CRW_NETLIST_PHYSICAL=$(VIEWS)/crw_physical.v \
	$(OPENROAD) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || \
	    { tail -3 $(VIEWS_WORK)/abstract.log; echo "views: FAIL (LEF and netlists)"; exit 1; }
	grep "^Keep-out\|^LEF\|^Physical-only\|^Kept tie" $(VIEWS_WORK)/abstract.log

# GDS and parasitics. ASAP7 has one set of extraction rules, so both
# corners get the flow's one extraction.
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/crw.gds
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/crw_ss.spef
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/crw_ff.spef

# Integration SDC by mode
	for mode in func shift bist; do \
	    tclsh flow/views_sdc.tcl constraints/$$mode.sdc $(VIEWS)/crw_$$mode.sdc \
	        $(VIEWS_WORK)/crw_ss.lib.arrival $(VIEWS_WORK)/crw_ff.lib.arrival || exit 1; \
	done
	ls -l $(VIEWS)
	@echo "views: written to $(VIEWS)"

# Port timing of the block at each corner, then the check of the views.
# The kit's LEF gives the pin directions for the undriven net check.
VIEWS_CELL_LEFS  = $(shell $(ORFS) print-SC_LEF | sed -n 's/^SC_LEF: //p') \
                   $(shell $(ORFS) print-ADDITIONAL_LEFS | sed -n 's/^ADDITIONAL_LEFS: //p')
VIEWS_CHECK_ARGS = --rtl $(VIEWS_RTL) --sdc $(VIEWS_SDC) \
                   --reference $(VIEWS_CHECK)/ports_ss.txt $(VIEWS_CHECK)/ports_ff.txt \
                   --cell-lefs $(VIEWS_CELL_LEFS)

views-check:
	@[ -s $(VIEWS)/crw_ss.lib ] || { echo "views-check: FAIL (no views; run make views)"; exit 1; }
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_SESSION) CRW_CORNER=SS CRW_LIBS='$(SLOW_LIBS)' CRW_PORTS=$(VIEWS_CHECK)/ports_ss.txt \
	$(OPENROAD) flow/views_ports.tcl > $(VIEWS_CHECK)/ports_ss.log 2>&1 || \
	    { tail -3 $(VIEWS_CHECK)/ports_ss.log; echo "check_views: FAIL (block port timing at SS)"; exit 1; }
	$(VIEWS_SESSION) CRW_CORNER=FF CRW_LIBS='$(FAST_LIBS)' CRW_PORTS=$(VIEWS_CHECK)/ports_ff.txt \
	$(OPENROAD) flow/views_ports.tcl > $(VIEWS_CHECK)/ports_ff.log 2>&1 || \
	    { tail -3 $(VIEWS_CHECK)/ports_ff.log; echo "check_views: FAIL (block port timing at FF)"; exit 1; }
	python3 flow/check_views.py --views $(VIEWS) $(VIEWS_CHECK_ARGS)

# Broken copies of the views, each of which must fail the check: a port
# dropped from the LEF, a bus narrowed in the SS Liberty, a bus narrowed in
# the netlist, the LEF outline grown, an M1 obstruction over the keep-out, a
# setup value moved out by 50 ps at SS, a hold value moved in by 3 ps at FF,
# which is optimistic by more than the check's tolerance of 2 ps, and a tie
# cell removed from the netlist
VIEWS_BREAKS   := lef-ports:crw.lef liberty-ports-ss:crw_ss.lib netlist-ports:crw.v \
                  lef-size:crw.lef lef-obs:crw.lef liberty-timing-ss:crw_ss.lib \
                  liberty-timing-ff:crw_ff.lib netlist-driven:crw.v

views-check-selftest:
	@[ -s $(VIEWS_CHECK)/ports_ff.txt ] || { echo "views-check-selftest: FAIL (no port timing; run make views-check)"; exit 1; }
	rm -rf $(VIEWS_SELFTEST)
	for item in $(VIEWS_BREAKS); do \
	    mkdir -p $(VIEWS_SELFTEST)/$${item%%:*}; \
	    for file in $(abspath $(VIEWS))/*; do \
	        [ "$$(basename $$file)" = "$${item#*:}" ] || ln -s $$file $(VIEWS_SELFTEST)/$${item%%:*}/; \
	    done; \
	done
	sed '/^  PIN ring_out$$/,/^  END ring_out$$/d' \
	    $(VIEWS)/crw.lef > $(VIEWS_SELFTEST)/lef-ports/crw.lef
	sed '/type ("tri_data")/,/}/{s/bit_width : 448/bit_width : 447/;s/bit_from : 447/bit_from : 446/}' \
	    $(VIEWS)/crw_ss.lib | sed '/pin("tri_data\[447\]")/,/^    }$$/d' > $(VIEWS_SELFTEST)/liberty-ports-ss/crw_ss.lib
	sed 's/^ input \[47:0\] rop_data;/ input [46:0] rop_data;/' \
	    $(VIEWS)/crw.v > $(VIEWS_SELFTEST)/netlist-ports/crw.v
	sed 's/^  SIZE [0-9.]* BY/  SIZE 250 BY/' \
	    $(VIEWS)/crw.lef > $(VIEWS_SELFTEST)/lef-size/crw.lef
	sed '/^    LAYER M1 ;$$/a\      RECT 0 0 245.97 125.28 ;' \
	    $(VIEWS)/crw.lef > $(VIEWS_SELFTEST)/lef-obs/crw.lef
	awk '/pin\("fr_ready"\)/ { inside = 1 } inside && /setup_rising/ { setup = 1 } \
	     setup && /values/ { match($$0, /[-0-9.]+/); value = substr($$0, RSTART, RLENGTH); \
	                         sub(value, sprintf("%.5f", value + 50)); setup = 0; inside = 0 } { print }' \
	    $(VIEWS)/crw_ss.lib > $(VIEWS_SELFTEST)/liberty-timing-ss/crw_ss.lib
	awk '/pin\("fr_ready"\)/ { inside = 1 } inside && /hold_rising/ { hold = 1 } \
	     hold && /values/ { match($$0, /[-0-9.]+/); value = substr($$0, RSTART, RLENGTH); \
	                        sub(value, sprintf("%.5f", value - 3)); hold = 0; inside = 0 } { print }' \
	    $(VIEWS)/crw_ff.lib > $(VIEWS_SELFTEST)/liberty-timing-ff/crw_ff.lib
	sed '0,/^ TIEHIx1_ASAP7_75t_[A-Z]* [^ ]* (\.H([^)]*));$$/{//d}' \
	    $(VIEWS)/crw.v > $(VIEWS_SELFTEST)/netlist-driven/crw.v
	for item in $(VIEWS_BREAKS); do \
	    break=$${item%%:*}; file=$${item#*:}; \
	    ! cmp -s $(VIEWS)/$$file $(VIEWS_SELFTEST)/$$break/$$file || \
	        { echo "views-check-selftest: FAIL ($$break left $$file unchanged)"; exit 1; }; \
	    if python3 flow/check_views.py --views $(VIEWS_SELFTEST)/$$break $(VIEWS_CHECK_ARGS) \
	        > $(VIEWS_SELFTEST)/$$break.log; then \
	        echo "views-check-selftest: FAIL (the copy with a broken $$break passed)"; exit 1; \
	    fi; \
	    grep "^FAIL $$break" $(VIEWS_SELFTEST)/$$break.log || \
	        { echo "views-check-selftest: FAIL (no $$break failure)"; exit 1; }; \
	done
	grep -q "^FAIL liberty-timing-ff: .* optimistic" $(VIEWS_SELFTEST)/liberty-timing-ff.log
	grep -q "^FAIL netlist-driven crw.v: .* 1 of them undriven" $(VIEWS_SELFTEST)/netlist-driven.log
	@echo "views-check-selftest: PASS (each broken copy failed)"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The flow runs to the final database, then sign-off and the project's own
# checks run on it. Every step runs after a failed one, except that nothing
# is judged when the flow fails, since its results would be stale. The
# target fails if any step failed.
FINAL_ODB       = $(RESULTS)/6_final.odb
FINAL_NETLIST   = $(RESULTS)/6_final.v
SIGNOFF_STEPS  := flow signoff-run views views-check views-check-selftest report-clocks \
                  check-scan check-scan-selftest check-bist check-bist-selftest \
                  check-xprop check-xprop-selftest check-vt check-vt-selftest \
                  check-floorplan check-floorplan-selftest

# Level: folders, sign-off configuration, variant, sources and views
LEVELS                := base
checks_base           = $(BUILD)/signoff-checks
signoff_out_base      = $(BUILD)/signoff
signoff_config_base   := signoff/crw.toml
variant_base          := base
results                = $(ORFS_HOME)/results/asap7/crw/$(variant_$(1))
rtl_base              := rtl
views_base            = $(BUILD)/views
flow_base             := $(MAKE) final

# Own folders, so that a sign-off run leaves the working ones alone
folders = SIM=$(checks_$(1))/sim \
          SELFTEST=$(checks_$(1))/floorplan-selftest \
          VT_SELFTEST=$(checks_$(1))/vt-selftest \
          VIEWS=$(views_$(1)) \
          VIEWS_WORK=$(checks_$(1))/views-work \
          VIEWS_CHECK=$(checks_$(1))/views-check \
          VIEWS_SELFTEST=$(checks_$(1))/views-check-selftest \
          VIEWS_RESULTS=$(call results,$(1)) \
          VIEWS_RTL=$(rtl_$(1))/crw.v \
          SIM_RTL_DIR=$(rtl_$(1)) \
          FLOW_VARIANT=$(variant_$(1))

# Steps
# The scan shift runs on a netlist written from the final database, from
# which the chain table is traced, and BIST and the four-state run on the
# flow's final netlist. The hand-off views are written from the final
# database into build/views.
step_flow                     = $(flow_$(1)) && ls $(addprefix $(call results,$(1))/6_final.,odb v gds) && \
                                echo "flow: final database, netlist and GDS in $(call results,$(1))"
step_signoff-run              = signoff run $(signoff_config_$(1)) --out $(signoff_out_$(1))
step_views                    = $(MAKE) views $(call folders,$(1))
step_views-check              = $(MAKE) views-check $(call folders,$(1))
step_views-check-selftest     = $(MAKE) views-check-selftest $(call folders,$(1))
step_report-clocks            = $(MAKE) report-clocks CLOCK_REPORTS=$(checks_$(1))/clocks FLOW_VARIANT=$(variant_$(1))
step_check-scan               = $(MAKE) check-scan $(call folders,$(1)) SCAN_ODB=$(call results,$(1))/6_final.odb
step_check-scan-selftest      = $(MAKE) check-scan-selftest $(call folders,$(1)) SCAN_ODB=$(call results,$(1))/6_final.odb
step_check-bist               = $(MAKE) check-bist $(call folders,$(1)) NETLIST=$(call results,$(1))/6_final.v
step_check-bist-selftest      = $(MAKE) check-bist-selftest $(call folders,$(1)) NETLIST=$(call results,$(1))/6_final.v
step_check-xprop              = $(MAKE) check-xprop $(call folders,$(1)) NETLIST=$(call results,$(1))/6_final.v
step_check-xprop-selftest     = $(MAKE) check-xprop-selftest $(call folders,$(1))
step_check-vt                 = $(MAKE) check-vt $(call folders,$(1)) VT_ODB=$(call results,$(1))/6_final.odb
step_check-vt-selftest        = $(MAKE) check-vt-selftest $(call folders,$(1)) VT_ODB=$(call results,$(1))/6_final.odb
step_check-floorplan          = $(MAKE) check-floorplan $(call folders,$(1)) CHECK_ODB=$(call results,$(1))/6_final.odb
step_check-floorplan-selftest = $(MAKE) check-floorplan-selftest $(call folders,$(1)) CHECK_ODB=$(call results,$(1))/6_final.odb

# Log line quoted in the summary, the last verdict unless given
quote_signoff-run             = ^SIGNOFF
quote_views                   = ^views:
quote_views-check             = ^check_views:
quote_report-clocks           = ^CLOCK gclk +mode func +corner SS
quote_check-scan              = ^(SCAN |[a-z-]+: FAIL)
quote_check-bist              = ^(BIST |[a-z-]+: FAIL)
quote_check-xprop             = ^(XPROP |[a-z-]+: FAIL)
quote_check-vt                = ^(PASS|FAIL) vt:
quote_check-floorplan         = ^check_floorplan:
quote                         = $(or $(quote_$(1)),^[a-z-]+: )

# $(1) level, $(2) step
define signoff_step
	@echo "$(1) $(2): log in $(checks_$(1))/$(2).log"
	@if [ -s $(checks_$(1))/flow.status ] && [ "$$(cat $(checks_$(1))/flow.status)" != 0 ]; then \
	    echo "not run, since the flow failed" > $(checks_$(1))/$(2).log; \
	    echo 1 > $(checks_$(1))/$(2).status; \
	else \
	    ( $(call step_$(2),$(1)) ) > $(checks_$(1))/$(2).log 2>&1; \
	    echo $$? > $(checks_$(1))/$(2).status; \
	fi

endef

define signoff_line
	@verdict=$$([ "$$(cat $(checks_$(1))/$(2).status)" = 0 ] && echo PASS || echo FAIL); \
	line=$$(grep -E '$(call quote,$(2))' $(checks_$(1))/$(2).log | tail -1); \
	[ -n "$$line" ] || line=$$(tail -1 $(checks_$(1))/$(2).log); \
	printf '%-4s  %-26s  %s\n' $$verdict $(2) "$$line" >> $(checks_$(1))/summary.txt

endef

# Order of the steps within a level. Steps in different chains run side by
# side; the simulation checks share their folder, so they form one chain.
after_signoff-run              := flow
after_views                    := flow
after_views-check              := views
after_views-check-selftest     := views-check
after_report-clocks            := flow
after_check-scan               := flow
after_check-scan-selftest      := check-scan
after_check-bist               := check-scan-selftest
after_check-bist-selftest      := check-bist
after_check-xprop              := check-bist-selftest
after_check-xprop-selftest     := check-xprop
after_check-vt                 := flow
after_check-vt-selftest        := check-vt
after_check-floorplan          := check-vt-selftest
after_check-floorplan-selftest := check-floorplan
SIGNOFF_JOBS                   := 5

define step_rule
.PHONY: signoff-$(1)-$(2)
signoff-$(1)-$(2): $(addprefix signoff-$(1)-,$(after_$(2)))
	$$(call signoff_step,$(1),$(2))
endef

define level_rule
.PHONY: signoff-$(1)
signoff-$(1):
	rm -rf $(checks_$(1))
	mkdir -p $(checks_$(1))
	-$$(MAKE) -j$(SIGNOFF_JOBS) $(addprefix signoff-$(1)-,$(SIGNOFF_STEPS))
	$$(foreach step,$(SIGNOFF_STEPS),$$(call signoff_line,$(1),$$(step)))
endef

$(foreach level,$(LEVELS),$(foreach step,$(SIGNOFF_STEPS),$(eval $(call step_rule,$(level),$(step)))))
$(foreach level,$(LEVELS),$(eval $(call level_rule,$(level))))

.PHONY: signoff

signoff:
	$(MAKE) signoff-base || true
	@{ echo "Sign-off of crw"; cat $(checks_base)/summary.txt 2>/dev/null || echo "FAIL  (no summary)"; } \
	    | tee $(BUILD)/signoff-summary.txt
	@failed=$$(grep -c "^FAIL" $(BUILD)/signoff-summary.txt); \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	[ $$failed -eq 0 ] && [ $$(grep -c "^PASS" $(BUILD)/signoff-summary.txt) -eq $(words $(SIGNOFF_STEPS)) ]

# -----------------------------------------------------------------------------
# Routed layout picture
# -----------------------------------------------------------------------------
LAYOUT_IMAGE ?= $(BUILD)/layout.png

.PHONY: image-layout

image-layout:
	CRW_GDS=$(RESULTS)/6_final.gds CRW_IMAGE=$(LAYOUT_IMAGE) \
	$${PYTHON_EXE:-python3} flow/image_layout.py
