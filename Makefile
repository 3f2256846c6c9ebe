# Sembabule-MPT tracker, mpt_top on sky130hd

# Layout results repeat exactly only at one thread count, so it is fixed here.
THREADS = 6
TOP = mpt_top
BUILD = build/$(TOP)
LOGS = $(BUILD)/logs
FINAL = $(BUILD)/final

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
cts: $(STAGE_DIR)/cts.odb
route: $(STAGE_DIR)/route.odb
eco: $(STAGE_DIR)/eco.odb
gds: $(FINAL)/$(TOP).gds $(FINAL)/layout.png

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

# From the clock tree on, stages time both corners and take the layout tool's own settings.
LATE_INPUTS = flow/corners.tcl flow/extract.tcl flow/fill.tcl flow/memory_delays.tcl flow/clock_paths.tcl $(wildcard flow/cts_*.tcl) flow/pin_access.tcl $(TIMING_INPUTS) tools/tools.mk $(LAYOUT_SETTINGS)
$(eval $(call layout_stage,cts,$(STAGE_DIR)/place.odb $(LATE_INPUTS)))
$(eval $(call layout_stage,route,$(STAGE_DIR)/cts.odb $(LATE_INPUTS)))

# The ECO in three rounds, the first on the routed database (eco1), the others each on the
# one before (eco2, eco), each with the open antenna checker's findings on the DEF before it.
# With two, the shift delays of the last round left the stream's registers 0.155 ns short of
# setup, and a third took that to 0.042 ns (route-9's first build).
ECO_INPUTS = flow/eco.tcl $(LATE_INPUTS)
define eco_round
$(BUILD)/stamps/$(2): $(STAGE_DIR)/$(1).odb $(STAGE_DIR)/$(1)_antennas.rpt $(ECO_INPUTS) FORCE
	$$(call stamp,$$(LAYOUT_RUN) flow/eco.tcl $(1) $(2))

$(STAGE_DIR)/$(2).odb: LOG = $(LOGS)/$(2).log
$(STAGE_DIR)/$(2).odb: $(BUILD)/stamps/$(2)
	@mkdir -p $(LOGS) $(STAGE_DIR)
	ECO_FROM=$(1) ECO_TO=$(2) $$(LAYOUT_RUN) flow/eco.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/$(2).log; false; }
endef
$(eval $(call eco_round,route,eco1))
$(eval $(call eco_round,eco1,eco2))
$(eval $(call eco_round,eco2,eco))

# The open antenna checker on a routed DEF, whose findings the next ECO round protects
$(STAGE_DIR)/%_antennas.rpt: $(STAGE_DIR)/%.odb flow/antennas.tcl
	ANTENNA_DEF=$(STAGE_DIR)/$*.def ANTENNA_REPORT=$@ $(OPENROAD_RUN) flow/antennas.tcl > $(LOGS)/$*_antennas.log 2>&1 \
	  || { tail -20 $(LOGS)/$*_antennas.log; false; }

# GDS: the final DEF streamed with the cells' and the memory's layouts merged in, by the
# stock flow's own merge script, then pin shapes copied from datatype 16 to drawing (20),
# so that wires from the level above reach them. The technology file names its LEFs
# relative to the DEF's folder, or the vias are lost.
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
GDS_COMMAND = $(STREAM_RUN) $(FLOW_HOME)/util/def2stream.py flow/gds_pins.py
$(BUILD)/stamps/gds: $(STAGE_DIR)/eco.odb flow/gds_pins.py $(CELL_GDS) $(SRAM_GDS) FORCE
	$(call stamp,$(GDS_COMMAND))

$(FINAL)/$(TOP).gds: $(BUILD)/stamps/gds
	@mkdir -p $(FINAL) $(LOGS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sky130hd.lyt \
	  --output $(FINAL)/$(TOP).lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --reference-dir $(STAGE_DIR)
	$(STREAM_RUN) -rd design_name=$(TOP) -rd in_def=$(STAGE_DIR)/eco.def -rd in_files="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd seal_file="" -rd out_file=$(FINAL)/$(TOP)_merged.gds -rd tech_file=$(FINAL)/$(TOP).lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; false; }
	$(STREAM_RUN) -rd in_gds=$(FINAL)/$(TOP)_merged.gds -rd out_gds=$@ -r flow/gds_pins.py >> $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; false; }
	@grep -h "ERROR\|pin shapes" $(LOGS)/gds.log || true

# Picture of the routed layout
$(FINAL)/layout.png: $(BUILD)/stamps/gds flow/picture.tcl
	@mkdir -p $(FINAL)
	PICTURE_DEF=$(STAGE_DIR)/eco.def PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; false; }

# Hand-off views of the routed block for the chip level: the GDS, a LEF abstract, Liberty
# models in every mode at ss, tt and ff, the netlist with and without supplies, the
# parasitics and the constraints of each mode. The slow and fast parasitics are the ECO
# stage's own, and the typical ones are extracted here with the kit's nominal rules.
HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS = 4
HANDOFF_MODES = rate_a rate_b shift
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) $(HANDOFF_LIBS)
.PHONY: views

# The views follow the routed database and the GDS, which are brought up to date first.
# With HANDOFF_COPY=1 a copy of the results alone (layout/eco.*, final/ and views/, without
# the stamps) is taken as it stands, so that no stage runs again there.
ifneq ($(HANDOFF_COPY),1)
HANDOFF_LAYOUT = $(STAGE_DIR)/eco.odb
HANDOFF_GDS = $(FINAL)/$(TOP).gds
views: gds
endif

$(HANDOFF)/%: private THREADS = $(HANDOFF_THREADS)

$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $(FINAL)/$(TOP).gds $@

$(HANDOFF)/$(TOP).lef: private LOG = $(LOGS)/handoff_abstract.log
$(HANDOFF)/$(TOP).lef: $(HANDOFF_LAYOUT) flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	ABSTRACT_LEF=$@ $(LAYOUT_RUN) flow/handoff_abstract.tcl > /dev/null 2>&1 || { tail -20 $(LOG); false; }
	@grep -h "^abstract:" $(LOG)

$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v: private LOG = $(LOGS)/handoff_netlist.log
$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v &: $(HANDOFF_LAYOUT) flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	NETLIST_OUT=$(HANDOFF)/$(TOP).v NETLIST_PG_OUT=$(HANDOFF)/$(TOP)_pg.v $(LAYOUT_RUN) flow/handoff_netlist.tcl \
	  > /dev/null 2>&1 || { tail -20 $(LOG); false; }

# Parasitics at each corner
$(HANDOFF)/$(TOP)_ss_100C_1v60.spef: $(STAGE_DIR)/eco_slow.spef $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	cp $(STAGE_DIR)/eco_slow.spef $@

$(HANDOFF)/$(TOP)_ff_n40C_1v95.spef: $(STAGE_DIR)/eco_fast.spef $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	cp $(STAGE_DIR)/eco_fast.spef $@

$(HANDOFF)/$(TOP)_tt_025C_1v80.spef: private LOG = $(LOGS)/handoff_extract.log
$(HANDOFF)/$(TOP)_tt_025C_1v80.spef: $(HANDOFF_LAYOUT) flow/handoff_extract.tcl
	@mkdir -p $(@D) $(LOGS)
	EXTRACT_SPEF=$@ $(LAYOUT_RUN) flow/handoff_extract.tcl > /dev/null 2>&1 || { tail -20 $(LOG); false; }

# Constraints of each mode as signed off, which times the routed block with propagated clocks
$(HANDOFF)/$(TOP)_%.sdc: constraints/common.sdc constraints/%.sdc
	@mkdir -p $(@D)
	{ for sdc in $^; do echo "# $$sdc"; cat $$sdc; echo; done; echo "set_propagated_clock [all_clocks]"; } > $@

# Timing models, one session for each mode and corner
define handoff_model
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: private LOG = $(LOGS)/handoff_$(1)_$(2).log
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF_LAYOUT) $(SRAM_LIB) constraints/common.sdc \
  constraints/$(1).sdc flow/handoff_model.tcl
	@mkdir -p $$(@D) $(LOGS)
	MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_SPEF=$$< MODEL_LIB=$$@ $$(LAYOUT_RUN) flow/handoff_model.tcl \
	  > /dev/null 2>&1 || { tail -20 $$(LOG); false; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Every view must be written and not empty, and the abstract and the models must read back.
views: private THREADS = $(HANDOFF_THREADS)
views: private LOG = $(LOGS)/handoff_check.log
views: $(HANDOFF_VIEWS)
	@status=0; for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "view not written: $$view"; status=1; }; done; \
	  exit $$status
	@CHECK_LEF=$(HANDOFF)/$(TOP).lef CHECK_LIBS="$(HANDOFF_LIBS)" $(OPENROAD_RUN) flow/handoff_check.tcl > $(LOG) 2>&1 \
	  || { grep -h "^FAIL\|Error\|ERROR" $(LOG); false; }
	@grep -h "^abstract:\|^pass\|^FAIL" $(LOG)

# Clock tree targets: insertion and skew of clk_core in both rates, and the read margin of
# every memory, on the DEF of CLOCK_STAGE
CLOCK_STAGE = eco
.PHONY: cts route eco gds check-clocks
check-clocks: $(STAGE_DIR)/$(CLOCK_STAGE).odb
	@LAYOUT=$(STAGE_DIR)/$(CLOCK_STAGE).def $(OPENROAD_RUN) scripts/check_clock_tree.tcl > $(LOGS)/check_clocks.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^license" $(LOGS)/check_clocks.log; exit $$status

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

# The switch's test with every asynchronous reset delayed at random by up to 6 ns, as the
# layout's reset nets arrive apart, over ten seeds. It runs outside CI, in make signoff.
.PHONY: switch-skew
switch-skew:
	tb/run_clock_switch.sh skew 1

test-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/function

test: test-model test-units test-switch test-bench

# Survivors of the sign-off's mutant check, each proved equivalent to the RTL or killed
# again by a unit testbench, on at most two threads
.PHONY: mutant-proofs
mutant-proofs:
	tests/mutants/run.sh

# Constraints and taps on the placed design, in every mode and corner
early: $(STAGE_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(STAGE_DIR)/place.def --out build/signoff/early

# The routed database against the gate of continuous integration, in every mode: misses
# that signoff/pending does not list fail it.
ROUTE_MODES = rate_a rate_b shift
.PHONY: check-route
check-route: LOG = $(LOGS)/check_route.log
check-route: $(STAGE_DIR)/eco.odb scripts/check_route.tcl signoff/pending $(TIMING_INPUTS)
	@status=0; for mode in $(ROUTE_MODES); do \
	  CHECK_MODE=$$mode $(LAYOUT_RUN) scripts/check_route.tcl > $(LOGS)/check_route_$$mode.out 2>&1 || status=1; \
	  grep -h "^pass \|^listed \|^FAIL \|misses not listed\|ERROR" $(LOGS)/check_route_$$mode.out || status=1; \
	done; exit $$status

# Everything that continuous integration runs: the tests, the flow through detailed routing
# and its ECO, the floorplan and routing gates, the early sign-off on the placed design, and
# equivalence of the synthesized and the routed netlist with the RTL
ci: test eco check check-route early equivalence

# Checks on the netlists: equivalence with the RTL, scan shift, outputs after reset from X,
# and the clock switch's own test on its gates. They take the netlist of CHECK_STAGE and
# run on at most four threads, beside layout runs.
CHECK_STAGE = eco
CHECK_NETLIST = $(BUILD)/netlists/$(CHECK_STAGE).v
CHECK_THREADS = 4
.PHONY: equivalence scan-sim xcheck switch-netlist

$(BUILD)/netlists/%.v: private THREADS = $(CHECK_THREADS)
$(BUILD)/netlists/%.v: private LOG = $(LOGS)/netlist_$*.log
$(BUILD)/netlists/%.v: $(STAGE_DIR)/%.odb flow/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) flow/netlist.tcl > /dev/null 2>&1 || { tail -20 $(LOG); false; }

equivalence: $(NETLIST) $(CHECK_NETLIST)
	THREADS=$(CHECK_THREADS) RTL="$(RTL)" tools/equivalence.sh $(BUILD)/equivalence synth=$(NETLIST) $(CHECK_STAGE)=$(CHECK_NETLIST)

scan-sim: $(CHECK_NETLIST)
	tb/run_netlist.sh scan_shift $(CHECK_NETLIST)

xcheck: $(CHECK_NETLIST)
	tb/run_netlist.sh xcheck $(CHECK_NETLIST)

# Delays of the routed block at the slow and the fast corner, in the constraints of rate A
SDF_CORNERS = ss_100C_1v60 ff_n40C_1v95
SWITCH_SDF = $(foreach corner,$(SDF_CORNERS),$(BUILD)/netlists/eco_$(corner).sdf)

define sdf_corner
$(BUILD)/netlists/eco_$(1).sdf: private THREADS = $(CHECK_THREADS)
$(BUILD)/netlists/eco_$(1).sdf: private LOG = $(LOGS)/sdf_$(1).log
$(BUILD)/netlists/eco_$(1).sdf: $(STAGE_DIR)/eco.odb $(STAGE_DIR)/eco_$(2).spef flow/sdf.tcl $(SDC) $(SRAM_LIB)
	@mkdir -p $$(@D) $(LOGS)
	SDF_CORNER=$(1) SDF_SPEF=$(STAGE_DIR)/eco_$(2).spef SDF_OUT=$$@ $$(LAYOUT_RUN) flow/sdf.tcl > /dev/null 2>&1 \
	  || { tail -20 $$(LOG); false; }
endef
$(eval $(call sdf_corner,ss_100C_1v60,slow))
$(eval $(call sdf_corner,ff_n40C_1v95,fast))

# The switch's test on its gates without delays, then on the routed netlist with the slowest
# delays of the slow corner and the fastest of the fast one. Each case runs even when one
# before it fails.
switch-netlist: $(CHECK_NETLIST) $(BUILD)/netlists/eco.v $(SWITCH_SDF)
	@status=0; \
	tb/run_netlist.sh clock_switch $(CHECK_NETLIST) || status=1; \
	tb/run_netlist.sh clock_switch_sdf $(BUILD)/netlists/eco.v $(BUILD)/netlists/eco_ss_100C_1v60.sdf max || status=1; \
	tb/run_netlist.sh clock_switch_sdf $(BUILD)/netlists/eco.v $(BUILD)/netlists/eco_ff_n40C_1v95.sdf min || status=1; \
	exit $$status

# The whole sign-off, outside CI: every stage to GDS, the sign-off command with its record
# in runs/, and every own check, each run even when one before it fails
# Worst slack of each port budget, on the sign-off's own layout and parasitics
.PHONY: port-budgets
port-budgets:
	@SIGNOFF_OUT=build/signoff/$(TOP) $(OPENROAD_RUN) scripts/port_budgets.tcl > $(LOGS)/port_budgets.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^license" $(LOGS)/port_budgets.log; exit $$status

OWN_CHECKS = check check-route check-clocks scan-sim xcheck switch-skew switch-netlist equivalence
.PHONY: signoff
signoff: gds
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) --record || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status
