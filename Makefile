# Sembabule-MPT tracker, mpt_top on sky130hd

THREADS = 8
TOP = mpt_top
BUILD = build/$(TOP)
LOGS = $(BUILD)/logs

include tools/tools.mk

PLATFORM = $(FLOW_HOME)/platforms/sky130hd
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/common.sdc constraints/rate_a.sdc

export THREADS
export TECH_LEF = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF = $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export SRAM_LEF = $(BUILD)/views/$(SRAM).lef
export SRAM_LIB = $(BUILD)/views/$(SRAM).lib
export NETLIST = $(BUILD)/synth/$(TOP).v
export STAGE_DIR = $(BUILD)/layout

# Stages run one at a time, since the machine is shared.
.NOTPARALLEL:
.PHONY: all synth floorplan pdn scan place check clean FORCE test test-model test-units test-switch test-bench early ci

all: place

synth: $(NETLIST)
floorplan: $(STAGE_DIR)/floorplan.odb
pdn: $(STAGE_DIR)/pdn.odb
scan: $(STAGE_DIR)/scan.odb
place: $(STAGE_DIR)/place.odb

# A stage reruns only when the content of its inputs or its command changes. Each stamp holds
# a hash of both and is rewritten only when that hash changes, so the new file dates of a
# fresh checkout start nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time views of the memory. Its Liberty limits address and mask slew to 0.04 ns, which no
# cell meets and which stops repair, so the copy drops that limit and the SDC sets one.
# Its LEF has no antenna figures, so each input gets a gate area that antenna repair can see.
$(SRAM_LIB): $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_VIEWS)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Synthesis: a flat pass for the layout, and a pass that keeps the units apart to count their cells
SYNTH_COMMAND = $(SYNTH_RUN) $(BUILD)/synth
$(BUILD)/stamps/synth: $(RTL) $(SDC) tools/synth.tcl $(SRAM_LIB) FORCE
	$(call stamp,$(SYNTH_COMMAND))

$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(LOGS)
	$(SYNTH_COMMAND) flat $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; false; }
	$(SYNTH_COMMAND) units $(RTL) > $(LOGS)/synth_units.log 2>&1 || { tail -20 $(LOGS)/synth_units.log; false; }
	@grep -h "FLOW-040" $(LOGS)/synth.log
	@cat $(BUILD)/synth/units.count.rpt

# Layout stages, each from the database of the one before
define layout_stage
$(BUILD)/stamps/$(1): $(2) flow/$(1).tcl FORCE
	$$(call stamp,$$(LAYOUT_RUN) flow/$(1).tcl)

$(STAGE_DIR)/$(1).odb: LOG = $(LOGS)/$(1).log
$(STAGE_DIR)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(LOGS) $(STAGE_DIR)
	$$(LAYOUT_RUN) flow/$(1).tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/$(1).log; false; }
endef

TIMING_INPUTS = flow/views.tcl $(SDC) $(SRAM_LIB)
$(eval $(call layout_stage,floorplan,$(NETLIST) $(SRAM_LEF) $(TIMING_INPUTS)))
$(eval $(call layout_stage,pdn,$(STAGE_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan,$(STAGE_DIR)/pdn.odb))
$(eval $(call layout_stage,place,$(STAGE_DIR)/scan.odb flow/stitch.tcl $(TIMING_INPUTS)))

# Floorplan targets on the placed design
check: $(STAGE_DIR)/place.odb
	python3 scripts/check_floorplan.py $(STAGE_DIR)/place.def --lef $(CELL_LEF) $(SRAM_LEF) --flow flow --chains

clean:
	rm -rf $(BUILD)

# Tests. The model's self-tests, every unit testbench, the clock switch's own test and the
# top-level testbench, which the sign-off command runs together with its lock and design checks.
PYTHON = /usr/bin/python3

test-model:
	$(PYTHON) model/mpt_fft.py
	$(PYTHON) model/mpt_model.py --self-test

test-units:
	tb/unit/run.sh

test-switch:
	tb/run_clock_switch.sh sim 1

test-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/function

test: test-model test-units test-switch test-bench

# Constraints and taps on the placed design, in every mode and corner
early: $(STAGE_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(STAGE_DIR)/place.def --out build/signoff/early

# Everything that continuous integration runs
ci: test place check early

