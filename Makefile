# ======================================================================
# Makefile            Implementation flow for agg_tile and agg_cluster
# ======================================================================

LEVEL    ?= agg_tile

# The placer and the router repeat a layout exactly only at the same
# thread count; another count gives another layout, with other slack.
# The flow therefore runs at one fixed count, that of the runs of
# record, and make signoff uses it whatever THREADS says. A stage run
# at another count (make place THREADS=8, as make test does) counts it
# among its inputs, so make signoff runs that stage again.
FLOW_THREADS := 13
THREADS  ?= $(FLOW_THREADS)
BUILD    := build/$(LEVEL)
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS    := yosys

export LEVEL THREADS FLOW_HOME FLOW_RTL MACRO_LEFS MACRO_GDS

# A failed stage leaves no output behind for the next run to trust.
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Inputs by level
# ----------------------------------------------------------------------
RTL_agg_tile     := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv))
RTL_agg_cluster  := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))
VIEWS_agg_cluster := build/agg_tile/agg_tile.lef $(foreach corner,SS TT FF,build/agg_tile/agg_tile_$(corner).lib)
CLOCK_agg_cluster := $(foreach clock,core_clk fabric_clk,$(foreach corner,SS FF,build/agg_tile/reports/view_$(clock)_$(corner)_ps))
LEFS_agg_cluster  := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/agg_tile/agg_tile.lef
GDS_agg_cluster   := build/agg_tile/6_final.gds

RTL      := $(if $(FLOW_RTL),$(FLOW_RTL),$(RTL_$(LEVEL)))
VIEWS    := $(VIEWS_$(LEVEL))
CLOCK    := $(CLOCK_$(LEVEL))
MACRO_LEFS := $(LEFS_$(LEVEL))
MACRO_GDS  := $(GDS_$(LEVEL))
SETUP    := flow/lib/settings.tcl flow/lib/platform.tcl flow/lib/report.tcl flow/$(LEVEL)/setup.tcl
SDC      := $(wildcard constraints/$(LEVEL).*.sdc)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
.PHONY: synth floorplan place cts groute route finish eco abstract check_floorplan clean FORCE
.PHONY: test checks scan_shift reset_x flat_timing clock_trees floorplan_figures layout_figures ir_map tile_m6_drop ir_total cell_account pictures signoff
.PHONY: pass_through_buffers

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
groute:    $(BUILD)/5_global_route.odb
route:     $(BUILD)/5_route.odb
finish:    $(BUILD)/6_finish.odb
eco:       $(BUILD)/5_eco.odb
abstract:  $(BUILD)/$(LEVEL).lef

# The ECO stage runs three rounds at the tile, each rerouting the whole
# block inside its guides (run r26: -5.7 ps on 12 endpoints after the
# third). The cluster runs one round: its reroute stalled at about 290
# violations in the south spine in run r29, under about five hold buffers
# a bit on the edge stream inputs, and converged to none in run r30 with
# the port budgets' reference register corrected and delay cells for hold.
# Each level then closes its last setup paths by threshold swaps on the
# routed database, which change no wire.
ECO_agg_tile    := 1
ECO_agg_cluster := 1
ECO ?= $(ECO_$(LEVEL))

# Views come from the final database, or from an earlier stage so that
# the level above can start (ABSTRACT_FROM=4_cts).
ABSTRACT_FROM ?= 6_finish
export ABSTRACT_FROM

# A stage reruns when the hash of its inputs changes, not their dates,
# so a fresh checkout beside a kept build/ reruns nothing.
define stamp
	@mkdir -p $(@D)
	@( echo "FLOW_RTL=$(FLOW_RTL)"; $(if $(filter-out $(FLOW_THREADS),$(THREADS)),echo "THREADS=$(THREADS)";) \
	   sha256sum $(filter-out FORCE,$^) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one tool, log it and record its run time
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt
endef

$(STAMPS)/synth.hash: flow/lib/synth.tcl flow/stages/synth.tcl $(SETUP) $(SDC) $(VIEWS) $(RTL) FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(call run,1_synth_yosys,$(YOSYS) -c flow/lib/synth.tcl)
	$(call run,1_synth,$(OPENROAD) flow/stages/synth.tcl)

$(STAMPS)/floorplan.hash: flow/stages/floorplan.tcl flow/lib/scan_swap.tcl flow/$(LEVEL)/floorplan.tcl \
		flow/$(LEVEL)/pdn.tcl $(SETUP) $(SDC) $(VIEWS) $(BUILD)/1_synth.v FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run,2_floorplan,$(OPENROAD) flow/stages/floorplan.tcl)

$(STAMPS)/place.hash: flow/stages/place.tcl flow/lib/scan_stitch.tcl flow/lib/checks.tcl $(SETUP) $(SDC) $(VIEWS) \
		$(BUILD)/2_floorplan.odb FORCE
	$(stamp)
$(BUILD)/3_place.odb: $(STAMPS)/place.hash
	$(call run,3_place,$(OPENROAD) flow/stages/place.tcl)

$(STAMPS)/cts.hash: flow/stages/cts.tcl flow/$(LEVEL)/clock.tcl flow/lib/clock_split.tcl $(SETUP) $(SDC) $(VIEWS) $(CLOCK) \
		$(BUILD)/3_place.odb FORCE
	$(stamp)
$(BUILD)/4_cts.odb: $(STAMPS)/cts.hash
	$(call run,4_cts,$(OPENROAD) flow/stages/cts.tcl)

$(STAMPS)/groute.hash: flow/stages/groute.tcl $(SETUP) $(SDC) $(VIEWS) $(BUILD)/4_cts.odb FORCE
	$(stamp)
$(BUILD)/5_global_route.odb: $(STAMPS)/groute.hash
	$(call run,5_global_route,$(OPENROAD) flow/stages/groute.tcl)

$(STAMPS)/route.hash: flow/stages/route.tcl $(wildcard flow/$(LEVEL)/route.tcl) $(SETUP) $(SDC) \
		$(BUILD)/5_global_route.odb FORCE
	$(stamp)
$(BUILD)/5_route.odb: $(STAMPS)/route.hash
	$(call run,5_route,$(OPENROAD) flow/stages/route.tcl)

$(STAMPS)/eco.hash: flow/stages/eco.tcl flow/stages/extract.tcl flow/stages/vt_swap.tcl flow/lib/vt_swap.tcl \
		$(wildcard flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/route.tcl flow/$(LEVEL)/slew_loads.tcl) $(SETUP) $(SDC) \
		$(VIEWS) $(CLOCK) $(BUILD)/5_route.odb FORCE
	$(stamp)
$(BUILD)/5_eco.odb: $(STAMPS)/eco.hash
ifeq ($(ECO)$(LEVEL),1agg_tile)
	$(call run,5_eco_1,env ECO_ROUND=1 ECO_LAST=0 $(OPENROAD) flow/stages/eco.tcl)
	$(call run,5_eco_2,env ECO_ROUND=2 ECO_LAST=0 $(OPENROAD) flow/stages/eco.tcl)
	$(call run,5_eco_3,env ECO_ROUND=3 ECO_LAST=0 $(OPENROAD) flow/stages/eco.tcl)
	$(call run,5_extract,env EXTRACT_FROM=5_eco_3 $(OPENROAD) flow/stages/extract.tcl)
	$(call run,5_vt_swap,env SWAP_FROM=5_eco_3 $(OPENROAD) flow/stages/vt_swap.tcl)
else ifeq ($(ECO),1)
	$(call run,5_eco_1,env ECO_ROUND=1 ECO_LAST=0 $(OPENROAD) flow/stages/eco.tcl)
	$(call run,5_extract,env EXTRACT_FROM=5_eco_1 $(OPENROAD) flow/stages/extract.tcl)
	$(call run,5_vt_swap,env SWAP_FROM=5_eco_1 $(OPENROAD) flow/stages/vt_swap.tcl)
	$(if $(wildcard flow/$(LEVEL)/slew_loads.tcl),$(call run,5_slew_loads,env SWAP_FROM=5_eco_1 $(OPENROAD) flow/$(LEVEL)/slew_loads.tcl))
else
	$(call run,5_extract,env EXTRACT_FROM=5_route $(OPENROAD) flow/stages/extract.tcl)
	$(call run,5_vt_swap,env SWAP_FROM=5_route $(OPENROAD) flow/stages/vt_swap.tcl)
endif

# A level with a slew_buffers.tcl buffers the slew misses that the swaps
# leave, on the routed database and the ECO's extraction, and finishes
# from that database.
BUFFER_SPEF := $(if $(filter 1,$(ECO)),5_eco_1,5_route)
$(STAMPS)/eco_buffer.hash: $(wildcard flow/$(LEVEL)/slew_buffers.tcl) flow/$(LEVEL)/route.tcl flow/lib/vt_swap.tcl \
		$(SETUP) $(SDC) $(VIEWS) $(BUILD)/5_eco.odb FORCE
	$(stamp)
$(BUILD)/5_eco_buffer.odb: $(STAMPS)/eco_buffer.hash
	$(call run,5_eco_buffer,env BUFFER_FROM=5_eco BUFFER_SPEF=$(BUFFER_SPEF) $(OPENROAD) flow/$(LEVEL)/slew_buffers.tcl)

# A level with a boundary_swaps.tcl then gives its input paths and the
# paths into its tiles' pins their margins, by threshold swaps alone.
$(STAMPS)/eco_boundary.hash: $(wildcard flow/$(LEVEL)/boundary_swaps.tcl) flow/lib/vt_swap.tcl \
		$(SETUP) $(SDC) $(VIEWS) $(BUILD)/5_eco_buffer.odb FORCE
	$(stamp)
$(BUILD)/5_eco_boundary.odb: $(STAMPS)/eco_boundary.hash
	$(call run,5_eco_boundary,env BOUNDARY_FROM=5_eco_buffer $(OPENROAD) flow/$(LEVEL)/boundary_swaps.tcl)

FINISH_FROM := $(if $(wildcard flow/$(LEVEL)/boundary_swaps.tcl),5_eco_boundary,$(if $(wildcard flow/$(LEVEL)/slew_buffers.tcl),5_eco_buffer,5_eco))
$(STAMPS)/finish.hash: flow/stages/finish.tcl flow/lib/stream.py $(SETUP) $(SDC) $(VIEWS) $(MACRO_GDS) \
		$(BUILD)/$(FINISH_FROM).odb FORCE
	$(stamp)
$(BUILD)/6_finish.odb: $(STAMPS)/finish.hash
	$(call run,6_finish,env FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/stages/finish.tcl)
	$(call run,6_gds,$(PYTHON_EXE) flow/lib/stream.py)

$(STAMPS)/abstract.hash: flow/lib/abstract.tcl $(SETUP) $(SDC) $(BUILD)/$(ABSTRACT_FROM).odb \
		$(wildcard $(BUILD)/6_final.spef) FORCE
	$(stamp)
$(BUILD)/$(LEVEL).lef: $(STAMPS)/abstract.hash
	$(call run,8_abstract_SS,env CORNER=SS $(OPENROAD) flow/lib/abstract.tcl)
	$(call run,8_abstract_TT,env CORNER=TT $(OPENROAD) flow/lib/abstract.tcl)
	$(call run,8_abstract_FF,env CORNER=FF $(OPENROAD) flow/lib/abstract.tcl)

# ----------------------------------------------------------------------
# Views of the tile for the cluster
# ----------------------------------------------------------------------
ifneq ($(LEVEL),agg_tile)
build/agg_tile/agg_tile.lef:
	$(MAKE) LEVEL=agg_tile abstract
build/agg_tile/agg_tile_%.lib: build/agg_tile/agg_tile.lef ;
$(CLOCK_agg_cluster): build/agg_tile/agg_tile.lef ;
build/agg_tile/6_final.gds:
	$(MAKE) LEVEL=agg_tile finish
endif

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl

test:
	bash tests/run.sh

# Each reads the newest stage database of both levels.
checks: scan_shift reset_x flat_timing clock_trees floorplan_figures layout_figures ir_map tile_m6_drop ir_total cell_account \
        pass_through_buffers

scan_shift:
	python3 checks/scan_shift.py agg_tile
	python3 checks/scan_shift.py agg_cluster

reset_x:
	python3 checks/reset_x.py agg_tile
	python3 checks/reset_x.py agg_cluster

flat_timing:
	sta -no_init -no_splash -exit checks/flat_timing.tcl

# Per corner: the final database with its SPEF, else the tree stage
clock_trees:
	LEVEL=agg_tile openroad -no_init -no_splash -exit -threads 2 checks/clock_trees.tcl
	LEVEL=agg_cluster openroad -no_init -no_splash -exit -threads 2 checks/clock_trees.tcl

floorplan_figures:
	openroad -no_init -no_splash -exit checks/floorplan_figures.tcl

layout_figures:
	LEVEL=agg_tile openroad -no_init -no_splash -exit -threads 2 checks/layout_figures.tcl
	LEVEL=agg_cluster openroad -no_init -no_splash -exit -threads 2 checks/layout_figures.tcl

cell_account:
	LEVEL=agg_tile openroad -no_init -no_splash -exit checks/cell_account.tcl
	LEVEL=agg_cluster openroad -no_init -no_splash -exit checks/cell_account.tcl

pass_through_buffers:
	python3 checks/pass_through_buffers.py

# These read sign-off's IR results, so they follow signoff run at both levels.
ir_map:
	python3 checks/ir_map.py agg_tile
	python3 checks/ir_map.py agg_cluster

tile_m6_drop:
	@mkdir -p build/checks/tile_m6_drop
	python3 checks/tile_m6_drop.py > build/checks/tile_m6_drop/tile_m6_drop.txt.new \
	    || { cat build/checks/tile_m6_drop/tile_m6_drop.txt.new; exit 1; }
	@mv build/checks/tile_m6_drop/tile_m6_drop.txt.new build/checks/tile_m6_drop/tile_m6_drop.txt
	@cat build/checks/tile_m6_drop/tile_m6_drop.txt

ir_total:
	python3 checks/ir_total.py

# ----------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------
# One PNG for every stage database that exists, at both levels
PICTURE_STAGES := 2_floorplan 3_place 4_cts 5_global_route 5_route 5_eco 6_finish

pictures:
	@count=0; \
	for level in agg_tile agg_cluster; do \
	    for stage in $(PICTURE_STAGES); do \
	        [ -f build/$$level/$$stage.odb ] || continue; \
	        mkdir -p build/$$level/logs; \
	        env QT_QPA_PLATFORM=offscreen LEVEL=$$level STAGE=$$stage \
	            openroad -gui -no_init -no_splash -exit -threads $(THREADS) flow/lib/picture.tcl \
	            > build/$$level/logs/picture_$$stage.log 2>&1 \
	            || { tail -20 build/$$level/logs/picture_$$stage.log; exit 1; }; \
	        echo "build/$$level/pictures/$$stage.png"; \
	        count=$$((count + 1)); \
	    done; \
	done; \
	[ $$count -gt 0 ] || { echo "pictures: no stage database under build/agg_tile or build/agg_cluster"; exit 1; }

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Both levels to GDS, the tile's views from its final database, then
# sign-off of each level and the project's own checks. The tile's
# sign-off runs on SIGNOFF_TILE_JOBS threads beside the cluster's flow,
# which reads only the tile's views; the cluster's sign-off waits for it,
# since it reads the tile's record. A failed sign-off does not stop the
# other level or the checks, and fails the target at the end. The flow
# runs at FLOW_THREADS. The run time goes to build/signoff_runtime.txt.
SIGNOFF_TILE_JOBS ?= 2
signoff:
	@start=$$(date +%s); \
	$(MAKE) LEVEL=agg_tile THREADS=$(FLOW_THREADS) finish && \
	$(MAKE) LEVEL=agg_tile THREADS=$(FLOW_THREADS) abstract ABSTRACT_FROM=6_finish || exit 1; \
	echo "tile flow to GDS and views $$(( $$(date +%s) - start )) s" > build/signoff_runtime.txt; \
	( signoff run signoff/agg_tile.toml --record --out build/signoff/agg_tile -j $(SIGNOFF_TILE_JOBS) \
	      > build/signoff_agg_tile.log 2>&1; echo $$? > build/signoff_agg_tile.rc ) & \
	tile=$$!; \
	$(MAKE) LEVEL=agg_cluster THREADS=$(FLOW_THREADS) finish; flow=$$?; \
	wait $$tile; \
	cat build/signoff_agg_tile.log; \
	echo "tile sign-off done $$(( $$(date +%s) - start )) s" >> build/signoff_runtime.txt; \
	[ $$flow -eq 0 ] || exit 1; \
	echo "flow to GDS $$(( $$(date +%s) - start )) s" >> build/signoff_runtime.txt; \
	status=0; \
	[ "$$(cat build/signoff_agg_tile.rc)" = 0 ] || status=1; \
	signoff run signoff/agg_cluster.toml --record --out build/signoff/agg_cluster || status=1; \
	echo "with sign-off $$(( $$(date +%s) - start )) s" >> build/signoff_runtime.txt; \
	$(MAKE) -k checks || status=1; \
	echo "with checks $$(( $$(date +%s) - start )) s" >> build/signoff_runtime.txt; \
	cat build/signoff_runtime.txt; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# Views of both levels from their final databases, each read back, and
# a manifest: make handoff RUN_agg_tile=rNN RUN_agg_cluster=rNN, naming
# the runs of record. The folder is written afresh every time, so the
# manifest lists nothing left from an earlier hand-off.
HANDOFF             ?= build/handoff
HANDOFF_WORK        ?= $(HANDOFF)_work
HANDOFF_JOBS        ?= 3
ACTIVITY            ?= build/activity/agg_cluster_peak.saif
SIGNOFF_agg_tile    ?= build/signoff/agg_tile
SIGNOFF_agg_cluster ?= build/signoff/agg_cluster

# Build folders of the runs of record, for a run kept aside while build/
# moves on
HANDOFF_FROM_agg_tile    ?= build/agg_tile
HANDOFF_FROM_agg_cluster ?= build/agg_cluster

# The tile build that the cluster was finished on, where build/agg_tile
# holds a newer tile: its Liberty times the cluster's views and its
# netlist joins the activity run.
TILE_VIEWS          ?=

HANDOFF_LEVELS  := agg_tile agg_cluster
HANDOFF_CORNERS := SS TT FF
HANDOFF_ENV     := HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) TILE_VIEWS=$(TILE_VIEWS) THREADS=1
HANDOFF_TOOL    := openroad -no_init -no_splash -exit -threads 1
TILE_NETLIST    := $(if $(TILE_VIEWS),$(TILE_VIEWS),$(HANDOFF_FROM_agg_tile))/6_final.v

export RUN_agg_tile RUN_agg_cluster SIGNOFF_agg_cluster HANDOFF_FROM_agg_tile HANDOFF_FROM_agg_cluster

.PHONY: handoff handoff_files handoff_activity activity read_back_tests

# The views are written from whatever final databases exist, so no build
# file is a prerequisite here: one would start the flow's own stages.
handoff:
	@[ -n "$(RUN_agg_tile)" ] && [ -n "$(RUN_agg_cluster)" ] || \
	    { echo "handoff: name the runs of record, RUN_agg_tile=rNN RUN_agg_cluster=rNN"; exit 1; }
	@case "$(HANDOFF) $(HANDOFF_WORK)" in *build/agg_*|*build/signoff*) \
	    echo "handoff: $(HANDOFF) lies in a live build"; exit 1;; esac
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) -j $(HANDOFF_JOBS) handoff_files
	env TILE_VIEWS=$(TILE_VIEWS) python3 flow/lib/handoff_manifest.py $(HANDOFF) $(HANDOFF_WORK)

# The cluster's Liberty of each corner, the LEF with the SS one
define handoff_view
$(HANDOFF)/lib/$(1)_$(2).lib:
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: $(1) view at $(2)"
	@env LEVEL=$(1) CORNER=$(2) HANDOFF_FROM=$(HANDOFF_FROM_$(1)) $(HANDOFF_ENV) $(HANDOFF_TOOL) flow/lib/handoff_views.tcl \
	    > $(HANDOFF_WORK)/logs/views_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/views_$(1)_$(2).log; exit 1; }

$(HANDOFF_WORK)/read_back/$(1)_$(2).lib.log: $(HANDOFF)/lib/$(1)_$(2).lib
	@mkdir -p $$(@D)
	python3 checks/read_back_liberty.py $$< $(1) $(2) $(SIGNOFF_$(1)) $(HANDOFF_FROM_$(1))/6_finish.odb > $$@.new \
	    || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
endef

# SDC of each mode, netlists, SPEF and the LEF and GDS read-backs
define handoff_level
$(HANDOFF)/sdc/$(1).%.sdc:
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: $(1) constraints, $$*"
	@env LEVEL=$(1) MODE=$$* HANDOFF_FROM=$(HANDOFF_FROM_$(1)) $(HANDOFF_ENV) $(HANDOFF_TOOL) flow/lib/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/logs/sdc_$(1)_$$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/sdc_$(1)_$$*.log; exit 1; }

$(HANDOFF)/netlist/$(1).v:
	@mkdir -p $$(@D)
	cp $(HANDOFF_FROM_$(1))/6_final.v $$@

$(HANDOFF)/netlist/$(1)_pg.v:
	@mkdir -p $$(@D)
	cp $(HANDOFF_FROM_$(1))/6_final_pg.v $$@

$(HANDOFF)/spef/$(1)_%.spef:
	@mkdir -p $$(@D)
	cp $(HANDOFF_FROM_$(1))/6_final.spef $$@

$(HANDOFF_WORK)/read_back/$(1).lef.log: $(HANDOFF)/lef/$(1).lef
	@mkdir -p $$(@D)
	$(PYTHON_EXE) checks/read_back_layout.py $$< $(HANDOFF_FROM_$(1))/6_finish.def > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@

$(HANDOFF_WORK)/read_back/$(1).gds.log: $(HANDOFF)/gds/$(1).gds
	@mkdir -p $$(@D)
	$(PYTHON_EXE) checks/read_back_layout.py $$< $(HANDOFF_FROM_$(1))/6_finish.def > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,agg_cluster,$(corner))))
$(HANDOFF)/lef/agg_cluster.lef: $(HANDOFF)/lib/agg_cluster_SS.lib ;

# The tile's views are those that the cluster was built and signed off
# on, as the flow wrote them. Written again here, in a session that
# reads the parasitics once more after the SDC, their clock-to-output
# arcs came out 5 to 11 ps shorter (run r33), and the cluster's sign-off
# would no longer match them.
TILE_VIEW_DIR := $(if $(TILE_VIEWS),$(TILE_VIEWS),$(HANDOFF_FROM_agg_tile))

$(HANDOFF)/lib/agg_tile_%.lib:
	@mkdir -p $(@D)
	cp $(TILE_VIEW_DIR)/agg_tile_$*.lib $@

$(HANDOFF)/lef/agg_tile.lef:
	@mkdir -p $(@D)
	cp $(TILE_VIEW_DIR)/agg_tile.lef $@

define tile_read_back
$(HANDOFF_WORK)/read_back/agg_tile_$(1).lib.log: $(HANDOFF)/lib/agg_tile_$(1).lib
	@mkdir -p $$(@D)
	python3 checks/read_back_liberty.py $$< agg_tile $(1) $(SIGNOFF_agg_tile) $(HANDOFF_FROM_agg_tile)/6_finish.odb > $$@.new \
	    || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call tile_read_back,$(corner))))

$(HANDOFF)/gds/agg_tile.gds:
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM_agg_tile)/6_final.gds $@

$(HANDOFF)/gds/agg_cluster.gds: $(HANDOFF)/gds/agg_tile.gds
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) flow/lib/handoff_gds.py $(HANDOFF_FROM_agg_cluster)/6_final.gds $< $@ $(HANDOFF_WORK)/gds.txt

# The activity is handed over when make activity has passed and left
# its record beside the SAIF file
handoff_activity:
	@if [ -f $(ACTIVITY) ] && [ -f $(basename $(ACTIVITY)).txt ]; then \
	    mkdir -p $(HANDOFF)/activity; \
	    cp $(ACTIVITY) $(HANDOFF)/activity/agg_cluster_peak.saif; \
	    cp $(basename $(ACTIVITY)).txt $(HANDOFF)/activity/agg_cluster_peak.txt; \
	else \
	    echo "handoff: no activity in $(ACTIVITY) (make activity), none is handed over"; \
	fi

HANDOFF_FILES := \
    $(foreach level,$(HANDOFF_LEVELS),\
        $(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef \
        $(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level)_pg.v \
        $(HANDOFF)/sdc/$(level).func.sdc $(HANDOFF)/sdc/$(level).shift.sdc \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef) \
        $(HANDOFF_WORK)/read_back/$(level).lef.log $(HANDOFF_WORK)/read_back/$(level).gds.log \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/read_back/$(level)_$(corner).lib.log))

handoff_files: $(HANDOFF_FILES) handoff_activity

# The peak workload's steady window on the final netlists, SAIF for
# power and IR
activity:
	@mkdir -p $(dir $(ACTIVITY))
	env THREADS=$(THREADS) python3 flow/lib/handoff_activity.py $(ACTIVITY) $(HANDOFF_FROM_agg_cluster)/6_final.v $(TILE_NETLIST)

# Each read-back fails on a corrupted copy of its view
read_back_tests:
	env HANDOFF=$(HANDOFF) SIGNOFF_agg_tile=$(SIGNOFF_agg_tile) HANDOFF_FROM_agg_tile=$(HANDOFF_FROM_agg_tile) python3 -m pytest -q tests/test_read_back.py
