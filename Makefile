# Kyllini-DCMP implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4

# Threads of each back-end stage. OpenROAD repeats a result exactly only at
# the same thread count, so these are the counts of the runs of record
# (partition run chan-23, top run top-31): LEVEL_STAGE_CORES for one stage,
# else LEVEL_CORES, else NUM_CORES. The top's three detailed routes (the
# route stage, the ECO's and the hold fix's) take 14, which with nothing else
# running left the machine one core and about 20 GB.
dcmp_chan_CORES ?= 4
dcmp_top_CORES ?= 10
dcmp_top_routed_CORES ?= 14
dcmp_top_eco_CORES ?= 14
dcmp_top_eco_fix_CORES ?= 14
stage_cores = $(or $($(1)_$(2)_CORES),$($(1)_CORES),$(NUM_CORES))
PYTHON    ?= python3
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow

BUILD := build
STAMP := $(PYTHON) scripts/stamp.py

# Cells kept out of synthesis. DFFHQx4 is added because it has no scan twin;
# the list must be given on make's command line, since the platform overrides it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# RTL of a level: the design file's list, or every unit in rtl/ while that is empty
json_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
rtl_files = $(or $(call json_files,$(1)),$(filter-out rtl/models/%,$(wildcard rtl/*.sv)))

.PHONY: all FORCE
all: place-top views-chan

FORCE:

# Synthesis through ORFS: $(1) level, $(2) hard macros among its modules
define synthesis
$(BUILD)/$(1)/synth.stamp: FORCE
	@$$(STAMP) $$@ $$(call rtl_files,$(1)) flow/$(1)/config.mk flow/synth_arrays.tcl constraints/$(1).func.sdc constraints/outside_clock.tcl scripts/drop_block_parameters.py

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	rm -rf $(BUILD)/$(1)/orfs
	$$(MAKE) -C $$(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$$(CURDIR)/$(BUILD)/$(1)/orfs \
	  VERILOG_FILES="$$(abspath $$(call rtl_files,$(1)))" \
	  DONT_USE_CELLS="$$(DONT_USE)" NUM_CORES=$$(NUM_CORES) \
	  $$(CURDIR)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
	$$(PYTHON) scripts/cell_count.py $(BUILD)/$(1)/synth_stat.txt
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.tmp.v
	$$(if $(2),$$(PYTHON) scripts/drop_block_parameters.py $(BUILD)/$(1)/synth.tmp.v $(2))
	mv $(BUILD)/$(1)/synth.tmp.v $$@
endef

# One OpenROAD stage: $(1) level, $(2) stage script, $(3) database written,
# $(4) inputs, $(5) extra environment, $(6) scripts that the stage sources
define stage
$(BUILD)/$(1)/$(3).stamp: $(4) FORCE
	@$$(STAMP) $$@ $(4) flow/$(2).tcl flow/common.tcl flow/procs.tcl constraints/outside_clock.tcl $(6) $$(wildcard flow/$(1)/*.tcl)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$$(call stage_cores,$(1),$(3)) FLOW_HOME=$$(FLOW_HOME) \
	  SDC_FILE=constraints/$(1).func.sdc $(5) \
	  $$(OPENROAD) -no_init -no_splash -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(3).log
endef

# Scripts that the back-end stages source
BACKEND_TCL := flow/report.tcl

# Platform views for streaming
ASAP7 := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

# GDS through KLayout with the platform's layer map: $(1) level, $(2) macro
# LEFs, $(3) GDS of hardened blocks. The macros without layout stay empty
# cells, which GDS_ALLOW_EMPTY accepts.
define stream
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(3)
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(ASAP7)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) --lef-files $$(STREAM_LEFS) $(2)
	GDS_ALLOW_EMPTY='fake.*' $$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$$(STREAM_GDS) $(3)" -rd seal_file= -rd layer_map= -rd out_file=$(BUILD)/$(1)/final.tmp.gds \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/gds.log
	mv $(BUILD)/$(1)/final.tmp.gds $$@
endef

# Views of a final level: $(1) level, $(2) its functional SDC. The SDC's
# copy is replaced only when its text changes.
define views
$(BUILD)/$(1)/views.sdc: $(2) FORCE
	grep -v -e set_driving_cell -e set_load $$< > $$@.tmp
	cmp -s $$@.tmp $$@ && rm $$@.tmp || mv $$@.tmp $$@

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/views.sdc FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/views.sdc constraints/outside_clock.tcl flow/views.tcl flow/common.tcl

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/views.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$$(NUM_CORES) FLOW_HOME=$$(FLOW_HOME) VIEW=lef \
	  SDC_FILE=$(BUILD)/$(1)/views.sdc $$(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(BUILD)/$(1)/view_lef.log

# One session writes a corner's late view and its early view (hold arcs
# from the earliest paths)
$(BUILD)/$(1)/$(1)_%.lib $(BUILD)/$(1)/$(1)_%_early.lib: $(BUILD)/$(1)/views.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$$(NUM_CORES) FLOW_HOME=$$(FLOW_HOME) VIEW=lib CORNER=$$* \
	  SDC_FILE=$(BUILD)/$(1)/views.sdc $$(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(BUILD)/$(1)/view_$$*.log
	test -s $(BUILD)/$(1)/$(1)_$$*.lib -a -s $(BUILD)/$(1)/$(1)_$$*_early.lib
endef

# Partition
CHAN := $(BUILD)/dcmp_chan
CHAN_SDC := constraints/dcmp_chan.func.sdc

$(eval $(call synthesis,dcmp_chan))
$(eval $(call stage,dcmp_chan,floorplan,floorplan,$(CHAN)/synth.v $(CHAN_SDC)))
$(eval $(call stage,dcmp_chan,pdn,pdn,$(CHAN)/floorplan.odb))
$(eval $(call stage,dcmp_chan,scan_swap,scan,$(CHAN)/pdn.odb))
$(eval $(call stage,dcmp_chan,place_global,place_global,$(CHAN)/scan.odb $(CHAN_SDC),,flow/scan_stitch.tcl))
$(eval $(call stage,dcmp_chan,place,placed,$(CHAN)/place_global.odb $(CHAN_SDC),,flow/port_buffers.tcl))

.PHONY: synth-chan floorplan-chan pdn-chan scan-chan place-chan views-chan check-chan
synth-chan: $(CHAN)/synth.v
floorplan-chan: $(CHAN)/floorplan.odb
pdn-chan: $(CHAN)/pdn.odb
scan-chan: $(CHAN)/scan.odb
place-chan: $(CHAN)/placed.odb
check-chan: $(CHAN)/placed.odb
	DESIGN=dcmp_chan CHECK_DB=$(CHAN)/placed.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(CHAN)/check_floorplan.log

# Partition back end: tree, global route, detailed route, an ECO on the
# routed database (clock leaves, hold sessions in shift at SS and FF and in
# func at FF, then a functional session at SS with a new route;
# CHAN_ROUTED=eco builds on it), fill and GDS
CORNERS_ENV := CORNERS="ss ff"
CHAN_ROUTED ?= eco
$(eval $(call stage,dcmp_chan,cts,cts,$(CHAN)/placed.odb $(CHAN_SDC),$(CORNERS_ENV),$(BACKEND_TCL) flow/backend/dcmp_chan.tcl))
$(eval $(call stage,dcmp_chan,global_route,grt,$(CHAN)/cts.odb $(CHAN_SDC),$(CORNERS_ENV),$(BACKEND_TCL) flow/backend/dcmp_chan.tcl flow/branch_pad.tcl flow/split_block_nets.tcl))
$(eval $(call stage,dcmp_chan,route,routed,$(CHAN)/grt.odb,,flow/backend/dcmp_chan.tcl))
$(eval $(call stage,dcmp_chan,eco_clock,eco_clock,$(CHAN)/routed.odb $(CHAN_SDC),CORNER=ss,$(BACKEND_TCL) flow/backend/dcmp_chan.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_chan,eco_hold,eco_shift_ss,$(CHAN)/eco_clock.odb constraints/dcmp_chan.shift.sdc,ECO_MODE=shift CORNER=ss ECO_FROM=eco_clock,$(BACKEND_TCL) flow/backend/dcmp_chan.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_chan,eco_hold,eco_shift_ff,$(CHAN)/eco_shift_ss.odb constraints/dcmp_chan.shift.sdc,ECO_MODE=shift CORNER=ff ECO_FROM=eco_shift_ss,$(BACKEND_TCL) flow/backend/dcmp_chan.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_chan,eco_hold,eco_func_ff,$(CHAN)/eco_shift_ff.odb $(CHAN_SDC),ECO_MODE=func CORNER=ff ECO_FROM=eco_shift_ff,$(BACKEND_TCL) flow/backend/dcmp_chan.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_chan,eco,eco,$(CHAN)/eco_func_ff.odb $(CHAN_SDC),CORNER=ss ECO_FROM=eco_func_ff,$(BACKEND_TCL) flow/backend/dcmp_chan.tcl flow/port_buffers.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_chan,finish,final,$(CHAN)/$(CHAN_ROUTED).odb $(CHAN_SDC),$(CORNERS_ENV) ROUTED_STAGE=$(CHAN_ROUTED),$(BACKEND_TCL) flow/backend/dcmp_chan.tcl))
$(eval $(call stream,dcmp_chan,,))

.PHONY: cts-chan grt-chan route-chan eco-chan final-chan
cts-chan: $(CHAN)/cts.odb
grt-chan: $(CHAN)/grt.odb
route-chan: $(CHAN)/routed.odb
eco-chan: $(CHAN)/eco.odb
final-chan: $(CHAN)/final.gds

# Partition views of the final database: an abstract and a late and an early
# timing view per corner, each corner in a session of its own. The views'
# SDC drops set_driving_cell and set_load, since the model writer adds the
# driver and the load into every arc. With the 10 fF port load, the
# clock-to-output arcs of the partition's outputs at FF came out 25 ps late
# at the top's loads, and hold into the top read that much too well.
CHAN_VIEWS := $(CHAN)/dcmp_chan.lef $(foreach corner,ss tt ff,$(CHAN)/dcmp_chan_$(corner).lib $(CHAN)/dcmp_chan_$(corner)_early.lib)
$(eval $(call views,dcmp_chan,$(CHAN_SDC)))
views-chan: $(CHAN_VIEWS)

# Top
TOP := $(BUILD)/dcmp_top
TOP_SDC := constraints/dcmp_top.func.sdc

$(eval $(call synthesis,dcmp_top,dcmp_chan))
$(eval $(call stage,dcmp_top,floorplan,floorplan,$(TOP)/synth.v $(TOP_SDC) $(CHAN_VIEWS)))
$(eval $(call stage,dcmp_top,pdn,pdn,$(TOP)/floorplan.odb))
$(eval $(call stage,dcmp_top,scan_swap,scan,$(TOP)/pdn.odb))
$(eval $(call stage,dcmp_top,place_global,place_global,$(TOP)/scan.odb $(TOP_SDC),,flow/scan_stitch.tcl))
$(eval $(call stage,dcmp_top,place,placed,$(TOP)/place_global.odb $(TOP_SDC),,flow/port_buffers.tcl))

.PHONY: synth-top floorplan-top pdn-top scan-top place-top check-top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/placed.odb
check-top: $(TOP)/placed.odb
	DESIGN=dcmp_top CHECK_DB=$(TOP)/placed.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

# Top back end, on the routed partition's views, with the ECO ahead of fill
# and GDS (TOP_ROUTED=routed builds on the route stage alone). The top's ECO
# opens with flow/eco_tree.tcl, which edits the clock tree on the routed
# wires, where the partition's opens with flow/eco_clock.tcl, and a session
# of its own (flow/eco_boundary.tcl) repairs hold at FF into the top
# registers that take a partition output before the functional session.
# The VT sessions (flow/eco_vt.tcl) and the hold fix (flow/eco_fix.tcl) end
# the ECO. TOP_ROUTED=eco_vt leaves the hold fix out, and TOP_ROUTED=eco
# both. In their first form the VT sessions wrote their database after an
# extraction, which drops the detailed router's patches, and the finish
# stage built on it failed DRC and LVS in the release run (20,321 M2
# minimum-area markers). They now write lists of swaps and apply them to
# the routed database without an extraction, and run top-21w passed DRC,
# LVS and routing in a full sign-off on them. The hold fix, too, writes
# its database from a session without an extraction.
TOP_ROUTED ?= eco_fix
TOP_BLOCK_LEFS := $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_64x21.lef $(CHAN)/dcmp_chan.lef
$(eval $(call stage,dcmp_top,cts,cts,$(TOP)/placed.odb $(TOP_SDC) $(CHAN_VIEWS),$(CORNERS_ENV),$(BACKEND_TCL) flow/backend/dcmp_top.tcl))
$(eval $(call stage,dcmp_top,global_route,grt,$(TOP)/cts.odb $(TOP_SDC),$(CORNERS_ENV),$(BACKEND_TCL) flow/backend/dcmp_top.tcl flow/branch_pad.tcl flow/split_block_nets.tcl flow/clock_first.tcl))
$(eval $(call stage,dcmp_top,route,routed,$(TOP)/grt.odb,,flow/backend/dcmp_top.tcl))
$(eval $(call stage,dcmp_top,eco_tree,eco_clock,$(TOP)/routed.odb $(TOP_SDC),CORNER=ss,$(BACKEND_TCL) flow/backend/dcmp_top.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_top,eco_hold,eco_shift_ss,$(TOP)/eco_clock.odb constraints/dcmp_top.shift.sdc,ECO_MODE=shift CORNER=ss ECO_FROM=eco_clock,$(BACKEND_TCL) flow/backend/dcmp_top.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_top,eco_hold,eco_shift_ff,$(TOP)/eco_shift_ss.odb constraints/dcmp_top.shift.sdc,ECO_MODE=shift CORNER=ff ECO_FROM=eco_shift_ss,$(BACKEND_TCL) flow/backend/dcmp_top.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_top,eco_hold,eco_func_ff,$(TOP)/eco_shift_ff.odb $(TOP_SDC),ECO_MODE=func CORNER=ff ECO_FROM=eco_shift_ff,$(BACKEND_TCL) flow/backend/dcmp_top.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_top,eco_boundary,eco_boundary,$(TOP)/eco_func_ff.odb $(TOP_SDC),CORNER=ff ECO_FROM=eco_func_ff,$(BACKEND_TCL) flow/backend/dcmp_top.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_top,eco,eco,$(TOP)/eco_boundary.odb $(TOP_SDC),CORNER=ss ECO_FROM=eco_boundary,$(BACKEND_TCL) flow/backend/dcmp_top.tcl flow/port_buffers.tcl flow/eco_nets.tcl))
# VT sessions: two that write lists of swaps, and one that applies them
$(TOP)/eco_vt_func.stamp: $(TOP)/eco.odb FORCE
	@$(STAMP) $@ $(TOP)/eco.odb $(TOP_SDC) flow/eco_vt.tcl flow/common.tcl flow/procs.tcl flow/report.tcl flow/backend/dcmp_top.tcl
$(TOP)/eco_vt_func.swaps: $(TOP)/eco_vt_func.stamp
	DESIGN=dcmp_top BUILD_DIR=$(TOP) NUM_CORES=$(call stage_cores,dcmp_top,eco_vt) FLOW_HOME=$(FLOW_HOME) \
	  $(CORNERS_ENV) VT_MODE=func $(OPENROAD) -no_init -no_splash -exit flow/eco_vt.tcl 2>&1 | tee $(TOP)/eco_vt_func.log
$(TOP)/eco_vt_shift.stamp: $(TOP)/eco_vt_func.swaps FORCE
	@$(STAMP) $@ $(TOP)/eco.odb $(TOP)/eco_vt_func.swaps constraints/dcmp_top.shift.sdc flow/eco_vt.tcl flow/common.tcl flow/procs.tcl flow/report.tcl flow/backend/dcmp_top.tcl
$(TOP)/eco_vt_shift.swaps: $(TOP)/eco_vt_shift.stamp
	DESIGN=dcmp_top BUILD_DIR=$(TOP) NUM_CORES=$(call stage_cores,dcmp_top,eco_vt) FLOW_HOME=$(FLOW_HOME) \
	  $(CORNERS_ENV) VT_MODE=shift $(OPENROAD) -no_init -no_splash -exit flow/eco_vt.tcl 2>&1 | tee $(TOP)/eco_vt_shift.log
$(eval $(call stage,dcmp_top,eco_vt,eco_vt,$(TOP)/eco.odb $(TOP)/eco_vt_shift.swaps,$(CORNERS_ENV) VT_MODE=apply,$(BACKEND_TCL) flow/backend/dcmp_top.tcl))
# Hold fix: a session a mode that lists the register pins short of hold at
# FF, one that keeps those with room for buffers at SS, and one that buffers
# and routes them
FIX_TCL := flow/eco_fix.tcl flow/common.tcl flow/procs.tcl flow/eco_nets.tcl flow/backend/dcmp_top.tcl flow/dcmp_top/settings.tcl
define fix_list
$(TOP)/eco_fix_$(1).stamp: $(TOP)/eco_vt.odb FORCE
	@$$(STAMP) $$@ $(TOP)/eco_vt.odb constraints/dcmp_top.$(1).sdc constraints/outside_clock.tcl $(FIX_TCL)
$(TOP)/eco_fix_$(1).list: $(TOP)/eco_fix_$(1).stamp
	DESIGN=dcmp_top BUILD_DIR=$(TOP) NUM_CORES=$$(call stage_cores,dcmp_top,eco_fix) FLOW_HOME=$$(FLOW_HOME) \
	  CORNER=ff FIX_MODE=list ECO_MODE=$(1) $$(OPENROAD) -no_init -no_splash -exit flow/eco_fix.tcl 2>&1 | tee $(TOP)/eco_fix_$(1).log
endef
$(eval $(call fix_list,shift))
$(eval $(call fix_list,func))
$(TOP)/eco_fix_check.stamp: $(TOP)/eco_fix_shift.list $(TOP)/eco_fix_func.list FORCE
	@$(STAMP) $@ $(TOP)/eco_vt.odb $(TOP)/eco_fix_shift.list $(TOP)/eco_fix_func.list $(TOP_SDC) constraints/outside_clock.tcl $(FIX_TCL)
$(TOP)/eco_fix.list: $(TOP)/eco_fix_check.stamp
	DESIGN=dcmp_top BUILD_DIR=$(TOP) NUM_CORES=$(call stage_cores,dcmp_top,eco_fix) FLOW_HOME=$(FLOW_HOME) \
	  CORNER=ss FIX_MODE=check $(OPENROAD) -no_init -no_splash -exit flow/eco_fix.tcl 2>&1 | tee $(TOP)/eco_fix_check.log
$(eval $(call stage,dcmp_top,eco_fix,eco_fix,$(TOP)/eco_vt.odb $(TOP)/eco_fix.list,CORNER=ss FIX_MODE=apply,$(BACKEND_TCL) flow/backend/dcmp_top.tcl flow/eco_nets.tcl))
$(eval $(call stage,dcmp_top,finish,final,$(TOP)/$(TOP_ROUTED).odb $(TOP_SDC),$(CORNERS_ENV) ROUTED_STAGE=$(TOP_ROUTED),$(BACKEND_TCL) flow/backend/dcmp_top.tcl))
$(eval $(call stream,dcmp_top,$(TOP_BLOCK_LEFS),$(CHAN)/final.gds))
TOP_VIEWS := $(TOP)/dcmp_top.lef $(foreach corner,ss tt ff,$(TOP)/dcmp_top_$(corner).lib $(TOP)/dcmp_top_$(corner)_early.lib)
$(eval $(call views,dcmp_top,$(TOP_SDC)))

.PHONY: cts-top grt-top route-top eco-top final-top views-top
cts-top: $(TOP)/cts.odb
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/routed.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.gds
views-top: $(TOP_VIEWS)

# Hand-off of both levels from the run in $(BUILD). The run's files are read
# as they stand and never named as prerequisites, so that the hand-off cannot
# start a flow stage, and a missing one fails. Every view is written again
# from the final databases, each corner and mode in a session of its own.
# RUN_CHAN and RUN_TOP name the runs for the manifest and have no default.
HANDOFF ?= $(BUILD)/handoff
SKEW_SCHEDULE ?= $(BUILD)/own/dcmp_top.skew_schedule.csv
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_WORK := $(HANDOFF)/work

ifneq ($(filter views,$(MAKECMDGOALS)),)
ifeq ($(and $(RUN_CHAN),$(RUN_TOP)),)
$(error views: give RUN_CHAN and RUN_TOP, the runs whose final databases are in $(BUILD))
endif
endif

# Views of one level: $(1) level, $(2) the block views that its sessions read
define handoff
$(HANDOFF_WORK)/$(1).stamp: FORCE
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/constraints $(HANDOFF)/checks
	@rm -f $(HANDOFF)/MANIFEST
	@$$(STAMP) $$@ $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.gds \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/outside_clock.tcl \
	  flow/views.tcl flow/common.tcl flow/$(1)/settings.tcl $(2)

$(HANDOFF_WORK)/$(1).%.sdc: $(HANDOFF_WORK)/$(1).stamp
	grep -v -e set_driving_cell -e set_load constraints/$(1).$$*.sdc > $$@

$(HANDOFF)/$(1).lef: $(HANDOFF_WORK)/$(1).stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$$(NUM_CORES) FLOW_HOME=$$(FLOW_HOME) VIEW=lef VIEW_OUT=$$@ \
	  $$(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_lef.log
	test -s $$@

# Each session writes the late view and the early one beside it, so VIEW_OUT
# names the late file whichever of the two is asked for
$(HANDOFF)/$(1)_func_%.lib $(HANDOFF)/$(1)_func_%_early.lib: $(HANDOFF_WORK)/$(1).stamp $(HANDOFF_WORK)/$(1).func.sdc
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$$(NUM_CORES) FLOW_HOME=$$(FLOW_HOME) VIEW=lib CORNER=$$* \
	  VIEW_OUT=$(HANDOFF)/$(1)_func_$$*.lib SDC_FILE=$(HANDOFF_WORK)/$(1).func.sdc \
	  $$(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_func_$$*.log
	test -s $(HANDOFF)/$(1)_func_$$*.lib -a -s $(HANDOFF)/$(1)_func_$$*_early.lib

$(HANDOFF)/$(1)_shift_%.lib $(HANDOFF)/$(1)_shift_%_early.lib: $(HANDOFF_WORK)/$(1).stamp $(HANDOFF_WORK)/$(1).shift.sdc
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$$(NUM_CORES) FLOW_HOME=$$(FLOW_HOME) VIEW=lib CORNER=$$* \
	  VIEW_OUT=$(HANDOFF)/$(1)_shift_$$*.lib SDC_FILE=$(HANDOFF_WORK)/$(1).shift.sdc \
	  $$(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_shift_$$*.log
	test -s $(HANDOFF)/$(1)_shift_$$*.lib -a -s $(HANDOFF)/$(1)_shift_$$*_early.lib

$(HANDOFF)/$(1).gds: $(HANDOFF_WORK)/$(1).stamp
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1).v: $(HANDOFF_WORK)/$(1).stamp
	cp $(BUILD)/$(1)/final.v $$@

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
$(HANDOFF)/$(1).spef: $(HANDOFF_WORK)/$(1).stamp
	cp $(BUILD)/$(1)/final.spef $$@

$(HANDOFF)/constraints/$(1).%.sdc: $(HANDOFF_WORK)/$(1).stamp
	cp constraints/$(1).$$*.sdc $$@

HANDOFF_FILES += $(foreach ext,gds lef v spef,$(HANDOFF)/$(1).$(ext)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(mode)_$(corner).lib $(HANDOFF)/$(1)_$(mode)_$(corner)_early.lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/constraints/$(1).$(mode).sdc)
endef

$(eval $(call handoff,dcmp_chan,))
$(eval $(call handoff,dcmp_top,$(CHAN)/dcmp_chan.lef $(foreach corner,$(HANDOFF_CORNERS),$(CHAN)/dcmp_chan_$(corner).lib $(CHAN)/dcmp_chan_$(corner)_early.lib)))

$(HANDOFF)/constraints/outside_clock.tcl: $(HANDOFF_WORK)/dcmp_top.stamp
	cp constraints/outside_clock.tcl $@

# Copy the schedule that the run's own-clock check wrote, never making it here
$(HANDOFF)/dcmp_top.skew_schedule.csv: FORCE
	@mkdir -p $(HANDOFF)
	@test -s $(SKEW_SCHEDULE) || { echo "views: no skew schedule $(SKEW_SCHEDULE) (make own-clock writes it)"; exit 1; }
	cp $(SKEW_SCHEDULE) $@

HANDOFF_FILES += $(HANDOFF)/constraints/outside_clock.tcl $(HANDOFF)/dcmp_top.skew_schedule.csv

# Check the hand-off against the run, time the top from its own views, and
# write the manifest last. The level stamps remove it first, so that it
# exists only beside a checked hand-off.
.PHONY: views
views: $(HANDOFF_FILES)
	$(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --build $(BUILD) 2>&1 | tee $(HANDOFF)/checks/handoff.log
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_DIR=$(HANDOFF) CHECK_MODE=$$mode CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	      $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl 2>&1 | \
	      tee $(HANDOFF)/checks/user_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/manifest.py --handoff $(HANDOFF) --run dcmp_chan=$(RUN_CHAN) --run dcmp_top=$(RUN_TOP) \
	  --schedule $(SKEW_SCHEDULE)

# Sign-off of both levels, partition first, then the project's own checks.
# With a build folder other than build/, each configuration is read from a
# copy whose build paths point there.
SIGNOFF_OUT ?= $(BUILD)/signoff
.PHONY: signoff
signoff: $(CHAN)/final.gds $(CHAN_VIEWS) $(TOP)/final.gds
	mkdir -p $(BUILD)/signoff_config
	for level in dcmp_chan dcmp_top; do \
	  sed 's|"build/|"$(BUILD)/|g' signoff/$$level.toml > $(BUILD)/signoff_config/$$level.toml; \
	done
	status=0; \
	for level in dcmp_chan dcmp_top; do \
	  echo "signoff: $$level into $(SIGNOFF_OUT)/$$level"; \
	  signoff run $(if $(filter build,$(BUILD)),signoff,$(BUILD)/signoff_config)/$$level.toml \
	    --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) -f Makefile -f scripts/checks.mk own-checks BUILD=$(BUILD) || status=1; \
	exit $$status

# CI: the partition through global placement, with its checks
.PHONY: ci-flow
ci-flow: $(CHAN)/place_global.odb
	DESIGN=dcmp_chan BUILD_DIR=$(CHAN) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) SDC_FILE=$(CHAN_SDC) \
	  $(OPENROAD) -no_init -no_splash -exit flow/ci_checks.tcl 2>&1 | tee $(CHAN)/ci_checks.log
	DESIGN=dcmp_chan CHECK_DB=$(CHAN)/place_global.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(CHAN)/check_floorplan.log

# Behavioral models
.PHONY: model
model:
	$(MAKE) -C model

.PHONY: clean
clean:
	rm -rf $(CHAN) $(TOP)

# Own sign-off scripts
include scripts/checks.mk
