FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8
RTL_DIR ?= $(CURDIR)/rtl
BUILD := $(CURDIR)/build
KIT := $(BUILD)/platform/asap7

# the platform's list plus DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

LANE_WORK := $(BUILD)/flow/lane
LANE_PLAN := $(LANE_WORK)/floorplan
LANE_RESULTS := $(LANE_WORK)/results/asap7/bipred_lane/base
LANE_VIEWS := $(LANE_WORK)/views
TOP_WORK := $(BUILD)/flow/top
TOP_PLAN := $(TOP_WORK)/floorplan
TOP_RESULTS := $(TOP_WORK)/results/asap7/bipred/base

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory PLATFORM_DIR=$(KIT) PROJECT=$(CURDIR) \
	RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(LANE_WORK) FLOORPLAN_DIR=$(LANE_PLAN)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_WORK) FLOORPLAN_DIR=$(TOP_PLAN) \
	LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_RESULTS)/6_final.gds

.PHONY: help kit lane-plan lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-vt-eco lane-final lane-views \
	top-plan top-synth top-floorplan top-place top-cts top-route top-eco top-vt-eco top-final top-views handoff handoff-lane handoff-top lane-paths top-paths bumps signoff-lane signoff-top check-floorplan-top check-floorplan-final \
	check-floorplan early-lane early-top bench lock ci clean-lane clean-top checks signoff

help:
	@echo "make kit              run-time ASAP7 platform without the withdrawn macro"
	@echo "make lane-place       lane through detailed placement, ending in the flow's gate"
	@echo "make lane-grt         lane through clock tree and global route, where changes are judged"
	@echo "make lane-final       lane through clock tree, routing, Vt swaps, fill and GDS"
	@echo "make lane-eco         routing ECO on the routed lane (not in the default chain)"
	@echo "make lane-vt-eco      Vt swaps on the routed lane, with no routing (part of make lane-final)"
	@echo "make lane-views       lane abstract and timing views from the routed lane"
	@echo "make top-place        top through detailed placement, on the lane's views"
	@echo "make top-final        top through clock tree, routing, Vt swaps, fill and GDS"
	@echo "make top-eco          clock pin buffers, repair and routing ECO on the routed top (part of make top-final)"
	@echo "make top-vt-eco       Vt swaps on the routed top, with no routing (part of make top-final)"
	@echo "make top-views        the unit's abstract and timing views from the routed top"
	@echo "make handoff          views for chip integration from both routed levels, read back against sign-off"
	@echo "make lane-paths       worst setup paths of the placed lane at the slow corner"
	@echo "make signoff-lane     whole sign-off run of the routed lane"
	@echo "make signoff-top      whole sign-off run of the routed top"
	@echo "make signoff          both levels to GDS, the whole sign-off of each and the project's own checks"
	@echo "make checks           the project's own checks of the routed levels"
	@echo "make bumps            the top's supply feed points from its floorplan"
	@echo "make check-floorplan  placed lane against the floorplan and scan targets"
	@echo "make check-floorplan-top    placed top against the floorplan and scan targets"
	@echo "make check-floorplan-final  both routed levels against the floorplan and scan targets"
	@echo "make early-lane       signoff --early on the placed lane"
	@echo "make early-top        signoff --early on the top's synthesised netlist"
	@echo "make bench            signoff lock, design and bench on both levels"
	@echo "make ci               what CI runs"

# kit, with a stamp beside it because the copy keeps the platform's file dates
kit: $(KIT).stamp

$(KIT).stamp: scripts/kit_setup.py
	$(PYTHON) scripts/kit_setup.py --dest $(KIT)
	touch $@

# lane
lane-plan:
	$(PYTHON) flow/floorplan.py lane $(LANE_PLAN)

lane-synth: kit lane-plan
	$(LANE_FLOW) synth

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan
	$(LANE_FLOW) place

lane-cts: lane-place
	$(LANE_FLOW) cts

# global route alone, where a change to the lane is judged before detailed routing
lane-grt: lane-cts
	$(LANE_FLOW) grt

lane-route: lane-cts
	$(LANE_FLOW) route

# ECO on the routed lane: setup and hold repaired on the routed wires' parasitics, then every net routed again on its
# guide (ECO_ROUTE_ALL in flow/lane/config.mk; flow/common/eco.tcl); it rewrites 5_route.odb from the router's output
# 5_3_fillcell.odb. Its router reported no violation on lane-route-5, but sign-off's routing, drc and lvs checks then
# failed on the result, so it is not in the default chain: make lane-final runs the Vt swaps below, which write
# 5_route.odb again from the router's output.
lane-eco: lane-route
	$(MAKE) --no-print-directory $(LANE_RESULTS)/5_4_eco.done

$(LANE_RESULTS)/5_4_eco.done: $(LANE_RESULTS)/5_3_fillcell.odb flow/common/eco.tcl flow/common/eco_extract.tcl
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

# Vt swaps on the routed lane (flow/common/vt_eco.tcl): no cell moves and no wire changes; the swaps are listed, and
# flow/common/vt_apply.tcl applies them to the router's output in a session of its own and writes 5_route.odb, which
# the finishing stage, the views and sign-off take.
lane-vt-eco: lane-route
	$(MAKE) --no-print-directory $(LANE_RESULTS)/5_4_vt_eco.done

$(LANE_RESULTS)/5_4_vt_eco.done: $(LANE_RESULTS)/5_3_fillcell.odb flow/common/vt_eco.tcl flow/common/vt_apply.tcl
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_apply
	touch $@

# The flow's finishing stage merges the GDS again at every call, with new dates in it, so that each make call that
# passed through lane-final changed the lane's GDS: the top's levels check then found a GDS other than the one that
# the lane's sign-off had read. The stage now runs only when the Vt ECO's output is newer.
lane-final: lane-vt-eco
	$(MAKE) --no-print-directory $(LANE_RESULTS)/6_final.done

$(LANE_RESULTS)/6_final.done: $(LANE_RESULTS)/5_4_vt_eco.done
	$(LANE_FLOW) finish
	touch $@

# the views come from the routed lane; LANE_VIEW_STAGE=3_place gives views of the placed lane for early top runs
LANE_VIEW_STAGE ?= 6_final

lane-views: $(if $(filter 6_final,$(LANE_VIEW_STAGE)),lane-final,lane-place)
	$(MAKE) --no-print-directory $(LANE_VIEWS)/bipred_lane.lef

# views are written one corner a session, slow last since it also writes the abstract
$(LANE_VIEWS)/bipred_lane.lef: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb flow/lane/views.tcl flow/lane/flow.sdc constraints/bipred_lane_func.sdc
	for corner in typical fast slow; do \
		$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lane/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEWS=$(LANE_VIEWS) || exit 1; \
	done

# top
top-plan:
	$(PYTHON) flow/floorplan.py top $(TOP_PLAN)

top-synth: kit lane-views top-plan
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

# the same stage at the top, with the top's clock pin edit, ahead of the Vt swaps (flow/top/config.mk)
top-eco: top-route
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_4_eco.done

$(TOP_RESULTS)/5_4_eco.done: $(TOP_RESULTS)/5_3_fillcell.odb flow/common/eco.tcl flow/common/eco_extract.tcl \
		flow/top/clock_pin_eco.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

# the same Vt swaps at the top, slews over VT_ECO_MAX_SLEW included (flow/top/config.mk), ahead of the finishing stage,
# then a second pass of six rounds on the first one's output (5_route.odb): after the routing ECO of top-route-17 the
# first pass was still gaining when its six rounds ended (setup -82.99 ps to -18.06 ps at SS, at ref_valid to the
# burst port's clock gate, through the ECO's hold buffers)
top-vt-eco: top-eco
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_4_vt_eco.done

$(TOP_RESULTS)/5_4_vt_eco.done: $(TOP_RESULTS)/5_4_eco.done flow/common/vt_eco.tcl flow/common/vt_apply.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_apply
	cp $(TOP_RESULTS)/5_4_vt_eco.swaps $(TOP_RESULTS)/5_4_vt_eco_1.swaps
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco_2 VT_ECO_INPUT=5_route.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_apply_2 VT_ECO_INPUT=5_route.odb
	touch $@

# as for the lane; the top's GDS holds the lane's, so a new lane GDS merges the top's again
top-final: top-vt-eco
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.done

$(TOP_RESULTS)/6_final.done: $(TOP_RESULTS)/5_4_vt_eco.done $(LANE_RESULTS)/6_final.gds
	$(TOP_FLOW) finish
	touch $@

# the unit's abstract and timing views for the chip, from the routed top
TOP_VIEWS := $(TOP_WORK)/views

top-views: top-final
	$(MAKE) --no-print-directory $(TOP_VIEWS)/bipred.lef

$(TOP_VIEWS)/bipred.lef: $(TOP_RESULTS)/6_final.odb flow/top/views.tcl flow/top/flow.sdc constraints/bipred_func.sdc
	for corner in typical fast slow; do \
		$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner TOP_VIEWS=$(TOP_VIEWS) || exit 1; \
	done

# views for chip integration, one folder a level under build/handoff, from each routed database as it stands: an
# existing database is taken as is, and only a missing one is built by make lane-final or make top-final
HANDOFF := $(BUILD)/handoff
LANE_HANDOFF := $(HANDOFF)/bipred_lane
TOP_HANDOFF := $(HANDOFF)/bipred
SIGNOFF_DIR ?= $(BUILD)/signoff

$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory lane-final

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory top-final

# the kit's sequential views without the clock gates' arc condition, which would leave registers untimed in shift
$(HANDOFF)/liberty.done: scripts/handoff.py scripts/flat_timing.py
	$(PYTHON) scripts/handoff.py liberty --folder $(HANDOFF)
	touch $@

# database, layout, netlist, abstract and Liberty copied; SPEF extracted once and written for each corner; the
# standalone SDC of each mode and corner written in a session of its own
# $(1) flow command, $(2) level, $(3) results, $(4) views folder, $(5) hand-off folder
define handoff_views
	mkdir -p $(5)
	cp $(3)/6_final.odb $(5)/$(2).odb
	cp $(3)/6_final.gds $(5)/$(2).gds
	cp $(3)/6_final.v $(5)/$(2).v
	cp $(4)/$(2).lef $(5)/$(2).lef
	for corner in slow typical fast; do cp $(4)/$(2)_$$corner.lib $(5)/$(2)_$$corner.lib || exit 1; done
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef HANDOFF_DIR=$(5)
	for corner in slow typical fast; do \
		for mode in func shift; do \
			$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner \
				HANDOFF_DIR=$(5) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_LIBERTY=$(HANDOFF)/liberty \
				HANDOFF_SDC=$(CURDIR)/constraints/$(2)_$$mode.sdc || exit 1; \
		done; \
	done
	touch $(5)/views.done
endef

$(LANE_HANDOFF)/views.done: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v \
		$(LANE_VIEWS)/bipred_lane.lef $(HANDOFF)/liberty.done flow/common/handoff_spef.tcl flow/common/handoff_sdc.tcl \
		constraints/bipred_lane_func.sdc constraints/bipred_lane_shift.sdc
	$(call handoff_views,$(LANE_FLOW),bipred_lane,$(LANE_RESULTS),$(LANE_VIEWS),$(LANE_HANDOFF))

$(TOP_HANDOFF)/views.done: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
		$(TOP_VIEWS)/bipred.lef $(LANE_HANDOFF)/views.done $(HANDOFF)/liberty.done flow/common/handoff_spef.tcl \
		flow/common/handoff_sdc.tcl constraints/bipred_func.sdc constraints/bipred_shift.sdc
	$(call handoff_views,$(TOP_FLOW),bipred,$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_HANDOFF))

# read-back in a fresh sta session of every mode and corner, against the level's sign-off figures; it runs each time
handoff-lane: $(LANE_HANDOFF)/views.done
	$(PYTHON) scripts/handoff.py readback --level bipred_lane --folder $(LANE_HANDOFF) --liberty $(HANDOFF) \
		--report $(SIGNOFF_DIR)/bipred_lane/report.json --threads $(THREADS)

handoff-top: $(TOP_HANDOFF)/views.done
	$(PYTHON) scripts/handoff.py readback --level bipred --folder $(TOP_HANDOFF) --liberty $(HANDOFF) \
		--extra-liberty '$(LANE_HANDOFF)/bipred_lane_{corner}.lib' --report $(SIGNOFF_DIR)/bipred/report.json \
		--threads $(THREADS)

# both levels; a failing read-back does not stop the other
handoff:
	@failed=0; \
	$(MAKE) --no-print-directory handoff-lane || failed=1; \
	$(MAKE) --no-print-directory handoff-top || failed=1; \
	test $$failed -eq 0

# worst paths of each placed level, in its logs folder as paths.log
lane-paths: lane-place
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/paths.tcl RUN_LOG_NAME_STEM=paths

top-paths: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/paths.tcl RUN_LOG_NAME_STEM=paths

# the top's supply feed points for signoff, from its M9 straps
bumps: top-floorplan
	openroad -python -exit scripts/bumps.py $(TOP_RESULTS)/2_floorplan.odb signoff/bipred.bumps.toml

# whole sign-off runs of the routed levels
# SIGNOFF_FLAGS=--record writes a run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-lane: lane-final
	signoff run signoff/bipred_lane.toml $(SIGNOFF_FLAGS)

signoff-top: top-final
	signoff run signoff/bipred.toml $(SIGNOFF_FLAGS)

# the project's own checks of the routed levels; every check runs, and any failure fails the target
LANE_NETLIST := $(LANE_RESULTS)/6_final.v
TOP_NETLIST := $(TOP_RESULTS)/6_final.v

checks: lane-final top-final
	@failed=0; \
	for check in \
		"$(PYTHON) scripts/scan_shift.py --top bipred_lane $(LANE_NETLIST)" \
		"$(PYTHON) scripts/scan_shift.py --top bipred $(TOP_NETLIST) $(LANE_NETLIST)" \
		"$(PYTHON) scripts/four_state.py --top bipred_lane $(LANE_NETLIST)" \
		"$(PYTHON) scripts/four_state.py --top bipred $(TOP_NETLIST) $(LANE_NETLIST)" \
		"$(PYTHON) scripts/vt_share.py --build $(BUILD)/checks/vt_share/bipred_lane $(LANE_RESULTS)/6_final.odb" \
		"$(PYTHON) scripts/vt_share.py --build $(BUILD)/checks/vt_share/bipred $(TOP_RESULTS)/6_final.odb" \
		"$(MAKE) --no-print-directory check-floorplan-final" \
		"$(PYTHON) scripts/flat_timing.py" \
		"$(PYTHON) scripts/ir_sum.py"; do \
		echo "$$check"; \
		$$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed failed"; \
	test $$failed -eq 0

# both levels to GDS, the whole sign-off of each, the unit's views, then the own checks; a failure does not stop the rest
# The lane's sign-off runs on SIGNOFF_LANE_JOBS cores beside the top's build, which reads only the lane's views, and
# ends before the top's sign-off starts; its output follows once it ends.
SIGNOFF_LANE_JOBS ?= 4
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory lane-views || failed=1; \
	mkdir -p $(BUILD); \
	signoff run signoff/bipred_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS) >$(BUILD)/signoff_lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory top-final || failed=1; \
	wait $$lane || failed=1; \
	cat $(BUILD)/signoff_lane.log; \
	$(MAKE) --no-print-directory signoff-top || failed=1; \
	$(MAKE) --no-print-directory top-views || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	test $$failed -eq 0

# checks
check-floorplan: lane-place
	$(PYTHON) scripts/check_floorplan.py --level lane --plan $(LANE_PLAN)/plan.json --config flow/lane/config.mk \
		--odb $(LANE_RESULTS)/3_place.odb --stage placed

check-floorplan-top: top-place
	$(PYTHON) scripts/check_floorplan.py --level top --plan $(TOP_PLAN)/plan.json --config flow/top/config.mk \
		--odb $(TOP_RESULTS)/3_place.odb --stage placed

# the routed levels, both checked whatever the first gives, and the target fails if either fails
check-floorplan-final: lane-final top-final
	@failed=0; \
	$(PYTHON) scripts/check_floorplan.py --level lane --plan $(LANE_PLAN)/plan.json --config flow/lane/config.mk \
		--odb $(LANE_RESULTS)/6_final.odb --stage routed || failed=$$((failed + 1)); \
	$(PYTHON) scripts/check_floorplan.py --level top --plan $(TOP_PLAN)/plan.json --config flow/top/config.mk \
		--odb $(TOP_RESULTS)/6_final.odb --stage routed || failed=$$((failed + 1)); \
	echo "check-floorplan-final: $$failed of 2 levels failed"; \
	test $$failed -eq 0

early-lane: lane-place
	signoff run signoff/bipred_lane.toml --early $(LANE_RESULTS)/3_place.odb

early-top: top-synth
	signoff run signoff/bipred.toml --early $(TOP_RESULTS)/1_2_yosys.v

bench: kit
	signoff run signoff/bipred_lane.toml --only lock,design,bench
	signoff run signoff/bipred.toml --only lock,design,bench

lock:
	signoff lock

ci:
	bash .ci/run

clean-lane:
	rm -rf $(LANE_WORK)

clean-top:
	rm -rf $(TOP_WORK)
