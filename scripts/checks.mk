# Own sign-off checks

OWN_DIR ?= $(BUILD)/own
OWN_STAGE ?= final
OWN_THREADS ?= 4
STA ?= sta

# Flat timing and the clock schedule read the netlists and parasitics that
# signoff writes. With OWN_PARASITICS=estimate they read netlists and
# estimates written from the $(OWN_STAGE) databases instead, from their
# global routes where the databases hold them.
OWN_PARASITICS ?= extracted
export FLAT_SIGNOFF_DIR := $(SIGNOFF_OUT)
ifeq ($(OWN_PARASITICS),estimate)
OWN_FLAT_INPUTS := $(OWN_DIR)/flat_inputs
export FLAT_TOP_NETLIST := $(OWN_FLAT_INPUTS)/dcmp_top.v
export FLAT_CHAN_NETLIST := $(OWN_FLAT_INPUTS)/dcmp_chan.v
export FLAT_TOP_SPEF := $(OWN_FLAT_INPUTS)/dcmp_top.spef
export FLAT_CHAN_SPEF := $(OWN_FLAT_INPUTS)/dcmp_chan.spef
OWN_FLAT_DEPS := own-flat-inputs
endif

.PHONY: own-checks own-scan own-xcheck own-saturation own-shares own-flat own-clock own-flat-inputs
own-checks: own-scan own-xcheck own-saturation own-shares own-flat own-clock

# Scan shift through every chain
own-scan:
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/scan_shift_sim.py dcmp_chan --odb $(BUILD)/dcmp_chan/$(OWN_STAGE).odb \
	  --out $(OWN_DIR)/scan/dcmp_chan 2>&1 | tee $(OWN_DIR)/scan_dcmp_chan.log
	$(PYTHON) scripts/scan_shift_sim.py dcmp_top --odb $(BUILD)/dcmp_top/$(OWN_STAGE).odb \
	  --chan-odb $(BUILD)/dcmp_chan/$(OWN_STAGE).odb --out $(OWN_DIR)/scan/dcmp_top 2>&1 | tee $(OWN_DIR)/scan_dcmp_top.log

# Unknown control outputs after reset
own-xcheck:
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/xcheck_reset.py dcmp_chan --out $(OWN_DIR)/xcheck/dcmp_chan 2>&1 | tee $(OWN_DIR)/xcheck_dcmp_chan.log
	$(PYTHON) scripts/xcheck_reset.py dcmp_top --out $(OWN_DIR)/xcheck/dcmp_top 2>&1 | tee $(OWN_DIR)/xcheck_dcmp_top.log

# Error counter saturation on the RTL
# The run preloads the counter registers by name, so it has a bench of its own
# and never runs on a netlist.
SATURATION_DIR := $(OWN_DIR)/saturation
SATURATION_TB := tb/dcmp_tb_pkg.sv tb/dcmp_tb_host.sv tb/dcmp_tb_scoreboard.sv tb/dcmp_tb_axil.sv \
  tb/dcmp_tb_controller.sv tb/dcmp_tb.sv tb/dcmp_saturation_tb.sv
own-saturation:
	mkdir -p $(SATURATION_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(OWN_THREADS) --top-module dcmp_saturation_tb \
	  --Mdir $(SATURATION_DIR)/obj -o saturation -Itb \
	  rtl/models/*.sv scripts/xcheck/icg_model.sv $(call rtl_files,dcmp_top) $(SATURATION_TB) \
	  > $(SATURATION_DIR)/build.log 2>&1 || { tail -n 20 $(SATURATION_DIR)/build.log; exit 1; }
	$(SATURATION_DIR)/obj/saturation +verilator+seed+1 +test=saturation 2>&1 | tee $(SATURATION_DIR)/run.log
	grep -q '^BENCH PASS$$' $(SATURATION_DIR)/run.log
	! grep -q '^BENCH FAIL\|^ERROR\|%Error' $(SATURATION_DIR)/run.log

# Hold-buffer and SLVT shares, utilization and channels
own-shares:
	mkdir -p $(OWN_DIR)
	for level in dcmp_chan dcmp_top; do \
	  DESIGN=$$level SHARES_DB=$(BUILD)/$$level/$(OWN_STAGE).odb $(OPENROAD) -no_init -no_splash -exit \
	    scripts/cell_shares.tcl 2>&1 | tee $(OWN_DIR)/shares_$$level.log || status=1; \
	done; exit $${status:-0}

# Write netlists and estimated parasitics from the databases. The databases
# are read as they stand and never named as prerequisites, so that these
# checks cannot start a flow stage.
own-flat-inputs:
	mkdir -p $(OWN_FLAT_INPUTS)
	for level in dcmp_chan dcmp_top; do \
	  FLAT_DB=$(BUILD)/$$level/$(OWN_STAGE).odb FLAT_NETLIST=$(OWN_FLAT_INPUTS)/$$level.v \
	    FLAT_SPEF=$(OWN_FLAT_INPUTS)/$$level.spef FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/flat/estimate_inputs.tcl 2>&1 | \
	    tee $(OWN_FLAT_INPUTS)/$$level.log || exit 1; \
	done

# Flat timing, one session for each corner and mode
own-flat: $(OWN_FLAT_DEPS)
	mkdir -p $(OWN_DIR)/flat
	for corner in ss ff; do \
	  for mode in func shift; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(OWN_DIR)/flat FLAT_LIBERTY_DIR=$(OWN_DIR)/liberty FLOW_HOME=$(FLOW_HOME) \
	      $(if $(OWN_FLAT_INPUTS),FLAT_CLOCKS=ideal) \
	      $(STA) -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | \
	      tee $(OWN_DIR)/flat/flat_$${mode}_$$corner.log || status=1; \
	  done; \
	done; exit $${status:-0}

# Insertion delay and skew in func and shift, offsets, port registers and the skew schedule
own-clock: $(OWN_FLAT_DEPS)
	mkdir -p $(OWN_DIR)
	FLOW_HOME=$(FLOW_HOME) FLAT_LIBERTY_DIR=$(OWN_DIR)/liberty $(PYTHON) scripts/clock_schedule.py --out $(OWN_DIR)/clock \
	  --schedule $(OWN_DIR)/dcmp_top.skew_schedule.csv 2>&1 | tee $(OWN_DIR)/clock_schedule.log
