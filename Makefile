# Sennar-DRP implementation flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export PYTHON

# Design and build folders
DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
export FLOW_DIR

# Thread count of the flow
# The placer, the tree builder and the routers give another layout at another thread count, so the count is
# part of every stage's digest, and a release is built and signed off at RELEASE_THREADS alone.
RELEASE_THREADS = 8
THREADS ?= $(RELEASE_THREADS)
export THREADS
export OMP_NUM_THREADS = $(THREADS)
export OPENBLAS_NUM_THREADS = $(THREADS)

RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null | tail -1)
STAGE = flow/run_stage.sh

# Synthesis through ORFS
# The platform resets DONT_USE_CELLS in its own config, so the list goes on the command line. DFFHQx4 has no
# scan twin and must not appear in the netlist.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK = $(abspath $(FLOW_DIR))/orfs
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	RTL_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_OUT = asap7/sennar_drp/base

# Own OpenROAD stages
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
COMMON = flow/settings.tcl flow/scripts/common.tcl $(FLOW_DIR)/flow_vars.tcl

.PHONY: synth floorplan scan pdn ir place stitch cts route eco check ci-flow FORCE

# Synthesis
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: FORCE
	@test -f $(DESIGN_JSON) || (echo "$(DESIGN_JSON) is missing"; false)
	@mkdir -p $(FLOW_DIR)
	@STAGE_SETTINGS="$(SYNTH_DONT_USE) $(TOOL_VERSIONS)" $(STAGE) $@ \
		$(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/synth.tcl constraints/flow.sdc -- \
		$(MAKE) --no-print-directory do-synth

.PHONY: do-synth
do-synth:
	rm -rf $(ORFS_WORK) $(FLOW_DIR)/1_synth.v
	$(ORFS) synth > $(FLOW_DIR)/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/synth.log; false)
	$(ORFS) vars > /dev/null
	grep -v -e "^export FLOW_HOME" -e "env(THREADS)" $(ORFS_WORK)/objects/$(ORFS_OUT)/vars.tcl > $(FLOW_DIR)/flow_vars.tcl
	cp $(ORFS_WORK)/reports/$(ORFS_OUT)/synth_stat.txt $(FLOW_DIR)/synth_stat.txt
	$(PYTHON) flow/scripts/synth_summary.py $(FLOW_DIR)/synth_stat.txt | tee $(FLOW_DIR)/synth_summary.txt
	cp $(ORFS_WORK)/results/$(ORFS_OUT)/1_2_yosys.v $(FLOW_DIR)/1_synth.v

# Floorplan, scan flops and power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
ir: $(FLOW_DIR)/power_sources.toml
place: $(FLOW_DIR)/5_place.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/floorplan.tcl -- \
		flow/run_tool.sh $(FLOW_DIR)/floorplan.log $(OPENROAD) flow/scripts/floorplan.tcl

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/scan_swap.tcl -- \
		flow/run_tool.sh $(FLOW_DIR)/scan.log $(OPENROAD) flow/scripts/scan_swap.tcl

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_scan.odb FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/bumps.tcl flow/scripts/pdn.tcl -- \
		flow/run_tool.sh $(FLOW_DIR)/pdn.log $(OPENROAD) flow/scripts/pdn.tcl

# Grid-only drop with the macro currents
$(FLOW_DIR)/power_sources.toml: $(FLOW_DIR)/4_pdn.odb FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/bumps.tcl flow/scripts/ir_grid.tcl flow/scripts/grid_drop.py \
		signoff/sennar_drp.limits.toml -- \
		flow/run_tool.sh $(FLOW_DIR)/ir.log $(OPENROAD) flow/scripts/ir_grid.tcl

# Placement
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_pdn.odb FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/spare_cells.tcl \
		constraints/flow.sdc -- \
		flow/run_tool.sh $(FLOW_DIR)/place.log $(OPENROAD) flow/scripts/place.tcl

# Scan chains, clock tree and routing
stitch: $(FLOW_DIR)/5_stitch.odb
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb

$(FLOW_DIR)/5_stitch.odb: $(FLOW_DIR)/5_place.odb FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/scan_chains.tcl flow/scripts/scan_stitch.tcl constraints/flow.sdc -- \
		flow/run_tool.sh $(FLOW_DIR)/stitch.log $(OPENROAD) flow/scripts/scan_stitch.tcl

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_stitch.odb FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/scan_chains.tcl \
		flow/scripts/scan_order.tcl constraints/flow.sdc -- \
		flow/run_tool.sh $(FLOW_DIR)/cts.log $(OPENROAD) flow/scripts/cts.tcl

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_cts.odb FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/route.tcl flow/scripts/clock_balance.tcl constraints/flow.sdc -- \
		flow/run_tool.sh $(FLOW_DIR)/route.log $(OPENROAD) flow/scripts/route.tcl

# Timing ECO on the routed database
# The changes are made in one OpenROAD process and routed in another, since they routed clean only from a new
# global route in a process of its own, with the clock wires kept (runs/r19_eco_route.rst). Each slew repair
# round after the route runs in a process of its own too (flow/eco_route.sh, runs/r21_eco_rounds.rst).
eco: $(FLOW_DIR)/8_eco.odb

$(FLOW_DIR)/8_eco_pre.odb: $(FLOW_DIR)/7_route.odb FORCE
	@$(STAGE) $@ $< $(FLOW_DIR)/7_route.spef $(COMMON) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl \
		constraints/flow.sdc -- \
		flow/run_tool.sh $(FLOW_DIR)/eco.log $(OPENROAD) flow/scripts/eco.tcl

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_eco_pre.odb FORCE
	@$(STAGE) $@ $< $(FLOW_DIR)/eco_estimates.txt $(COMMON) flow/eco_route.sh flow/scripts/eco_route.tcl \
		flow/scripts/eco_round.tcl flow/scripts/eco_procs.tcl flow/scripts/extract.tcl constraints/flow.sdc -- \
		flow/run_tool.sh $(FLOW_DIR)/eco_route.log flow/eco_route.sh $(OPENROAD)

# Fill, stream and hand-off views
# The stream needs KLayout's Python module, which the interpreter in PYTHON_EXE carries.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS = $(FLOW_DIR)/handoff
VIEW_STAGE = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(COMMON) flow/scripts/views.tcl
MODES = func shift mbist
CORNERS = ss ff tt
BUDGET_SCRIPT = /opt/signoff/sdc.tcl
STA = sta -no_splash -exit -threads $(THREADS)
HANDOFF_FILES = sennar_drp.gds sennar_drp.lef sennar_drp.v sennar_drp.spef $(MODES:%=sennar_drp_%.sdc) \
	$(CORNERS:%=sennar_drp_%.lib)

.PHONY: final gds views handoff handoff-compare
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
views: handoff

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/8_eco.odb FORCE
	@$(STAGE) $@ $< $(COMMON) flow/scripts/final.tcl -- \
		flow/run_tool.sh $(FLOW_DIR)/final.log $(OPENROAD) flow/scripts/final.tcl

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb FORCE
	@$(STAGE) $@ $(FLOW_DIR)/final.def $(FLOW_DIR)/flow_vars.tcl flow/scripts/gds.py -- \
		flow/run_tool.sh $(FLOW_DIR)/gds.log $(KLAYOUT_PYTHON) flow/scripts/gds.py \
		--def $(FLOW_DIR)/final.def --flow-vars $(FLOW_DIR)/flow_vars.tcl --top sennar_drp --out $@

# Layer-by-layer comparison of two streams, named by the platform's layer map
.PHONY: gds-diff
gds-diff:
	@test -n "$(A)" -a -n "$(B)" || (echo "gds-diff: name both streams, make gds-diff A=first.gds B=second.gds"; false)
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) scripts/gds_layer_diff.py $(A) $(B)

# Hand-off folder, one tool session at a time
# The prerequisites run in this order even under make -j, because every view session loads the whole layout.
.NOTPARALLEL: handoff
handoff: $(FLOW_DIR)/final.gds $(VIEWS)/sennar_drp.spef \
		$(foreach mode,$(MODES),$(VIEWS)/sennar_drp_$(mode).sdc $(FLOW_DIR)/handoff_$(mode)_readback.log) \
		$(CORNERS:%=$(VIEWS)/sennar_drp_%.lib)
	cp $(FLOW_DIR)/final.gds $(VIEWS)/sennar_drp.gds
	$(PYTHON) scripts/check_abstract.py $(VIEWS)/sennar_drp.lef
	cd $(VIEWS) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(VIEWS), listed in SHA256SUMS"

# Abstract, netlist and parasitics
$(VIEWS)/sennar_drp.spef: $(FLOW_DIR)/final.odb FORCE
	@$(STAGE) $@ $(VIEW_STAGE) flow/scripts/bumps.tcl -- \
		env VIEW=abstract flow/run_tool.sh $(FLOW_DIR)/handoff_abstract.log $(OPENROAD) flow/scripts/views.tcl

# Standalone constraints of each mode, then read back in a timer without the flow
$(VIEWS)/sennar_drp_%.sdc: $(VIEWS)/sennar_drp.spef constraints/%.sdc FORCE
	@$(STAGE) $@ $< constraints/$*.sdc $(BUDGET_SCRIPT) $(VIEW_STAGE) -- \
		env VIEW=constraints MODE=$* flow/run_tool.sh $(FLOW_DIR)/handoff_$*.log $(OPENROAD) flow/scripts/views.tcl

$(FLOW_DIR)/handoff_%_readback.log: $(VIEWS)/sennar_drp_%.sdc FORCE
	@$(STAGE) $@ $< $(VIEWS)/sennar_drp.v $(VIEWS)/sennar_drp.spef $(FLOW_DIR)/handoff_$*.slack \
		$(FLOW_DIR)/flow_vars.tcl flow/scripts/check_sdc.tcl -- \
		env MODE=$* flow/run_tool.sh $@ $(STA) flow/scripts/check_sdc.tcl

# Liberty models, one corner a session, from the functional constraints
# Each output gets an early clock arc beside the late one, and the input checks leave out the driving cell's
# delay (runs/r23_handoff_models.rst). Each later corner compares its clock arcs with the models written before it.
$(VIEWS)/sennar_drp_%.lib: $(VIEWS)/sennar_drp.spef $(VIEWS)/sennar_drp_func.sdc FORCE
	@$(STAGE) $@ $< $(VIEWS)/sennar_drp_func.sdc $(VIEW_STAGE) -- \
		env VIEW=$* flow/run_tool.sh $(FLOW_DIR)/handoff_$*.log $(OPENROAD) flow/scripts/views.tcl

$(VIEWS)/sennar_drp_ff.lib: $(VIEWS)/sennar_drp_ss.lib
$(VIEWS)/sennar_drp_tt.lib: $(VIEWS)/sennar_drp_ss.lib $(VIEWS)/sennar_drp_ff.lib

# Liberty models against the flat netlist, at the slow and fast corners
# Both corners run before the target fails, so that every optimistic arc is listed.
handoff-compare: handoff
	@status=0; for corner in ss ff; do \
		CORNER=$$corner $(STA) scripts/compare_model.tcl > $(FLOW_DIR)/compare_$$corner.txt 2>&1 || status=1; \
		cat $(FLOW_DIR)/compare_$$corner.txt; \
	done; exit $$status

# Floorplan and scan targets on the stitched database
check: $(FLOW_DIR)/5_stitch.odb
	DATABASE=$(FLOW_DIR)/5_stitch.odb CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl

# Synthesis through placement and scan stitching, with the checks
ci-flow: synth floorplan scan pdn ir place stitch check

# Function checks of sign-off, on the sources alone
SIGNOFF_CONFIG = signoff/sennar_drp.toml
SIGNOFF_THREADS ?= 6

.PHONY: model-check function reset-x scan-exit check-cells early ci

model-check:
	$(PYTHON) model/test_drp_model.py
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q -x metal_eco tests/cases build/cases

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_THREADS)

# Four-state reset simulation of the synthesized netlist
reset-x: synth
	scripts/reset_x/run.sh $(FLOW_DIR)/1_synth.v

# Scan test exit simulation of the RTL, with a post-scan state loaded into the reset and BIST registers
scan-exit:
	scripts/scan_exit/run.sh

# Constraints and taps of the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb --out build/signoff/early -j $(SIGNOFF_THREADS)

# Vt mix and clock-gated flop share of the placed database
check-cells: place
	DATABASE=$(FLOW_DIR)/5_place.odb $(OPENROAD) scripts/check_cells.tcl

# Everything that CI runs
# The function checks and the scan exit simulation run beside the flow, which takes longer.
ci: model-check
	$(MAKE) --no-print-directory -j 3 function ci-flow scan-exit
	$(MAKE) --no-print-directory reset-x check-cells early

# Whole flow to GDS and the hand-off views
.PHONY: flow signoff scan-shift power-ratio own-checks reset-x-final check-final check-cells-final power-sources-check \
	clock-report instance-count port-paths maps ir-maps worst-paths spare-check spare-map

flow: ci-flow stitch cts route eco final gds views

# Sign-off: the command, then the project's own scripts on the final design
# The scripts run even when the command fails, so that one run lists every miss. The hashes of the final DEF and
# GDS go last, to compare with those of the release.
signoff: release-threads flow
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	hashes=$$(cd $(FLOW_DIR) && sha256sum final.def final.gds) || status=1; \
	echo "$$hashes" | sed 's/^/release hash: /'; \
	exit $$status

# Refuse a sign-off at another thread count than the release's
.PHONY: release-threads
release-threads:
	@test "$(THREADS)" = "$(RELEASE_THREADS)" || \
		(echo "make signoff runs at RELEASE_THREADS=$(RELEASE_THREADS), not THREADS=$(THREADS)"; false)

own-checks: reset-x-final check-final check-cells-final power-sources-check scan-shift power-ratio clock-report \
	instance-count spare-check

# Folder of the project scripts' reports
REPORT_DIR ?= build

# Clock tree insertion, skew and slew at each corner, each in a session of its own
clock-report: final $(VIEWS)/sennar_drp.spef
	@mkdir -p $(REPORT_DIR)/clock
	@status=0; for corner in slow typical fast; do \
		DATABASE=$(FLOW_DIR)/final.odb SPEF=$(VIEWS)/sennar_drp.spef CORNER=$$corner \
			$(OPENROAD) scripts/clock_report.tcl > $(REPORT_DIR)/clock/$$corner.log 2>&1 || status=1; \
		grep -E "^(clock_report|ok|MISS)" $(REPORT_DIR)/clock/$$corner.log; \
	done; exit $$status

# Worst port paths of each interface at SS and FF, each corner in a session of its own
port-paths: final $(VIEWS)/sennar_drp.spef
	@mkdir -p build/ports
	@status=0; for corner in slow fast; do \
		DATABASE=$(FLOW_DIR)/final.odb SPEF=$(VIEWS)/sennar_drp.spef CORNER=$$corner \
			$(OPENROAD) scripts/port_paths.tcl > build/ports/$$corner.log 2>&1 || status=1; \
		grep -E "^(port_paths|interface|region|axi|pool|west|MISS|Error)" build/ports/$$corner.log; \
	done; exit $$status

# Instances of each stage by the step that added them
instance-count: final
	NETLIST=$(FLOW_DIR)/1_synth.v \
		DATABASES="$(FLOW_DIR)/5_place.odb $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/final.odb" \
		$(OPENROAD) scripts/count_instances.tcl

# Spare groups of the final database: content, reach of the registers, share and regions
spare-check: final
	DATABASE=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/check_spares.tcl

# Spare groups marked on the layout
spare-map: final
	@mkdir -p build/maps
	DATABASE=$(FLOW_DIR)/final.odb CELLS=build/maps/spare_cells.csv $(OPENROAD) scripts/layout_cells.tcl
	klayout -zz -r scripts/layout_image.py -rd cells=build/maps/spare_cells.csv -rd image=build/maps/spares.png \
		-rd spares=1

# Placement density and global-route usage of the bank row, as pictures
BANK_ROW_WINDOW = 45,28,280,81
maps: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/6_cts.odb
	PLACED=$(FLOW_DIR)/5_place.odb ROUTE_FROM=$(FLOW_DIR)/6_cts.odb OUT=build/maps $(OPENROAD) scripts/density_maps.tcl
	klayout -zz -r scripts/density_image.py -rd grid=build/maps/density.csv -rd kind=density \
		-rd macros=build/maps/macros.csv -rd image=build/maps/bankrow_density.png -rd window=$(BANK_ROW_WINDOW)
	klayout -zz -r scripts/density_image.py -rd grid=build/maps/congestion.csv -rd kind=congestion \
		-rd macros=build/maps/macros_route.csv -rd image=build/maps/bankrow_congestion.png -rd window=$(BANK_ROW_WINDOW)

# Static drop maps from sign-off's ir results
ir-maps:
	$(PYTHON) scripts/ir_maps.py build/signoff/full/ir build/ir_maps

# Worst setup path at SS and hold path at FF of each mode, from sign-off's path reports
SIGNOFF_OUT ?= build/signoff/full
worst-paths:
	@mkdir -p $(REPORT_DIR)/paths
	@rm -f $(REPORT_DIR)/paths/worst_paths.txt $(REPORT_DIR)/paths/worst_paths.rst
	@$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT) --rst $(REPORT_DIR)/paths/worst_paths.rst \
		> $(REPORT_DIR)/paths/worst_paths.txt || (rm -f $(REPORT_DIR)/paths/worst_paths.txt; false)
	@cat $(REPORT_DIR)/paths/worst_paths.txt

# Standard-cell power at idle and quarter load against full load
power-ratio: final $(VIEWS)/sennar_drp.spef
	scripts/power/run.sh $(FLOW_DIR)/final.v $(VIEWS)/sennar_drp.spef $(REPORT_DIR)/power

# Scan shift simulation through every chain of the final netlist
scan-shift: final
	scripts/scan_shift/run.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt $(REPORT_DIR)/scan_shift

# Four-state reset simulation of the final netlist
reset-x-final: final
	scripts/reset_x/run.sh $(FLOW_DIR)/final.v

# Floorplan and scan targets, Vt mix and gated flops on the final database
check-final: final
	DATABASE=$(FLOW_DIR)/final.odb FLOORPLAN=$(FLOW_DIR)/2_floorplan.odb CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl

check-cells-final: final
	DATABASE=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/check_cells.tcl

# The committed bump sources must be the ones that the floorplan gives
power-sources-check: ir
	diff $(FLOW_DIR)/power_sources.toml signoff/power_sources.toml
