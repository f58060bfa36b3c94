# Pleiku-LNU implementation flow

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 6
export TMPDIR ?= /tmp

BUILD := build/flow
STAGE := python3 flow/stage.py
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
CHECK := openroad -python -no_splash -exit flow/check_floorplan.py
STAGE_VARIABLES := NUM_CORES LEVEL INPUT_DB OUTPUT_DB CORNER MODE

# Sources as each level's design file lists them, so that a change to the
# other level's RTL does not synthesize a level again
PACKAGES := $(addprefix rtl/,lnu_pkg.sv lnu_fp_pkg.sv lnu_lane_pkg.sv lnu_tables_pkg.sv)
RTL := $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
LANE_LISTED := $(call DESIGN_FILES,designs/lnu_lane.json)
TOP_LISTED := $(call DESIGN_FILES,designs/lnu.json)
export LANE_SOURCES ?= $(or $(LANE_LISTED),$(PACKAGES) $(RTL))
export TOP_SOURCES ?= $(or $(TOP_LISTED),$(PACKAGES) $(RTL))

# A stage fails on these messages: a constraint that matches nothing, an
# open supply, and a port or endpoint without a constraint
FAIL_ON := --fail-on 'not found' --fail-on 'PSM-0069' --fail-on 'unconstrained endpoint' \
  --fail-on 'missing set_(input|output)_delay'

# One OpenROAD stage from a database to the next:
# $(call stage,NAME,ENVIRONMENT,INPUT,OUTPUT,SCRIPT,OTHER INPUTS)
define stage
	@$(2) INPUT_DB=$(3) OUTPUT_DB=$(4) \
	$(STAGE) $(1) --output $(4) --log $(dir $(4))logs/$(notdir $(basename $(4))).log $(FAIL_ON) \
	  --variables $(STAGE_VARIABLES) --inputs $(3) flow/common.tcl $(5) $(6) \
	  -- $(OPENROAD) $(5)
endef

# The same at a thread count of its own, for the long stages whose count is
# fixed here: a target-specific NUM_CORES would reach the stages before them
# and run those again. $(call stage_at,THREADS,NAME,ENVIRONMENT,INPUT,OUTPUT,SCRIPT,OTHER INPUTS)
define stage_at
	@$(3) NUM_CORES=$(1) INPUT_DB=$(4) OUTPUT_DB=$(5) \
	$(STAGE) $(2) --output $(5) --log $(dir $(5))logs/$(notdir $(basename $(5))).log $(FAIL_ON) \
	  --variables $(STAGE_VARIABLES) --inputs $(4) flow/common.tcl $(6) $(7) \
	  -- openroad -no_init -no_splash -exit -threads $(1) $(6)
endef

.PHONY: all lane top ci-lane ci-check clean-lane clean-top
all: lane top

# ---------------------------------------------------------------------------
# Lane partition

LANE := $(BUILD)/lnu_lane
LANE_ENV := LEVEL=lnu_lane
LANE_SETTINGS := flow/lnu_lane/settings.tcl
LANE_SDC := constraints/lnu_lane.func.sdc

.PHONY: lane-synth lane-floorplan lane-pdn lane-taps lane-scan lane-global-place
.PHONY: lane-stitch lane-place lane-timing lane-abstract lane-check

lane-synth:
	@$(STAGE) synth --output $(LANE)/1_synth.v --log $(LANE)/logs/1_synth.log \
	  --inputs $(LANE_SOURCES) flow/lnu_lane/config.mk flow/lnu_lane/keep_arrays.tcl flow/synth.sh \
	  -- flow/synth.sh lnu_lane

lane-floorplan: lane-synth
	$(call stage,floorplan,$(LANE_ENV),$(LANE)/1_synth.v,$(LANE)/2_floorplan.odb,flow/lane_floorplan.tcl,$(LANE_SETTINGS) $(LANE_SDC))

lane-pdn: lane-floorplan
	$(call stage,pdn,$(LANE_ENV),$(LANE)/2_floorplan.odb,$(LANE)/3_pdn.odb,flow/lane_pdn.tcl,$(LANE_SETTINGS) flow/lane_pins.tcl)

lane-taps: lane-pdn
	$(call stage,taps,$(LANE_ENV),$(LANE)/3_pdn.odb,$(LANE)/4_taps.odb,flow/taps.tcl,$(LANE_SETTINGS))

lane-scan: lane-taps
	$(call stage,scan-swap,$(LANE_ENV),$(LANE)/4_taps.odb,$(LANE)/5_scan.odb,flow/scan_swap.tcl,$(LANE_SETTINGS))

lane-global-place: lane-scan
	$(call stage,global-place,$(LANE_ENV),$(LANE)/5_scan.odb,$(LANE)/6_global_place.odb,flow/global_place.tcl,$(LANE_SETTINGS) $(LANE_SDC))

lane-stitch: lane-global-place
	$(call stage,scan-stitch,$(LANE_ENV),$(LANE)/6_global_place.odb,$(LANE)/7_stitch.odb,flow/scan_stitch.tcl,$(LANE_SETTINGS))

lane-place: lane-stitch
	$(call stage,detail-place,$(LANE_ENV),$(LANE)/7_stitch.odb,$(LANE)/8_place.odb,flow/detail_place.tcl,$(LANE_SETTINGS) $(LANE_SDC))

lane-timing: lane-place
	$(call stage,timing-func,$(LANE_ENV) MODE=func,$(LANE)/8_place.odb,$(LANE)/reports/timing.func.txt,flow/report_timing.tcl,$(LANE_SETTINGS) $(LANE_SDC))
	$(call stage,timing-shift,$(LANE_ENV) MODE=shift,$(LANE)/8_place.odb,$(LANE)/reports/timing.shift.txt,flow/report_timing.tcl,$(LANE_SETTINGS) constraints/lnu_lane.shift.sdc)

lane-abstract: lane-place
	$(call stage,abstract-slow,$(LANE_ENV) CORNER=slow,$(LANE)/8_place.odb,$(LANE)/abstract/lnu_lane_slow.lib,flow/lane_abstract.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)
	$(call stage,abstract-typical,$(LANE_ENV) CORNER=typical,$(LANE)/8_place.odb,$(LANE)/abstract/lnu_lane_typical.lib,flow/lane_abstract.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)
	$(call stage,abstract-fast,$(LANE_ENV) CORNER=fast,$(LANE)/8_place.odb,$(LANE)/abstract/lnu_lane_fast.lib,flow/lane_abstract.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)

lane-check: lane-place
	$(CHECK) --level lnu_lane --database $(LANE)/8_place.odb

# Clock tree, routing and views
LANE_BACKEND := $(LANE_SETTINGS) flow/lnu_lane/backend.tcl flow/repair.tcl $(LANE_SDC)
.PHONY: lane-cts lane-cts-views lane-global-route lane-route lane-final lane-views

lane-cts: lane-place
	$(call stage,cts,$(LANE_ENV),$(LANE)/8_place.odb,$(LANE)/9_cts.odb,flow/cts.tcl,$(LANE_BACKEND))

# Views of the lane with its clock tree, from which the top's tree can
# start before the lane is routed
lane-cts-views: lane-cts
	$(call stage,cts-views-slow,$(LANE_ENV) CORNER=slow,$(LANE)/9_cts.odb,$(LANE)/views_cts/lnu_lane_slow.lib,flow/lane_views.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)
	$(call stage,cts-views-typical,$(LANE_ENV) CORNER=typical,$(LANE)/9_cts.odb,$(LANE)/views_cts/lnu_lane_typical.lib,flow/lane_views.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)
	$(call stage,cts-views-fast,$(LANE_ENV) CORNER=fast,$(LANE)/9_cts.odb,$(LANE)/views_cts/lnu_lane_fast.lib,flow/lane_views.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)

lane-global-route: lane-cts
	$(call stage,global-route,$(LANE_ENV),$(LANE)/9_cts.odb,$(LANE)/10_global_route.odb,flow/global_route.tcl,$(LANE_BACKEND))

# The lane's detailed route and ECO run on eight threads, whatever NUM_CORES
# is, so that they repeat exactly
lane-route: lane-global-route
	$(call stage_at,8,detail-route,$(LANE_ENV),$(LANE)/10_global_route.odb,$(LANE)/11_route.odb,flow/detail_route.tcl,$(LANE_BACKEND) $(LANE)/10_global_route.guide)

# Timing ECO on the routed lane
.PHONY: lane-eco
lane-eco: lane-route
	$(call stage_at,8,eco,$(LANE_ENV),$(LANE)/11_route.odb,$(LANE)/12_eco.odb,flow/lane_eco.tcl,$(LANE_BACKEND) flow/eco.tcl)

lane-final: lane-eco
	@$(STAGE) gds --output $(LANE)/final.gds --log $(LANE)/logs/final_gds.log \
	  --inputs $(LANE)/12_eco.def flow/stream_gds.sh \
	  -- flow/stream_gds.sh lnu_lane $(LANE)/12_eco.def $(LANE)/final.gds
	cmp -s $(LANE)/12_eco.odb $(LANE)/final.odb || cp $(LANE)/12_eco.odb $(LANE)/final.odb

lane-views: lane-final
	$(call stage,views-slow,$(LANE_ENV) CORNER=slow,$(LANE)/final.odb,$(LANE)/views/lnu_lane_slow.lib,flow/lane_views.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)
	$(call stage,views-typical,$(LANE_ENV) CORNER=typical,$(LANE)/final.odb,$(LANE)/views/lnu_lane_typical.lib,flow/lane_views.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)
	$(call stage,views-fast,$(LANE_ENV) CORNER=fast,$(LANE)/final.odb,$(LANE)/views/lnu_lane_fast.lib,flow/lane_views.tcl,$(LANE_SETTINGS) $(LANE_SDC) flow/view_limits.tcl)

lane: lane-timing lane-abstract lane-check

clean-lane:
	rm -rf $(LANE)

# ---------------------------------------------------------------------------
# Top level, with the lanes as abstracts

TOP := $(BUILD)/lnu
TOP_ENV := LEVEL=lnu
TOP_SETTINGS := flow/lnu/settings.tcl
TOP_SDC := constraints/lnu.func.sdc
ABSTRACT := $(LANE)/abstract/lnu_lane.lef $(LANE)/abstract/lnu_lane_slow.lib $(LANE)/abstract/lnu_lane_fast.lib

.PHONY: top-synth top-floorplan top-pdn top-taps top-scan top-global-place
.PHONY: top-stitch top-place top-timing top-route top-check

top-synth:
	@$(STAGE) synth --output $(TOP)/1_synth.v --log $(TOP)/logs/1_synth.log \
	  --inputs $(TOP_SOURCES) flow/lnu/config.mk flow/synth.sh \
	  -- flow/synth.sh lnu

top-floorplan: top-synth lane-abstract
	$(call stage,floorplan,$(TOP_ENV),$(TOP)/1_synth.v,$(TOP)/2_floorplan.odb,flow/top_floorplan.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(ABSTRACT))

top-pdn: top-floorplan
	$(call stage,pdn,$(TOP_ENV),$(TOP)/2_floorplan.odb,$(TOP)/3_pdn.odb,flow/top_pdn.tcl,$(TOP_SETTINGS) flow/top_pins.tcl)

top-taps: top-pdn
	$(call stage,taps,$(TOP_ENV),$(TOP)/3_pdn.odb,$(TOP)/4_taps.odb,flow/taps.tcl,$(TOP_SETTINGS))

top-scan: top-taps
	$(call stage,scan-swap,$(TOP_ENV),$(TOP)/4_taps.odb,$(TOP)/5_scan.odb,flow/scan_swap.tcl,$(TOP_SETTINGS))

top-global-place: top-scan
	$(call stage,global-place,$(TOP_ENV),$(TOP)/5_scan.odb,$(TOP)/6_global_place.odb,flow/global_place.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(ABSTRACT))

top-stitch: top-global-place
	$(call stage,scan-stitch,$(TOP_ENV),$(TOP)/6_global_place.odb,$(TOP)/7_stitch.odb,flow/scan_stitch.tcl,$(TOP_SETTINGS))

top-place: top-stitch
	$(call stage,detail-place,$(TOP_ENV),$(TOP)/7_stitch.odb,$(TOP)/8_place.odb,flow/detail_place.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(ABSTRACT))

top-timing: top-place
	$(call stage,timing-func,$(TOP_ENV) MODE=func,$(TOP)/8_place.odb,$(TOP)/reports/timing.func.txt,flow/report_timing.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(ABSTRACT))
	$(call stage,timing-shift,$(TOP_ENV) MODE=shift,$(TOP)/8_place.odb,$(TOP)/reports/timing.shift.txt,flow/report_timing.tcl,$(TOP_SETTINGS) constraints/lnu.shift.sdc $(ABSTRACT))

top-route: top-place
	$(call stage,trial-route,$(TOP_ENV),$(TOP)/8_place.odb,$(TOP)/9_trial_route.odb,flow/top_route.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(ABSTRACT))

top-check: top-place
	$(CHECK) --level lnu --database $(TOP)/8_place.odb

# Supply feed points for the top's IR drop, written into the sign-off
# configuration (a generated file, committed)
.PHONY: top-power-sources
top-power-sources: top-pdn
	$(TOP_ENV) NUM_CORES=1 INPUT_DB=$(TOP)/3_pdn.odb OUTPUT=signoff/lnu.power.toml \
	  openroad -no_init -no_splash -exit flow/power_sources.tcl

# Clock tree and routing, against the routed lane's views. The tree-stage
# views (lane-cts-views) estimate the lane's clock wires with the platform's
# default resistance and gave 565 ps from clk to rsp_out at SS against
# 401 ps routed, so a top balanced to them missed hold by 59 ps at FF
# (run 012); they stay only for starting the top before the lane is routed.
LANE_VIEWS := $(LANE)/views/lnu_lane.lef $(LANE)/views/lnu_lane_slow.lib $(LANE)/views/lnu_lane_fast.lib
TOP_BACKEND := $(TOP_SETTINGS) flow/lnu/backend.tcl flow/repair.tcl $(TOP_SDC) $(LANE_VIEWS)
TOP_BACKEND_ENV := $(TOP_ENV) LANE_ABSTRACT=$(LANE)/views
.PHONY: top-cts top-global-route top-detail-route top-final

top-cts: top-place lane-views
	$(call stage,cts,$(TOP_BACKEND_ENV),$(TOP)/8_place.odb,$(TOP)/9_cts.odb,flow/top_clock.tcl,$(TOP_BACKEND) flow/clock_leaves.tcl)

# Hold repair with one corner a session, the fast corner first
.PHONY: top-hold
top-hold: top-cts
	$(call stage,hold-fast,$(TOP_BACKEND_ENV) CORNER=fast,$(TOP)/9_cts.odb,$(TOP)/9_hold_fast.odb,flow/hold.tcl,$(TOP_BACKEND))
	$(call stage,hold-slow,$(TOP_BACKEND_ENV) CORNER=slow,$(TOP)/9_hold_fast.odb,$(TOP)/9_hold.odb,flow/hold.tcl,$(TOP_BACKEND))

top-global-route: top-hold
	$(call stage,global-route,$(TOP_BACKEND_ENV),$(TOP)/9_hold.odb,$(TOP)/10_global_route.odb,flow/top_global_route.tcl,$(TOP_BACKEND) flow/global_route.tcl)

# The top's detailed route and ECO run on a thread count of their own,
# whatever NUM_CORES is, so that they repeat exactly; twelve, since the
# lane's sign-off has ended by the time they start
TOP_ROUTE_THREADS ?= 12
top-detail-route: top-global-route
	$(call stage_at,$(TOP_ROUTE_THREADS),detail-route,$(TOP_BACKEND_ENV),$(TOP)/10_global_route.odb,$(TOP)/11_route.odb,flow/detail_route.tcl,$(TOP_BACKEND) $(TOP)/10_global_route.guide)

# Timing ECO on the routed top against the routed lane's views, one corner a
# session: slew, setup and hold at the slow corner, then slew and hold at the
# fast one, then the slow corner again on the extracted result of both. The
# first slow session times the nets that it changes without wires: in run
# 017 it read -4.6 ps of setup after its repair where its routed result,
# extracted, read -94.7 ps. A second slow session on run 017's final
# database changed 14 cells (7 of them Vt swaps in place) and, routed and
# extracted again, read +3.4 ps of setup at SS and +2.9 ps of hold at FF
# (run 018, with flow/top_eco.tcl of 4a67686). The first session also
# swaps the clock cells above the early port registers to RVT
# (flow/top_eco_first.tcl), which only it does, so that the fast session
# repairs the hold misses that this makes at FF. A last session, with both
# corners loaded, gives the clock gates' enables logic of their own ahead of
# the hold buffers that they share with registers, and the port registers
# still early at SS clock stages of their own (flow/top_eco_last.tcl).
TOP_ECO := $(TOP_SETTINGS) flow/lnu/backend.tcl flow/repair.tcl flow/eco.tcl $(TOP_SDC) $(LANE_VIEWS)
TOP_ECO_ENV := $(TOP_ENV) LANE_ABSTRACT=$(LANE)/views
.PHONY: top-eco
top-eco: top-detail-route lane-views
	$(call stage_at,$(TOP_ROUTE_THREADS),eco-slow,$(TOP_ECO_ENV) CORNER=slow,$(TOP)/11_route.odb,$(TOP)/12_eco_slow.odb,flow/top_eco_first.tcl,$(TOP_ECO) flow/top_eco.tcl)
	$(call stage_at,$(TOP_ROUTE_THREADS),eco-fast,$(TOP_ECO_ENV) CORNER=fast,$(TOP)/12_eco_slow.odb,$(TOP)/12_eco.odb,flow/top_eco.tcl,$(TOP_ECO))
	$(call stage_at,$(TOP_ROUTE_THREADS),eco-slow-again,$(TOP_ECO_ENV) CORNER=slow,$(TOP)/12_eco.odb,$(TOP)/12_eco_again.odb,flow/top_eco.tcl,$(TOP_ECO))
	$(call stage_at,$(TOP_ROUTE_THREADS),eco-last,$(TOP_ECO_ENV),$(TOP)/12_eco_again.odb,$(TOP)/12_eco_last.odb,flow/top_eco_last.tcl,$(TOP_ECO))

# A short wire across each pair of abutted lane pins, whose nets the router
# leaves without one, so that they carry extracted parasitics
.PHONY: top-abutment
top-abutment: top-eco
	$(call stage,abutment,$(TOP_ECO_ENV),$(TOP)/12_eco_last.odb,$(TOP)/13_abutment.odb,flow/abutment_wires.tcl,$(TOP_SETTINGS))

# The GDS takes the routed lane's layout
top-final: top-abutment lane-final
	@$(STAGE) gds --output $(TOP)/final.gds --log $(TOP)/logs/final_gds.log \
	  --inputs $(TOP)/13_abutment.def $(LANE)/final.gds $(LANE)/views/lnu_lane.lef flow/stream_gds.sh \
	  -- flow/stream_gds.sh lnu $(TOP)/13_abutment.def $(TOP)/final.gds $(LANE)/views/lnu_lane.lef $(LANE)/final.gds
	cmp -s $(TOP)/13_abutment.odb $(TOP)/final.odb || cp $(TOP)/13_abutment.odb $(TOP)/final.odb

top: top-timing top-route top-check

clean-top:
	rm -rf $(TOP)

# ---------------------------------------------------------------------------
# Sign-off of every level, the project's own checks and the hand-off views

LAYOUT_CHECK := openroad -python -no_splash -exit flow/check_layout.py
.PHONY: signoff signoff-lane signoff-top own-checks handoff

# The command exits non-zero on an open or failed item. Both levels are run
# all the same, and flow/verdict.py then fails on any level not signed off.
# The top's run has a job count of its own: at ten jobs, beside the own
# checks, it ran out of memory (one Python process held 15.6 GB, run 012),
# and at four it had not finished after 62 minutes. make signoff runs it
# with nothing else beside it.
SIGNOFF_TOP_JOBS ?= 6
signoff-lane: lane-final
	-signoff run signoff/lnu_lane.toml -j $(NUM_CORES) --out build/signoff/lnu_lane

signoff-top: top-final lane-views
	-signoff run signoff/lnu.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/lnu

RUN_CHECK := flow/run_check.sh
OWN_CHECKS := reset lane_bus scan lane_layout top_layout flat_timing

# Each own check keeps its status in build/checks, and flow/verdict.py reads
# them with the sign-off reports
own-checks:
	rm -f $(foreach check,$(OWN_CHECKS),build/checks/$(check).status)
	$(RUN_CHECK) reset bash tests/reset_x/run.sh
	$(RUN_CHECK) lane_bus bash tests/lane_bus/run.sh
	$(RUN_CHECK) scan $(MAKE) scan-check
	$(RUN_CHECK) lane_layout $(LAYOUT_CHECK) --level lnu_lane --database $(LANE)/final.odb
	$(RUN_CHECK) top_layout $(LAYOUT_CHECK) --level lnu --database $(TOP)/final.odb
	$(RUN_CHECK) flat_timing $(MAKE) flat-timing

# A level whose flow stops early leaves no report, which the verdict counts
# as a failure. The lane's sign-off runs beside the top's flow, which
# needs the lane's views but not its sign-off. A level whose flow fails
# loses its final database, GDS and sign-off reports, so that the own
# checks and the verdict fail on it instead of reading an older run's. Each
# runs in a make of its own without parallel jobs, since the synthesis
# script's own make must not join a job server. Where the lane's flow
# fails, neither the lane's sign-off nor the top's flow starts, since both
# would run the failed lane stage again, side by side on the same files
# (run 014).
signoff:
	-if $(MAKE) lane-views; then \
	  $(MAKE) signoff-lane & lane=$$!; \
	  if $(MAKE) top-final; then $(MAKE) signoff-top; \
	  else rm -rf $(TOP)/final.odb $(TOP)/final.gds build/signoff/lnu; fi; wait $$lane; \
	else rm -rf $(LANE)/final.odb $(LANE)/final.gds build/signoff/lnu_lane \
	  $(TOP)/final.odb $(TOP)/final.gds build/signoff/lnu; fi
	$(MAKE) own-checks
	python3 flow/verdict.py --runs build/signoff/lnu_lane build/signoff/lnu --checks $(OWN_CHECKS)

# Scan shift simulation of the final netlists
SCAN_LANE ?= $(LANE)/final.odb
SCAN_TOP ?= $(TOP)/final.odb
.PHONY: scan-check scan-check-lane
scan-check:
	bash tests/scan/run.sh --lane $(SCAN_LANE) --top $(SCAN_TOP)

scan-check-lane:
	bash tests/scan/run.sh --lane $(SCAN_LANE)

# Flat timing of both levels from their sign-off runs
FLAT_LANE_RUN ?= build/signoff/lnu_lane
FLAT_TOP_RUN ?= build/signoff/lnu
.PHONY: flat-timing
flat-timing:
	flow/flat_timing.sh --threads $(NUM_CORES) --report $(FLAT_TOP_RUN)/report.json --out build/flat \
	  $(FLAT_LANE_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v \
	  $(FLAT_LANE_RUN)/parasitics $(FLAT_TOP_RUN)/parasitics

# The top's views for the tile, from its final database: an abstract, a
# timing model a corner (each in a session of its own) and each mode's SDC
# with plain port delays at each corner
TOP_VIEWS := $(TOP)/views
TOP_VIEW_INPUTS := $(TOP_SETTINGS) $(TOP_SDC) $(LANE_VIEWS) $(LANE)/views/lnu_lane_typical.lib
define top_sdc
	$(call stage,sdc-$(1)-$(2),$(TOP_ECO_ENV) MODE=$(1) CORNER=$(2),$(TOP)/final.odb,$(TOP_VIEWS)/lnu.$(1).$(2).sdc,flow/top_sdc.tcl,$(TOP_VIEW_INPUTS) constraints/lnu.$(1).sdc)
endef
.PHONY: top-views
top-views: top-final lane-views
	$(call stage,views-slow,$(TOP_ECO_ENV) CORNER=slow,$(TOP)/final.odb,$(TOP_VIEWS)/lnu_slow.lib,flow/top_views.tcl,$(TOP_VIEW_INPUTS) flow/view_limits.tcl)
	$(call stage,views-typical,$(TOP_ECO_ENV) CORNER=typical,$(TOP)/final.odb,$(TOP_VIEWS)/lnu_typical.lib,flow/top_views.tcl,$(TOP_VIEW_INPUTS) flow/view_limits.tcl)
	$(call stage,views-fast,$(TOP_ECO_ENV) CORNER=fast,$(TOP)/final.odb,$(TOP_VIEWS)/lnu_fast.lib,flow/top_views.tcl,$(TOP_VIEW_INPUTS) flow/view_limits.tcl)
	$(call top_sdc,func,slow)
	$(call top_sdc,func,typical)
	$(call top_sdc,func,fast)
	$(call top_sdc,shift,slow)
	$(call top_sdc,shift,typical)
	$(call top_sdc,shift,fast)

# Views for chip integration, from the routed top and lane and their
# sign-off runs' extracted parasitics
HANDOFF := build/handoff
handoff: top-views lane-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lnu $(HANDOFF)/lnu_lane
	cp $(TOP)/final.gds $(TOP)/13_abutment.v $(TOP)/13_abutment.def $(HANDOFF)/lnu/
	cp $(TOP_VIEWS)/lnu.lef $(TOP_VIEWS)/lnu_*.lib $(TOP_VIEWS)/lnu.func.*.sdc $(TOP_VIEWS)/lnu.shift.*.sdc $(HANDOFF)/lnu/
	cp $(LANE)/final.gds $(LANE)/12_eco.v $(LANE)/views/lnu_lane.lef $(LANE)/views/lnu_lane_*.lib $(HANDOFF)/lnu_lane/
	cp constraints/lnu_lane.func.sdc constraints/lnu_lane.shift.sdc $(HANDOFF)/lnu_lane/
	cp build/signoff/lnu/parasitics/*.spef $(HANDOFF)/lnu/
	cp build/signoff/lnu_lane/parasitics/*.spef $(HANDOFF)/lnu_lane/
	ls -l $(HANDOFF)/lnu $(HANDOFF)/lnu_lane

# ---------------------------------------------------------------------------
# Continuous integration

ci-lane: lane-place lane-check

ci-check:
	$(CHECK) --level lnu_lane --database $(LANE)/8_place.odb

# Model, tables and vectors
.PHONY: ci ci-model ci-units ci-function ci-early
ci-model:
	python3 -m unittest discover -s tests/model
	python3 model/tables.py --check
	python3 tests/cases/generate.py --check

# Unit benches of the arithmetic, the clocking and the four-state reset
ci-units:
	bash tests/unit/datapath/run.sh
	bash tests/unit/sequenced/run.sh
	bash tests/unit/config/run.sh
	bash tests/reset_x/run.sh

# Sign-off of the function at both levels: lock, design, bench, coverage and mutants
ci-function:
	signoff run signoff/lnu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_lnu
	signoff run signoff/lnu_lane.toml --only lock,design,bench,coverage -j $(NUM_CORES) --out build/signoff/ci_lnu_lane

# Constraints and taps of the placed lane, and of the top's netlist
ci-early: lane-place lane-abstract top-synth
	signoff run signoff/lnu_lane.toml --early $(LANE)/8_place.odb -j $(NUM_CORES) --out build/signoff/ci_lnu_lane_early
	signoff run signoff/lnu.toml --early $(TOP)/1_synth.v -D lane_views=$(LANE)/abstract -j $(NUM_CORES) --out build/signoff/ci_lnu_early

ci: ci-model ci-units ci-function ci-lane ci-early
