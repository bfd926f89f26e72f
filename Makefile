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
.PHONY: ci ci-function ci-eco ci-place ci-floorplan ci-early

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
	for item in utilization keepout pins macros density supplies routing chains; do \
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
	$(MAKE) -j3 ci-function ci-eco ci-place

ci-function:
	signoff run signoff/crw.toml --only lock,design,bench,coverage,mutants --out $(CI)/function

# Sources and bench of the ECO on the patched copy
ci-eco:
	$(MAKE) eco-source eco-splice-selftest
	signoff run signoff/crw_eco.toml --only lock,design,bench --out $(CI)/eco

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
# The base, release 1.0, and the ECO on its routed database are signed off
# side by side. The ECO's synthesis runs beside the base flow up to routing.
# Then the base's final stage and checks run beside the ECO, whose detailed
# router therefore never runs at the same time as the base's. Every step of
# a level runs after a failed one, except that nothing is judged when its
# flow fails, since its results would be stale. The target fails if any
# step of either level failed.
FINAL_ODB       = $(RESULTS)/6_final.odb
FINAL_NETLIST   = $(RESULTS)/6_final.v
SIGNOFF_STEPS  := flow signoff-run views views-check views-check-selftest report-clocks \
                  check-scan check-scan-selftest check-bist check-bist-selftest \
                  check-xprop check-xprop-selftest check-vt check-vt-selftest \
                  check-floorplan check-floorplan-selftest

# Levels: folders, sign-off configuration, variant, sources and views
LEVELS                := base eco
checks_base           = $(BUILD)/signoff-checks
checks_eco            = $(BUILD)/signoff-checks-eco
signoff_out_base      = $(BUILD)/signoff
signoff_out_eco       = $(BUILD)/signoff-eco
signoff_config_base   := signoff/crw.toml
signoff_config_eco    := signoff/crw_eco.toml
variant_base          := base
variant_eco           := eco
results                = $(ORFS_HOME)/results/asap7/crw/$(variant_$(1))
rtl_base              := rtl
rtl_eco               = $(ECO_SOURCE)/rtl
views_base            = $(BUILD)/views-1.0
views_eco             = $(BUILD)/views
flow_base             := $(MAKE) final
flow_eco              = $(MAKE) $(ECO_RESULTS)/6_final.gds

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
# database: release 1.1 from the ECO into build/views, and the base's into
# build/views-1.0.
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

.PHONY: signoff signoff-route signoff-eco-route

# Base routed and the ECO synthesized, side by side; then the ECO's route
# beside the base's final stage, and the sign-off of both levels side by
# side. The ECO's detailed route (26 GB) was killed for want of memory
# beside the base's sign-off on a 47 GB machine (run R15), so no sign-off
# runs beside it.
signoff-route:
	$(MAKE) -j2 route eco-synth FLOW_VARIANT=base

signoff-eco-route:
	$(MAKE) -j2 final $(ECO_RESULTS)/5_route.odb FLOW_VARIANT=base

signoff:
	-$(MAKE) signoff-route
	-$(MAKE) signoff-eco-route
	$(MAKE) -j2 -k signoff-base signoff-eco || true
	@for level in $(LEVELS); do \
	    folder=$$(case $$level in base) echo $(checks_base);; eco) echo $(checks_eco);; esac); \
	    echo "Sign-off of crw, level $$level"; \
	    cat $$folder/summary.txt 2>/dev/null || echo "FAIL  (no summary)"; \
	done | tee $(BUILD)/signoff-summary.txt
	@failed=$$(grep -c "^FAIL" $(BUILD)/signoff-summary.txt); \
	echo "$$failed of $$(( $(words $(SIGNOFF_STEPS)) * $(words $(LEVELS)) )) steps failed"; \
	[ $$failed -eq 0 ] && [ $$(grep -c "^PASS" $(BUILD)/signoff-summary.txt) -eq $$(( $(words $(SIGNOFF_STEPS)) * $(words $(LEVELS)) )) ]

# -----------------------------------------------------------------------------
# Functional ECO on the routed database
# -----------------------------------------------------------------------------
# The patches in eco/ are applied to a copy of the sources in build/eco/src,
# never to rtl/ or tb/. A file of the copy is written only when its content
# changes, so a stage behind it is redone only then. The patched RTL is synthesized
# with the frozen synthesis script in the variant eco. Its cones of the
# registers in eco/registers.txt are built into a copy of the base
# variant's routed database, and the flow's final stage and GDS follow.
ECO          := $(BUILD)/eco
ECO_SOURCE   := $(ECO)/src
ECO_SOURCES  := rtl tb tests model design.json
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
BASE_RESULTS := $(ORFS_HOME)/results/asap7/crw/base
ECO_RESULTS  := $(ORFS_HOME)/results/asap7/crw/eco
ECO_LOGS     := $(ORFS_HOME)/logs/asap7/crw/eco
ECO_CORES    ?= $(NUM_CORES)
ORFS_ECO      = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                    WORK_HOME=$(ORFS_HOME) \
                    FLOW_VARIANT=eco \
                    NUM_CORES=$(ECO_CORES) \
                    DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco eco-source eco-synth

eco-source:
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new
	cp -r $(ECO_SOURCES) $(ECO)/src.new/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO)/src.new < $$patch || \
	        { echo "eco-source: FAIL ($$patch does not apply)"; exit 1; }; \
	done
	find $(ECO)/src.new -name '*.orig' -o -name '*.rej' | grep . && { echo "eco-source: FAIL (patch leftovers)"; exit 1; } || true
	python3 flow/eco_design.py $(ECO)/src.new/design.json $(ECO_SOURCE) > $(ECO)/src.new/design.eco.json
	mkdir -p $(ECO_SOURCE)
	cd $(ECO)/src.new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "$(ECO_SOURCE)/$$file" || { mkdir -p "$$(dirname "$(ECO_SOURCE)/$$file")"; cp "$$file" "$(ECO_SOURCE)/$$file"; echo "eco-source: $$file"; }; \
	done
	cd $(ECO_SOURCE) && find . -type f | while read -r file; do \
	    [ -e "$(ECO)/src.new/$$file" ] || { rm "$$file"; echo "eco-source: $$file removed"; }; \
	done
	rm -rf $(ECO)/src.new
	@echo "eco-source: patched copy in $(ECO_SOURCE)"

# Synthesis of the patched RTL, as the frozen RTL's
eco-synth: eco-source
	$(MAKE) $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(wildcard $(ECO_SOURCE)/rtl/*.v)
	$(ORFS_ECO) synth VERILOG_FILES="$$(ls $(ECO_SOURCE)/rtl/*.v | sort | tr '\n' ' ')"
	test -s $@

# Cones of the changed registers from the patched netlist
$(ECO)/cones.tcl: $(ECO_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/5_route.odb \
                  eco/registers.txt flow/eco_cones.py flow/eco_inventory.tcl
	CRW_ODB=$(BASE_RESULTS)/5_route.odb CRW_INVENTORY=$(ECO)/inventory.txt \
	$(OPENROAD) flow/eco_inventory.tcl > $(ECO)/inventory.log 2>&1
	python3 flow/eco_cones.py --base $(BASE_RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	    --registers eco/registers.txt --database $(ECO)/inventory.txt --output $@.new | tee $(ECO)/cones.log
	mv $@.new $@

# The ECO's edits on a copy of the base variant's routed database
$(ECO_RESULTS)/5_4_eco_edit.odb: $(ECO)/cones.tcl flow/eco_patch.tcl
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_LOGS)/5_* $(ECO_LOGS)/6_*
	cp $(BASE_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_base.odb
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_base.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    CRW_ECO_CONES=$(ECO)/cones.tcl
	! grep -q "^\[ERROR" $(ECO_LOGS)/5_4_eco.log
	test -s $@

# The route of the touched nets and of the base nets in eco/route_nets.txt,
# on a copy of the edited database. A stop on DRT-1231 names a pin of
# another net, which then loses its wires too in the next attempt, up to
# four attempts. The router also rewrites nets that the ECO did not touch:
# in run R12 every clock trunk, and gclk lost the segments that join its
# port. The nets of eco/restore_nets.txt therefore take back the base's
# wiring, spliced from the base's DEF into the routed DEF, which
# flow/eco_route.tcl reads back, fills and writes as 5_route.odb.
ECO_ROUTE_LOG = ! grep -q -e "^\[ERROR" -e "^Traceback" $(ECO_LOGS)/$(1).log

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_4_eco_edit.odb flow/eco_route_drt.tcl flow/eco_write_def.tcl \
                            flow/eco_splice.py flow/eco_route.tcl eco/route_nets.txt eco/restore_nets.txt
	rm -f $@ $(ECO_RESULTS)/5_5_* $(ECO_LOGS)/5_5_* $(ECO)/route_*
	grep -v '^#' eco/route_nets.txt | grep . > $(ECO)/route_blocked.txt
	for attempt in 1 2 3 4; do \
	    log=$(ECO_LOGS)/5_5_eco_route_drt_$$attempt.log; \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_drt.tcl RUN_LOG_NAME_STEM=5_5_eco_route_drt_$$attempt \
	        CRW_ECO_BLOCKED="$$(sort -u $(ECO)/route_blocked.txt | tr '\n' ' ')" \
	        CRW_ECO_BLOCKED_OUT=$(ECO)/route_blocked.txt CRW_ECO_LOG=$$log \
	        CRW_ECO_DEF=$(ECO)/route_drt.def > /dev/null; \
	    if [ -s $(ECO)/route_drt.def ] && $(call ECO_ROUTE_LOG,5_5_eco_route_drt_$$attempt); then \
	        echo "eco route: attempt $$attempt routed"; break; fi; \
	    rm -f $(ECO)/route_drt.def; \
	    grep -q "^ECO route: DRT-1231" $$log || { echo "eco route: FAIL (attempt $$attempt, see $$log)"; exit 1; }; \
	done
	test -s $(ECO)/route_drt.def
	CRW_ODB=$(BASE_RESULTS)/5_route.odb CRW_DEF=$(ECO)/route_base.def \
	$(OPENROAD) flow/eco_write_def.tcl > $(ECO_LOGS)/5_5_eco_route_base_def.log 2>&1
	$(call ECO_ROUTE_LOG,5_5_eco_route_base_def) && test -s $(ECO)/route_base.def || \
	    { echo "eco route: FAIL (see $(ECO_LOGS)/5_5_eco_route_base_def.log)"; exit 1; }
	python3 flow/eco_splice.py $(ECO)/route_drt.def $(ECO)/route_base.def eco/restore_nets.txt \
	    $(ECO)/route_spliced.def | tee $(ECO_LOGS)/5_5_eco_route_splice.log
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
	    CRW_ECO_SPLICED_DEF=$(ECO)/route_spliced.def > /dev/null
	$(call ECO_ROUTE_LOG,5_5_eco_route) || { echo "eco route: FAIL (see $(ECO_LOGS)/5_5_eco_route.log)"; exit 1; }
	test -s $@

# The splice on a three-net DEF, then on broken copies, each of which must
# fail: the net to restore without wiring in the source, with other pins, a
# source of another die area, a via of the net defined otherwise in the
# source, and a listed net missing from both DEFs.
SPLICE_TEST := tests/eco_splice
SPLICE_WORK  = $(ECO)/splice-selftest

.PHONY: eco-splice-selftest
eco-splice-selftest:
	rm -rf $(SPLICE_WORK)
	mkdir -p $(SPLICE_WORK)
	python3 flow/eco_splice.py $(SPLICE_TEST)/target.def $(SPLICE_TEST)/source.def $(SPLICE_TEST)/nets.list \
	    $(SPLICE_WORK)/good.def
	grep -q "ROUTED M5 ( 100 3900 ) ( \* 200 ) VIA12_NDR" $(SPLICE_WORK)/good.def
	grep -q "ROUTED M2 ( 500 600 ) ( 700 \* )" $(SPLICE_WORK)/good.def
	sed '/ROUTED M5/d; s/( u2 A ) + USE CLOCK$$/& ;/' $(SPLICE_TEST)/source.def | sed '/NEW M2 ( 100 200 )/d' > $(SPLICE_WORK)/unrouted.def
	sed 's/- a ( PIN a ) ( u1 A ) ( u2 A )/- a ( PIN a ) ( u1 A ) ( u9 A )/' $(SPLICE_TEST)/source.def > $(SPLICE_WORK)/pins.def
	sed 's/^DIEAREA ( 0 0 ) ( 4000 4000 )/DIEAREA ( 0 0 ) ( 4000 8000 )/' $(SPLICE_TEST)/source.def > $(SPLICE_WORK)/die.def
	sed 's/+ RECT M1 ( -72 -36 ) ( 72 36 )/+ RECT M1 ( -36 -72 ) ( 36 72 )/' $(SPLICE_TEST)/source.def > $(SPLICE_WORK)/via.def
	for broken in unrouted pins die via; do \
	    ! cmp -s $(SPLICE_TEST)/source.def $(SPLICE_WORK)/$$broken.def || { echo "eco-splice-selftest: FAIL ($$broken copy unchanged)"; exit 1; }; \
	    if python3 flow/eco_splice.py $(SPLICE_TEST)/target.def $(SPLICE_WORK)/$$broken.def $(SPLICE_TEST)/nets.list \
	        $(SPLICE_WORK)/$$broken.out.def; then echo "eco-splice-selftest: FAIL ($$broken passed)"; exit 1; fi; \
	done
	printf 'a\nd\n' > $(SPLICE_WORK)/missing.list
	if python3 flow/eco_splice.py $(SPLICE_TEST)/target.def $(SPLICE_TEST)/source.def $(SPLICE_WORK)/missing.list \
	    $(SPLICE_WORK)/missing.out.def; then echo "eco-splice-selftest: FAIL (missing passed)"; exit 1; fi
	@echo "eco-splice-selftest: PASS (the splice passed on the good copy and failed on 5 broken ones)"

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_*
	$(ORFS_ECO) do-finish do-gds
	test -s $(ECO_RESULTS)/6_final.odb
	test -s $@

eco: eco-synth
	$(MAKE) route FLOW_VARIANT=base
	$(MAKE) $(ECO_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Routed layout picture
# -----------------------------------------------------------------------------
LAYOUT_IMAGE ?= $(BUILD)/layout.png

.PHONY: image-layout

image-layout:
	CRW_GDS=$(RESULTS)/6_final.gds CRW_IMAGE=$(LAYOUT_IMAGE) \
	$${PYTHON_EXE:-python3} flow/image_layout.py
