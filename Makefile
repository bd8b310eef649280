# Quanzhou-CMP build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD     := build/qcmp
WORK      := $(CURDIR)/$(BUILD)
RESULTS   := $(WORK)/results/asap7/qcmp/base
SPLIT     := $(WORK)/results/asap7/qcmp/split
ECO_DIR   := $(WORK)/results/asap7/qcmp/eco
FINAL     := $(WORK)/results/asap7/qcmp/fix
STAMPS    := $(BUILD)/stamps

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so it
# goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own targets list their steps for a serial make, so its make
# runs with one job even under make -j.
ORFS_ARGS := -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) QCMP_ROOT=$(CURDIR) "DONT_USE_CELLS=$(DONT_USE)"
ORFS := $(MAKE) --no-print-directory $(ORFS_ARGS) NUM_CORES=$(NUM_CORES)

# Checks and views on the routed layout run side by side, one thread each
CHECK_CORES ?= 1
CHECK_ORFS := $(MAKE) --no-print-directory $(ORFS_ARGS) NUM_CORES=$(CHECK_CORES)

# Hash each stage's inputs: its files, its groups of flow/config.mk and the
# hash of the stage before. A stage reruns when its stamp name changes.
hash = $(shell flow/stamp.sh $(1))
SYNTH_HASH     := $(call hash,-s Design -s "Cell libraries" -s Corners -s Constraints \
  -s Synthesis -v "$(DONT_USE)" rtl/*.sv constraints/qcmp_func.sdc)
FLOORPLAN_HOOKS := floorplan pins scan_swap macros pdn post_pdn south_band bumps bump_sources sram_ir clock_roots layer_rc
FLOORPLAN_HASH := $(call hash,-v $(SYNTH_HASH) -s Floorplan \
  $(patsubst %,flow/hooks/%.tcl,$(FLOORPLAN_HOOKS)))
PLACE_HASH     := $(call hash,-v $(FLOORPLAN_HASH) -s Placement \
  flow/hooks/scan_enable_free.tcl flow/hooks/scan_enable_hold.tcl flow/hooks/scan_stitch.tcl \
  flow/hooks/connect_supplies.tcl)
CTS_HASH       := $(call hash,-v $(PLACE_HASH) -s "Clock tree" flow/hooks/pre_cts.tcl \
  flow/hooks/post_cts.tcl flow/hooks/clock_balance.tcl)
ROUTE_HASH     := $(call hash,-v $(CTS_HASH) -s Routing -s Reports flow/hooks/layer_rc.tcl)
SPLIT_HASH     := $(call hash,-v $(ROUTE_HASH) -s "Clock split" flow/clock_split.tcl flow/eco_route.tcl \
  flow/hooks/port_registers.tcl constraints/qcmp_func.sdc)
ECO_HASH       := $(call hash,-v $(SPLIT_HASH) -s ECO flow/eco.tcl flow/eco_targets.tcl flow/eco_route.tcl \
  flow/recover.tcl flow/hooks/port_registers.tcl flow/hooks/shift_case.tcl \
  constraints/qcmp_func.sdc constraints/qcmp_shift.sdc constraints/qcmp_capture.sdc)
FIX_HASH       := $(call hash,-v $(ECO_HASH) -s Fix flow/eco_fix.tcl flow/eco_fix_apply.tcl flow/eco_targets.tcl flow/hooks/shift_case.tcl \
  constraints/qcmp_func.sdc constraints/qcmp_shift.sdc constraints/qcmp_capture.sdc)

.PHONY: synth floorplan place cts route split eco fix report-place early check-floorplan check-floorplan-bad chains scan-sim \
  cases model-test four-state bench test ci skew skew-bad shift-ir shift-ir-bad chains-final scan-sim-final scan-sim-bad scan-sim-bad-chain scan-sim-bad-sram signoff views publish-views mutant-proof mutant-proof-bad check-slvt-bad check-final func-ir-view picture power-sources report-path view-check view-check-bad workload-window

synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
split: $(STAMPS)/split.$(SPLIT_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)
fix: $(STAMPS)/fix.$(FIX_HASH)

# Synthesize
$(STAMPS)/synth.$(SYNTH_HASH):
	rm -f $(STAMPS)/synth.* $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/qcmp.synth.v
	cp $(RESULTS)/1_synth.odb $(BUILD)/synth.odb
	mkdir -p $(STAMPS) && touch $@

# Floorplan, SRAM row, pins, scan swap and power grid
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	touch $@

# Global and detailed placement
$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place.*
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	touch $@

# Clock tree and timing repair
$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.* $(STAMPS)/route.*
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global and detailed routing, fill and the final report. The GDS is
# streamed after the ECO.
$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/route.* $(STAMPS)/split.* $(STAMPS)/eco.* $(STAMPS)/fix.*
	$(ORFS) clean_route clean_finish
	$(ORFS) do-route do-finish
	touch $@

# Clock split on the routed database: buffer the far loads of long clock
# wires above late port registers, then route again with the flow's steps.
# The ECO starts from its result, or from the routed database unchanged.
SPLIT_ORFS := $(ORFS) FLOW_VARIANT=split

$(STAMPS)/split.$(SPLIT_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/split.* $(STAMPS)/eco.* $(STAMPS)/fix.*
	rm -rf $(SPLIT)
	mkdir -p $(SPLIT)
	$(SPLIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_split.tcl RUN_LOG_NAME_STEM=clock_split \
	  CORNERS=fast QCMP_BASE_DB=$(RESULTS)/6_final.odb
	if [ -f $(SPLIT)/5_0_eco.odb ]; then \
	  $(SPLIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=split_route && \
	  $(SPLIT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish; \
	else \
	  cp $(RESULTS)/6_final.* $(SPLIT)/; \
	fi
	touch $@

# Timing ECO on the routed database: list the hold misses of the test
# modes and the clock arrivals of func, one corner a session, repair
# against extracted wires, then route, report and stream the result with the
# flow's own steps
ECO_ORFS := $(ORFS) FLOW_VARIANT=eco
ECO_TARGETS := $(BUILD)/eco_targets

$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/split.$(SPLIT_HASH)
	rm -f $(STAMPS)/eco.* $(STAMPS)/fix.*
	rm -rf $(ECO_DIR) $(ECO_TARGETS)
	mkdir -p $(ECO_DIR) $(ECO_TARGETS)
	pids=""; for mode in capture shift; do for corner in slow fast; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_targets.tcl RUN_LOG_NAME_STEM=eco_targets_$${mode}_$$corner \
	    CORNERS=$$corner QCMP_BASE_DB=$(SPLIT)/6_final.odb QCMP_MODE=$$mode \
	    QCMP_SDC=$(CURDIR)/constraints/qcmp_$$mode.sdc QCMP_HOLD_TARGETS=$(CURDIR)/$(ECO_TARGETS)/$${mode}_$$corner.txt & \
	  pids="$$pids $$!"; \
	done; done; for corner in slow fast; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_targets.tcl RUN_LOG_NAME_STEM=eco_arrivals_$$corner \
	    CORNERS=$$corner QCMP_BASE_DB=$(SPLIT)/6_final.odb QCMP_MODE=func \
	    QCMP_SDC=$(CURDIR)/constraints/qcmp_func.sdc QCMP_HOLD_TARGETS=$(CURDIR)/$(ECO_TARGETS)/func_$$corner.arrivals & \
	  pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  QCMP_BASE_DB=$(SPLIT)/6_final.odb "QCMP_HOLD_TARGETS=$$(echo $(CURDIR)/$(ECO_TARGETS)/*.txt)" \
	  "QCMP_ARRIVALS=$$(echo $(CURDIR)/$(ECO_TARGETS)/*.arrivals)"
	if [ -f $(ECO_DIR)/5_0_eco.odb ]; then \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route; \
	fi
	if [ -f $(ECO_DIR)/5_1_grt.odb ]; then \
	  $(ECO_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds; \
	else \
	  $(SPLIT_ORFS) do-gds && cp $(SPLIT)/6_final.* $(ECO_DIR)/; \
	fi
	touch $@

# Last fixes on the ECO's routed database: list the test-mode hold paths
# again, one corner a session, then mend func setup and hold, the test-mode
# hold misses and slew by threshold-voltage swaps against the final wires,
# which change no wire, and report and stream the result with the flow's
# steps. The checks, the views and sign-off read its result.
FIX_ORFS := $(ORFS) FLOW_VARIANT=fix
FIX_TARGETS := $(BUILD)/fix_targets

$(STAMPS)/fix.$(FIX_HASH): $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/fix.*
	rm -rf $(FINAL) $(FIX_TARGETS)
	mkdir -p $(FINAL) $(FIX_TARGETS)
	pids=""; for mode in capture shift; do for corner in slow fast; do \
	  $(FIX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_targets.tcl RUN_LOG_NAME_STEM=fix_targets_$${mode}_$$corner \
	    CORNERS=$$corner QCMP_BASE_DB=$(ECO_DIR)/6_final.odb QCMP_MODE=$$mode \
	    QCMP_SDC=$(CURDIR)/constraints/qcmp_$$mode.sdc QCMP_HOLD_TARGETS=$(CURDIR)/$(FIX_TARGETS)/$${mode}_$$corner.txt & \
	  pids="$$pids $$!"; \
	done; done; for pid in $$pids; do wait $$pid || exit 1; done
	$(FIX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix \
	  QCMP_BASE_DB=$(ECO_DIR)/6_final.odb "QCMP_HOLD_TARGETS=$$(echo $(CURDIR)/$(FIX_TARGETS)/*.txt)"
	if [ -f $(FINAL)/fix_swaps.txt ]; then \
	  $(FIX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix_apply.tcl RUN_LOG_NAME_STEM=eco_fix_apply \
	    QCMP_BASE_DB=$(ECO_DIR)/6_final.odb && \
	  cp $(ECO_DIR)/6_final.sdc $(FINAL)/5_route.sdc && \
	  $(FIX_ORFS) do-finish do-gds; \
	else \
	  cp $(ECO_DIR)/6_final.* $(FINAL)/; \
	fi
	touch $@

# Check constraints and taps before routing
early: place
	signoff run signoff/qcmp.toml --early $(BUILD)/placed.odb

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	openroad -python -no_splash -exit -threads 1 scripts/check_floorplan.py \
	  --db $(BUILD)/placed.odb --config flow/config.mk

# Show that the floorplan check fails on bad settings
check-floorplan-bad: place
	! openroad -python -no_splash -exit -threads 1 scripts/check_floorplan.py \
	  --db $(BUILD)/placed.odb --config tests/cases/floorplan_bad.mk

# Chain and shift-group view
chains: place
	QCMP_DB=$(BUILD)/placed.odb QCMP_CHAINS_VIEW=views/qcmp_chains.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/write_chains.tcl

# Scan shift simulation through every chain
scan-sim: chains
	python3 scripts/scan_sim/run.py --db $(BUILD)/placed.odb --chains views/qcmp_chains.txt

# Reference model and bench vectors
model-test:
	python3 model/qcmp_model.py --self-test

cases:
	python3 model/gen_cases.py --out tests/cases

# Four-state simulation: no control output unknown after reset
four-state:
	scripts/four_state/run.sh
	! scripts/four_state/run.sh +skip_reset > build/four_state/skip_reset.log

# Bench, coverage and mutants on the RTL
bench:
	signoff run signoff/qcmp.toml --only lock,design,bench --out build/signoff/bench

# Phase times of the workload run, from which the power window is read
workload-window:
	scripts/workload_window/run.sh

test:
	signoff run signoff/qcmp.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/test

# Equivalence proofs of the two surviving tomb_check mutants
mutant-proof:
	python3 scripts/mutant_proof/run.py

# Show that the proof fails on a mutant that the bench catches
mutant-proof-bad:
	! python3 scripts/mutant_proof/run.py --mutant caught-example

# Continuous integration: the RTL checks, then the flow through placement
ci: model-test four-state test mutant-proof mutant-proof-bad check-floorplan check-floorplan-bad check-slvt-bad early

# Slack, cell counts and SLVT share of the placed design
report-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_stage.tcl \
	  QCMP_DB=$(CURDIR)/$(BUILD)/placed.odb QCMP_SDC=$(RESULTS)/3_place.sdc

# Clock skew at every mode and corner of the routed layout
SKEW_LIMIT ?= 80
PORT_SPREAD_LIMIT ?= 30
SKEW_RUNS  := $(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(mode)_$(corner)))
skew_mode   = $(word 1,$(subst _, ,$(1)))
skew_corner = $(word 2,$(subst _, ,$(1)))

skew: $(patsubst %,$(BUILD)/skew/%.txt,$(SKEW_RUNS))
	cat $^

# Measure again on every call, since the script and the SDCs may change
$(BUILD)/skew/%.txt: $(STAMPS)/fix.$(FIX_HASH) FORCE
	mkdir -p $(@D)
	rm -f $@
	$(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=skew_$* \
	  QCMP_DB=$(FINAL)/6_final.odb QCMP_SDC=$(CURDIR)/constraints/qcmp_$(call skew_mode,$*).sdc \
	  QCMP_MODE=$(call skew_mode,$*) QCMP_CORNER=$(call skew_corner,$*) \
	  QCMP_SKEW_LIMIT=$(SKEW_LIMIT) QCMP_PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) QCMP_SKEW_REPORT=$(CURDIR)/$@.part
	mv $@.part $@

# Show that the skew check fails over a limit that the tree cannot meet, and
# the port register check over a spread that it cannot meet
skew-bad: $(STAMPS)/fix.$(FIX_HASH)
	mkdir -p $(BUILD)/skew-bad
	! $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=skew_bad \
	  QCMP_DB=$(FINAL)/6_final.odb QCMP_SDC=$(CURDIR)/constraints/qcmp_func.sdc \
	  QCMP_MODE=func QCMP_CORNER=typ QCMP_SKEW_LIMIT=5 \
	  QCMP_SKEW_REPORT=$(CURDIR)/$(BUILD)/skew-bad/func_typ.txt
	! $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=port_spread_bad \
	  QCMP_DB=$(FINAL)/6_final.odb QCMP_SDC=$(CURDIR)/constraints/qcmp_func.sdc \
	  QCMP_MODE=func QCMP_CORNER=typ QCMP_SKEW_LIMIT=1000 QCMP_PORT_SPREAD_LIMIT=5 \
	  QCMP_SKEW_REPORT=$(CURDIR)/$(BUILD)/skew-bad/port_func_typ.txt
	grep -q "port_registers .* FAIL" $(BUILD)/skew-bad/port_func_typ.txt

# Show that the SLVT share check fails under a limit the design cannot meet
check-slvt-bad: place
	openroad -python -no_splash -exit -threads 1 scripts/check_floorplan.py \
	  --db $(BUILD)/placed.odb --config flow/config.mk --slvt-max 5 | grep "FAIL SLVT share"

# Floorplan, scan and SLVT targets on the routed layout
check-final: $(STAMPS)/fix.$(FIX_HASH)
	openroad -python -no_splash -exit -threads 1 scripts/check_floorplan.py \
	  --db $(FINAL)/6_final.odb --config flow/config.mk

# Chain view and scan shift simulation on the routed layout
chains-final: $(STAMPS)/fix.$(FIX_HASH)
	QCMP_DB=$(FINAL)/6_final.odb QCMP_CHAINS_VIEW=views/qcmp_chains.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/write_chains.tcl

scan-sim-final: chains-final
	python3 scripts/scan_sim/run.py --db $(FINAL)/6_final.odb --chains views/qcmp_chains.txt

# Show that the simulation fails on a broken chain and on SRAMs enabled in shift
scan-sim-bad: scan-sim-bad-chain scan-sim-bad-sram

scan-sim-bad-chain: chains-final
	! python3 scripts/scan_sim/run.py --db $(FINAL)/6_final.odb --chains views/qcmp_chains.txt \
	  --work $(BUILD)/scan_sim-chain --break-chain 3 > $(BUILD)/scan_sim-chain.log
	grep "FAIL chain  3 shift" $(BUILD)/scan_sim-chain.log

scan-sim-bad-sram: chains-final
	! python3 scripts/scan_sim/run.py --db $(FINAL)/6_final.odb --chains views/qcmp_chains.txt \
	  --work $(BUILD)/scan_sim-sram --force-sram-enable > $(BUILD)/scan_sim-sram.log
	grep "FAIL 10 SRAMs (expected 10) clocked at most [1-9]" $(BUILD)/scan_sim-sram.log

# Path report of one endpoint on the routed layout with the sign-off run's
# parasitics, for example PATH_TO='u_tree/t_leaf[2]$_DFF_P_/D' in the
# environment, so that make leaves the name alone
PATH_MODE   ?= func
PATH_CORNER ?= slow
PATH_CHECK  ?= setup
spef_corner  = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))

report-path: $(STAMPS)/fix.$(FIX_HASH)
	mkdir -p $(BUILD)/paths
	QCMP_TO="$$PATH_TO" $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_path.tcl RUN_LOG_NAME_STEM=path \
	  QCMP_DB=$(FINAL)/6_final.odb QCMP_SDC=$(CURDIR)/constraints/qcmp_$(PATH_MODE).sdc \
	  QCMP_MODE=$(PATH_MODE) QCMP_CORNER=$(PATH_CORNER) QCMP_CHECK=$(PATH_CHECK) \
	  QCMP_SPEF=$(CURDIR)/build/signoff/qcmp/parasitics/$(call spef_corner,$(PATH_CORNER)).spef \
	  QCMP_PATH_REPORT=$(CURDIR)/$(BUILD)/paths/$(PATH_MODE)_$(PATH_CORNER)_$(PATH_CHECK).rpt
	cat $(BUILD)/paths/$(PATH_MODE)_$(PATH_CORNER)_$(PATH_CHECK).rpt

# Whole sign-off run with the release bars, after the project's own checks on
# the routed layout
SIGNOFF_JOBS ?= 6

signoff: fix check-final skew skew-bad shift-ir shift-ir-bad scan-sim-final scan-sim-bad views
	signoff run signoff/qcmp.toml --release -j $(SIGNOFF_JOBS); status=$$?; \
	  $(MAKE) --no-print-directory func-ir-view view-check view-check-bad || status=1; exit $$status

# Chip-side timing of the committed models against the last whole sign-off run
view-check:
	python3 scripts/view_check/run.py --work $(BUILD)/view_check

# Show that the chip-side run fails on a model without the out_ready checks
view-check-bad:
	mkdir -p $(BUILD)
	! python3 scripts/view_check/run.py --mode func --corner typ --drop out_ready:setup_rising,hold_rising \
	  --work $(BUILD)/view_check-bad > $(BUILD)/view_check-bad.log
	grep "FAIL func_typ: out_ready: no setup path" $(BUILD)/view_check-bad.log

# Functional IR report of the last whole sign-off run, as a hand-off view
FUNC_IR_RUN ?= build/signoff/qcmp

func-ir-view:
	from=$$(sed -n 's/^from_ns = \([0-9]*\)$$/\1/p' signoff/qcmp.toml); \
	to=$$(sed -n 's/^to_ns = \([0-9]*\)$$/\1/p' signoff/qcmp.toml); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "func-ir-view: no power window in signoff/qcmp.toml"; exit 1; }; \
	{ echo "# Functional IR drop at the workload's power from $$from ns to $$to ns of its run, while every run streams,"; \
	  echo "# generated by make func-ir-view from the sign-off run's ir check; do not edit"; \
	  layout=$$(grep -o '"build/[^"]*\.odb"' $(FUNC_IR_RUN)/report.json | head -1 | tr -d '"'); \
	  [ -n "$$layout" ] || { echo "func-ir-view: no layout in $(FUNC_IR_RUN)/report.json" >&2; exit 1; }; \
	  echo "# layout $$layout"; \
	  for net in VDD VSS; do \
	    lines=$$(grep -E "^(Worstcase|Average) (IR drop|voltage)|^Percentage drop" $(FUNC_IR_RUN)/ir/$$net.log) || exit 1; \
	    echo "$$lines" | sed "s/^/$$net /"; \
	  done; } > views/qcmp_func_ir.txt.part
	mv views/qcmp_func_ir.txt.part views/qcmp_func_ir.txt
	cat views/qcmp_func_ir.txt

# Shift mode IR drop of the routed layout at each corner's stagger and power,
# kept as the hand-off IR report of shift mode
SHIFT_IR_LIMIT   ?= 3
SHIFT_IR_CORNERS := typ fast slow

shift-ir: $(patsubst %,$(BUILD)/shift_ir/%.txt,$(SHIFT_IR_CORNERS))
	cat $^ > views/qcmp_shift_ir.txt
	cat views/qcmp_shift_ir.txt

# Measure again on every call, since the script may change
$(BUILD)/shift_ir/%.txt: $(STAMPS)/fix.$(FIX_HASH) FORCE
	mkdir -p $(BUILD)/shift_ir/$*
	rm -f $@
	$(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/shift_ir.tcl RUN_LOG_NAME_STEM=shift_ir_$* \
	  QCMP_DB=$(FINAL)/6_final.odb QCMP_SDC=$(CURDIR)/constraints/qcmp_shift.sdc QCMP_CORNER=$* \
	  QCMP_SHIFT_IR_LIMIT=$(SHIFT_IR_LIMIT) QCMP_SHIFT_IR_REPORT=$(CURDIR)/$(BUILD)/shift_ir/$*/report.txt
	cp $(BUILD)/shift_ir/$*/report.txt $@

# Show that the shift IR check fails under a limit that no grid can meet
shift-ir-bad: $(STAMPS)/fix.$(FIX_HASH)
	mkdir -p $(BUILD)/shift_ir-bad
	! $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/shift_ir.tcl RUN_LOG_NAME_STEM=shift_ir_bad \
	  QCMP_DB=$(FINAL)/6_final.odb QCMP_SDC=$(CURDIR)/constraints/qcmp_shift.sdc QCMP_CORNER=fast \
	  QCMP_SHIFT_IR_LIMIT=0.01 QCMP_SHIFT_IR_REPORT=$(CURDIR)/$(BUILD)/shift_ir-bad/report.txt

# Hand-off views: GDS, abstract, netlist, SPEF, and a timing model and SDC
# for each mode and corner, written in a session of its own
VIEWS     := $(BUILD)/views
VIEW_RUNS := $(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(mode)_$(corner)))

views: $(VIEWS)/qcmp.lef $(patsubst %,$(VIEWS)/qcmp_%.lib,$(VIEW_RUNS))
	cp $(FINAL)/6_final.gds $(VIEWS)/qcmp.gds
	cp constraints/qcmp_func.sdc constraints/qcmp_shift.sdc constraints/qcmp_capture.sdc $(VIEWS)/
	cp views/qcmp.pins views/qcmp_chains.txt $(VIEWS)/
	ls -l $(VIEWS)

# Write the views again when the layout, the view script or an SDC changes
VIEWS_HASH := $(call hash,-v $(FIX_HASH) scripts/write_views.tcl constraints/qcmp_func.sdc \
  constraints/qcmp_shift.sdc constraints/qcmp_capture.sdc)

$(STAMPS)/views.$(VIEWS_HASH): $(STAMPS)/fix.$(FIX_HASH)
	rm -f $(STAMPS)/views.* $(VIEWS)/qcmp.lef $(VIEWS)/qcmp_*.lib
	mkdir -p $(STAMPS) && touch $@

$(VIEWS)/qcmp.lef: $(STAMPS)/views.$(VIEWS_HASH)
	$(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views \
	  QCMP_DB=$(FINAL)/6_final.odb QCMP_VIEWS_DIR=$(CURDIR)/$(VIEWS)

$(VIEWS)/qcmp_%.lib: $(STAMPS)/views.$(VIEWS_HASH)
	$(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  QCMP_DB=$(FINAL)/6_final.odb QCMP_VIEWS_DIR=$(CURDIR)/$(VIEWS) \
	  QCMP_SDC=$(CURDIR)/constraints/qcmp_$(call skew_mode,$*).sdc \
	  QCMP_MODE=$(call skew_mode,$*) QCMP_CORNER=$(call skew_corner,$*)

# Copy the built abstract and timing models to views/, where the sign-off
# run's rebuilt check compares them with the next build
publish-views: views
	cp $(VIEWS)/qcmp.lef $(patsubst %,$(VIEWS)/qcmp_%.lib,$(VIEW_RUNS)) views/

# Power sources of the sign-off configuration, written again from the
# routed layout's bump pads (the floorplan writes them too)
power-sources: $(STAMPS)/fix.$(FIX_HASH)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hooks/bump_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  QCMP_DB=$(FINAL)/6_final.odb

# Layout picture of the routed block over its placement density
picture: $(STAMPS)/fix.$(FIX_HASH)
	QCMP_DB=$(FINAL)/6_final.odb QCMP_PNG=$(BUILD)/route.png QCMP_WIDTH=420 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash scripts/layout_picture.tcl

FORCE:
