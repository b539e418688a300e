# Kyllini-DCMP implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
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
	@$$(STAMP) $$@ $$(call rtl_files,$(1)) flow/$(1)/config.mk constraints/$(1).func.sdc scripts/drop_block_parameters.py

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
	@$$(STAMP) $$@ $(4) flow/$(2).tcl flow/common.tcl flow/procs.tcl $(6) $$(wildcard flow/$(1)/*.tcl)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$$(NUM_CORES) FLOW_HOME=$$(FLOW_HOME) \
	  SDC_FILE=constraints/$(1).func.sdc $(5) \
	  $$(OPENROAD) -no_init -no_splash -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(3).log
endef

# Partition
CHAN := $(BUILD)/dcmp_chan
CHAN_SDC := constraints/dcmp_chan.func.sdc

$(eval $(call synthesis,dcmp_chan))
$(eval $(call stage,dcmp_chan,floorplan,floorplan,$(CHAN)/synth.v $(CHAN_SDC)))
$(eval $(call stage,dcmp_chan,pdn,pdn,$(CHAN)/floorplan.odb))
$(eval $(call stage,dcmp_chan,scan_swap,scan,$(CHAN)/pdn.odb))
$(eval $(call stage,dcmp_chan,place_global,place_global,$(CHAN)/scan.odb $(CHAN_SDC),,flow/scan_stitch.tcl))
$(eval $(call stage,dcmp_chan,place,placed,$(CHAN)/place_global.odb $(CHAN_SDC)))

.PHONY: synth-chan floorplan-chan pdn-chan scan-chan place-chan views-chan check-chan
synth-chan: $(CHAN)/synth.v
floorplan-chan: $(CHAN)/floorplan.odb
pdn-chan: $(CHAN)/pdn.odb
scan-chan: $(CHAN)/scan.odb
place-chan: $(CHAN)/placed.odb
check-chan: $(CHAN)/placed.odb
	DESIGN=dcmp_chan CHECK_DB=$(CHAN)/placed.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(CHAN)/check_floorplan.log

# Partition views: an abstract and one timing view per corner, each corner in
# a session of its own. The views' SDC drops set_driving_cell, which would
# otherwise be counted into every arc.
CHAN_VIEWS := $(CHAN)/dcmp_chan.lef $(CHAN)/dcmp_chan_ss.lib $(CHAN)/dcmp_chan_ff.lib
views-chan: $(CHAN_VIEWS)

$(CHAN)/views.sdc: $(CHAN_SDC)
	grep -v set_driving_cell $< > $@

$(CHAN)/views.stamp: $(CHAN)/placed.odb $(CHAN)/views.sdc FORCE
	@$(STAMP) $@ $(CHAN)/placed.odb $(CHAN)/views.sdc flow/abstract.tcl

$(CHAN)/dcmp_chan.lef: $(CHAN)/views.stamp
	DESIGN=dcmp_chan BUILD_DIR=$(CHAN) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) VIEW=lef \
	  SDC_FILE=$(CHAN)/views.sdc $(OPENROAD) -no_init -no_splash -exit flow/abstract.tcl 2>&1 | tee $(CHAN)/view_lef.log

$(CHAN)/view_tree.odb: $(CHAN)/views.stamp
	DESIGN=dcmp_chan BUILD_DIR=$(CHAN) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) VIEW=tree \
	  SDC_FILE=$(CHAN)/views.sdc $(OPENROAD) -no_init -no_splash -exit flow/abstract.tcl 2>&1 | tee $(CHAN)/view_tree.log

$(CHAN)/dcmp_chan_%.lib: $(CHAN)/view_tree.odb
	DESIGN=dcmp_chan BUILD_DIR=$(CHAN) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) VIEW=lib CORNER=$* \
	  SDC_FILE=$(CHAN)/views.sdc $(OPENROAD) -no_init -no_splash -exit flow/abstract.tcl 2>&1 | tee $(CHAN)/view_$*.log

# Top
TOP := $(BUILD)/dcmp_top
TOP_SDC := constraints/dcmp_top.func.sdc

$(eval $(call synthesis,dcmp_top,dcmp_chan))
$(eval $(call stage,dcmp_top,floorplan,floorplan,$(TOP)/synth.v $(TOP_SDC) $(CHAN_VIEWS)))
$(eval $(call stage,dcmp_top,pdn,pdn,$(TOP)/floorplan.odb))
$(eval $(call stage,dcmp_top,scan_swap,scan,$(TOP)/pdn.odb))
$(eval $(call stage,dcmp_top,place_global,place_global,$(TOP)/scan.odb $(TOP_SDC),,flow/scan_stitch.tcl))
$(eval $(call stage,dcmp_top,place,placed,$(TOP)/place_global.odb $(TOP_SDC)))

.PHONY: synth-top floorplan-top pdn-top scan-top place-top check-top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/placed.odb
check-top: $(TOP)/placed.odb
	DESIGN=dcmp_top CHECK_DB=$(TOP)/placed.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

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
