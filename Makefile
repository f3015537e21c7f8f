SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := rbf_slice
BUILD ?= build/flow
FLOW_MODE ?= full
THREADS := 8
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
RTL_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv 2>/dev/null; fi)

FLOW_COMMON := flow/open.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
OPENROAD := openroad -exit -no_init -threads $(THREADS)
export BUILD_DIR = $(BUILD)
export FLOW_MODE

.PHONY: all synth scan floorplan pins grid global_place chains place audit report check-floorplan \
	check-floorplan-bad early picture rtl-equiv rtl-equiv-bad cts global_route detail_route final gds clock-report clock-report-bad macro-controls macro-controls-bad frozen-compare frozen-compare-bad pin-compare pin-compare-bad pin-reference power-breakdown power-breakdown-bad sim-netlist scan-sim scan-sim-bad reset-sim reset-sim-bad latency latency-bad views clock-balance signoff ci-place ci-physical ci-function ci FORCE
all: place

# A stage reruns when the hash of its inputs changes. The hash file is rewritten only
# then, so its date moves with the content and not with the inputs' dates. Of the
# settings only the kit and the sections that the stage reads count.
SECTIONS := kit|synthesis|scan replacement|floorplan|pins|power grid|routing layers|placement|clock tree|routing
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "mode $(FLOW_MODE)"; sha256sum $(1); \
		awk -v want='^# (kit|$(2))$$' '/^# ($(SECTIONS))$$/ {keep = $$0 ~ want} keep' flow/settings.tcl | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,flow/synth.tcl $(RTL_FILES),synthesis)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synthesis: no rtl files"; exit 1; }
	RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	@tail -n 4 $(BUILD)/synth/cells.rpt

# physical stages, each from the previous stage's database
define stage
$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	$$(call hash_inputs,$(FLOW_COMMON) flow/$(1).tcl $(3) $(2),$(4))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	@rm -f $$@
	$(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -E '^[a-z ]+: ' $(BUILD)/$(1)/$(1).log || true

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef

$(eval $(call stage,scan,$(BUILD)/synth/$(DESIGN).v,,scan replacement))
$(eval $(call stage,floorplan,$(BUILD)/scan/$(DESIGN).odb,,floorplan))
$(eval $(call stage,pins,$(BUILD)/floorplan/$(DESIGN).odb,,floorplan|pins))
$(eval $(call stage,grid,$(BUILD)/pins/$(DESIGN).odb,,power grid))
$(eval $(call stage,global_place,$(BUILD)/grid/$(DESIGN).odb,flow/wire_rc.tcl $(CONSTRAINTS),routing layers|placement))
$(eval $(call stage,chains,$(BUILD)/global_place/$(DESIGN).odb,,scan replacement))
$(eval $(call stage,place,$(BUILD)/chains/$(DESIGN).odb,flow/wire_rc.tcl $(CONSTRAINTS),routing layers|placement))
$(eval $(call stage,cts,$(BUILD)/place/$(DESIGN).odb,flow/wire_rc.tcl flow/wire_rc_fast.tcl flow/clock_rc.tcl $(CONSTRAINTS),routing layers|placement|clock tree))
$(eval $(call stage,global_route,$(BUILD)/cts/$(DESIGN).odb,flow/wire_rc.tcl flow/wire_rc_fast.tcl $(CONSTRAINTS),routing layers|placement|clock tree|routing))
$(eval $(call stage,detail_route,$(BUILD)/global_route/$(DESIGN).odb,,routing layers|routing))

# the database, DEF and netlist that sign-off reads, and the GDS streamed from them
$(BUILD)/final/inputs.sha: $(BUILD)/detail_route/$(DESIGN).odb FORCE
	$(call hash_inputs,$(FLOW_COMMON) flow/finish.tcl $(BUILD)/detail_route/$(DESIGN).odb,routing)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	@rm -f $@
	$(OPENROAD) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 || { tail -n 20 $(BUILD)/final/finish.log; exit 1; }

# the GDS of a final folder, streamed from its DEF
define stream
	$$PYTHON_EXE -c 'import sys, runpy; sys.argv = ["stream"]; runpy.run_path("flow/stream.py", init_globals={"def_file": "$(1)/$(DESIGN).def", "gds_file": "$(1)/$(DESIGN).gds", "design": "$(DESIGN)"})' \
		2>&1 | tee $(1)/stream.log | grep '^stream'
endef

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/stream.py
	$(call stream,$(BUILD)/final)

final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

synth: $(BUILD)/synth/$(DESIGN).v

# Revisions. Each starts from the routed base of this build, not from an earlier one, and
# has its patched tree, the synthesis of its RTL for the equivalence proof, and its ECO
# stage. Their rules exist only in a build of the base folder.
BASE := build/flow
REVISIONS := eco1 eco2
revision_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/rbf_slice_$(1).json"))["files"]))')

define revision
build/$(1)/synth/inputs.sha: FORCE
	$$(MAKE) --no-print-directory revision-tree REVISION=$(1)
	$$(call hash_inputs,flow/synth.tcl $(call revision_files,$(1)),synthesis)

build/$(1)/synth/$(DESIGN).v: build/$(1)/synth/inputs.sha
	BUILD_DIR=build/$(1) RTL_FILES="$(call revision_files,$(1))" yosys -q -l build/$(1)/synth/synth.log -c flow/synth.tcl
	@tail -n 4 build/$(1)/synth/cells.rpt

build/$(1)/final/inputs.sha: $(BASE)/final/$(DESIGN).odb build/$(1)/synth/$(DESIGN).v FORCE
	$$(call hash_inputs,$(FLOW_COMMON) flow/eco.tcl flow/$(1).tcl $(BASE)/final/$(DESIGN).odb,routing)

build/$(1)/final/$(DESIGN).odb: build/$(1)/final/inputs.sha
	@rm -f $$@
	BUILD_DIR=build/$(1) START_DB=$(BASE)/final/$(DESIGN).odb $(OPENROAD) flow/$(1).tcl > build/$(1)/final/$(1).log 2>&1 \
		|| { tail -n 20 build/$(1)/final/$(1).log; exit 1; }
	@grep '^eco' build/$(1)/final/$(1).log

build/$(1)/final/$(DESIGN).gds: build/$(1)/final/$(DESIGN).odb flow/stream.py
	$$(call stream,build/$(1)/final)

$(1): build/$(1)/final/$(DESIGN).gds
endef

ifeq ($(BUILD),$(BASE))
$(foreach name,$(REVISIONS),$(eval $(call revision,$(name))))
endif

# Trial stage, not part of the release build: the clock balance on extracted wires as an
# ECO on the routed base (flow/clock_balance.tcl), to GDS in build/balance/final/.
build/balance/final/inputs.sha: $(BASE)/final/$(DESIGN).odb FORCE
	$(call hash_inputs,$(FLOW_COMMON) flow/eco.tcl flow/clock_balance.tcl $(BASE)/final/$(DESIGN).odb,clock tree|routing)

build/balance/final/$(DESIGN).odb: build/balance/final/inputs.sha
	@rm -f $@
	BUILD_DIR=build/balance START_DB=$(BASE)/final/$(DESIGN).odb $(OPENROAD) flow/clock_balance.tcl > build/balance/final/clock_balance.log 2>&1 \
		|| { tail -n 20 build/balance/final/clock_balance.log; exit 1; }
	@grep -E '^(balance|eco): [a-z0-9]' build/balance/final/clock_balance.log | grep -v ' buffers$$' || true

build/balance/final/$(DESIGN).gds: build/balance/final/$(DESIGN).odb flow/stream.py
	$(call stream,build/balance/final)

clock-balance: build/balance/final/$(DESIGN).gds

# the flow's own gates on the last database: constraints in both modes, macros, supplies
AUDIT_STAGE ?= place
audit:
	for mode in func shift; do \
		STAGE=$(AUDIT_STAGE) MODE=$$mode $(OPENROAD) flow/audit.tcl > $(BUILD)/$(AUDIT_STAGE)/audit_$$mode.log 2>&1 \
			|| { grep -E '^audit|Warning|ERROR|  ' $(BUILD)/$(AUDIT_STAGE)/audit_$$mode.log | head -40; exit 1; }; \
		grep '^audit' $(BUILD)/$(AUDIT_STAGE)/audit_$$mode.log; \
	done
	comm -12 <(sort $(BUILD)/$(AUDIT_STAGE)/untimed_func.txt) <(sort $(BUILD)/$(AUDIT_STAGE)/untimed_shift.txt) \
		> $(BUILD)/$(AUDIT_STAGE)/untimed.txt
	@echo "audit: $$(wc -l < $(BUILD)/$(AUDIT_STAGE)/untimed_func.txt) endpoints untimed in func, $$(wc -l < $(BUILD)/$(AUDIT_STAGE)/untimed_shift.txt) in shift, $$(wc -l < $(BUILD)/$(AUDIT_STAGE)/untimed.txt) in both"
	@test ! -s $(BUILD)/$(AUDIT_STAGE)/untimed.txt || { head $(BUILD)/$(AUDIT_STAGE)/untimed.txt; exit 1; }

report:
	for mode in func shift; do \
		STAGE=$(AUDIT_STAGE) MODE=$$mode $(OPENROAD) flow/report.tcl > $(BUILD)/$(AUDIT_STAGE)/timing_$$mode.rpt 2>&1; \
		grep '^report:' $(BUILD)/$(AUDIT_STAGE)/timing_$$mode.rpt; \
	done

# The start utilization is judged on the floorplan, which a revision keeps from the base.
revision_build = $(filter $(addprefix build/,$(REVISIONS)),$(BUILD))
FLOORPLAN_BUILD ?= $(if $(revision_build),$(BASE),$(BUILD))
check-floorplan:
	BUILD_DIR=$(FLOORPLAN_BUILD) STAGE=floorplan ITEMS=utilization SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(BUILD)/$(AUDIT_STAGE)/check_floorplan_start.log | grep -E '^(check|FAIL|PASS)'
	STAGE=$(AUDIT_STAGE) SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(BUILD)/$(AUDIT_STAGE)/check_floorplan.log | grep -E '^(check|FAIL|PASS)'

# each bad case must make the check fail
check-floorplan-bad:
	for case in tests/cases/floorplan_*.tcl; do \
		log=$(BUILD)/$(AUDIT_STAGE)/check_$$(basename $$case .tcl).log; \
		if STAGE=$(AUDIT_STAGE) SETTINGS=flow/settings.tcl CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; \
		fi; \
		grep -q '^check: [1-9]' $$log || { echo "$$case: the check did not finish"; tail -n 5 $$log; exit 1; }; \
		grep '^FAIL' $$log | sed "s|^|$$case: |"; \
	done

# Skew, insertion delay, port registers and SRAM clock lead, one corner a session, on the
# placement estimate or, with CLOCK_SPEF_DIR, on the SPEF that sign-off extracted. Leaves at
# the eco sites are held to 6 sinks on the base and to the kit's 8 in a revision's folder.
CLOCK_STAGE ?= cts
CLOCK_SPEF_DIR ?=
ECO_LEAF_LIMIT ?= $(if $(revision_build),8,6)
clock_spef = $(if $(CLOCK_SPEF_DIR),$$(ls $(CLOCK_SPEF_DIR)/$(1)_*.spef))
clock-report:
	status=0; \
	for corner in slow fast; do \
		spef=$(call clock_spef,$${corner}); \
		STAGE=$(CLOCK_STAGE) CORNER=$$corner SPEF=$$spef ECO_LEAF_LIMIT=$(ECO_LEAF_LIMIT) $(OPENROAD) scripts/clock_report.tcl 2>&1 \
			| tee $(BUILD)/$(CLOCK_STAGE)/clock_report_$$corner.log | grep -E '^(clock|FAIL)' || status=1; \
	done; \
	exit $$status

# each case at the slow corner, with the failure it must give
clock-report-bad:
	for run in "clock_sram_on_leaf $(ECO_LEAF_LIMIT) leads" "clock_eco_leaf_7 6 eco.site" "clock_eco_leaf_9 8 eco.site"; do \
		set -- $$run; \
		case=tests/cases/$$1.tcl; \
		log=$(BUILD)/$(CLOCK_STAGE)/$$1.log; \
		spef=$(call clock_spef,slow); \
		if STAGE=$(CLOCK_STAGE) CORNER=slow SPEF=$$spef ECO_LEAF_LIMIT=$$2 CASE=$$case $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1; then \
			echo "$$case: the report passed a bad input"; exit 1; \
		fi; \
		grep -q '^clock: [1-9][0-9]* failures' $$log || { echo "$$case: the report did not finish"; tail -n 5 $$log; exit 1; }; \
		grep -q "^FAIL.*$$3" $$log || { echo "$$case: the report failed for another reason"; grep '^FAIL' $$log; exit 1; }; \
		grep "^FAIL.*$$3" $$log | sed "s|^|$$case, eco leaf limit $$2: |"; \
	done

# Every chain shifts a random pattern to scan_out in a four-state simulation of the
# netlist. The run-time copy of the kit's cell models gives Q a delay of 0.1 ns, because
# with none the flops behind later clock buffers take the new value of their neighbour.
SIM_STAGE ?= final
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
sim-netlist:
	@mkdir -p $(BUILD)/scan_sim
	SETTINGS=flow/settings.tcl DATABASE=$(BUILD)/$(SIM_STAGE)/$(DESIGN).odb OUT=$(BUILD)/scan_sim $(OPENROAD) \
		scripts/scan_chains.tcl 2>&1 | tee $(BUILD)/scan_sim/chains.log | grep -E '^scan|rror'
	sed -E 's/^(\s*)buf \(Q, int_fwire_IQ\);/\1buf #0.1 (Q, int_fwire_IQ);/' \
		$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(BUILD)/scan_sim/cells.v

scan-sim: sim-netlist
	iverilog -g2012 -I $(BUILD)/scan_sim -o $(BUILD)/scan_sim/scan_shift.vvp scripts/scan_shift_tb.sv \
		$(BUILD)/scan_sim/$(DESIGN).v $(BUILD)/scan_sim/cells.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
		$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2>&1 | grep -v 'sorry: ifnone' || true
	vvp -n $(BUILD)/scan_sim/scan_shift.vvp | tee $(BUILD)/scan_sim/sim.log | grep -E '^scan|FATAL|Error'
	grep -q '^scan: PASS' $(BUILD)/scan_sim/sim.log

scan-sim-bad:
	$(MAKE) BUILD=$(BUILD) SIM_STAGE=$(SIM_STAGE) scan-sim CASE=tests/cases/scan_enable_cut.tcl > $(BUILD)/scan_sim_bad.log 2>&1 \
		&& { echo "scan-sim passed a broken chain"; exit 1; } || grep -E '^scan: (FAIL|chain [0-9]+, cycle)' $(BUILD)/scan_sim_bad.log | head -3

# psum_out_valid and reg_ack known from the first clock of a reset on, in four states
reset-sim: sim-netlist
	iverilog -g2012 -o $(BUILD)/scan_sim/reset.vvp scripts/reset_tb.sv \
		$(BUILD)/scan_sim/$(DESIGN).v $(BUILD)/scan_sim/cells.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
		$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2>&1 | grep -v 'sorry: ifnone' || true
	vvp -n $(BUILD)/scan_sim/reset.vvp | tee $(BUILD)/scan_sim/reset.log | grep -E '^reset|FATAL|Error'
	grep -q '^reset: PASS' $(BUILD)/scan_sim/reset.log

reset-sim-bad:
	$(MAKE) BUILD=$(BUILD) SIM_STAGE=$(SIM_STAGE) reset-sim CASE=tests/cases/reset_cut.tcl > $(BUILD)/reset_sim_bad.log 2>&1 \
		&& { echo "reset-sim passed an output without reset"; exit 1; } || grep -E '^reset: ' $(BUILD)/reset_sim_bad.log | head -3

# the SRAM enable, write and read pins from registers without an asynchronous clear or set
macro-controls:
	SETTINGS=flow/settings.tcl DATABASE=$(BUILD)/$(AUDIT_STAGE)/$(DESIGN).odb $(OPENROAD) scripts/macro_controls.tcl \
		2>&1 | tee $(BUILD)/$(AUDIT_STAGE)/macro_controls.log | grep -E '^(check|FAIL|PASS)'

macro-controls-bad:
	log=$(BUILD)/$(AUDIT_STAGE)/macro_controls_bad.log; \
	if SETTINGS=flow/settings.tcl DATABASE=$(BUILD)/$(AUDIT_STAGE)/$(DESIGN).odb CASE=tests/cases/macro_control_async.tcl \
		$(OPENROAD) scripts/macro_controls.tcl > $$log 2>&1; then \
		echo "macro-controls passed an SRAM control with an asynchronous clear"; exit 1; \
	fi; \
	grep -q '^check: [1-9][0-9]* failures' $$log || { echo "macro-controls did not finish"; tail -n 5 $$log; exit 1; }; \
	grep '^FAIL' $$log | head -n 3 | sed 's|^|tests/cases/macro_control_async.tcl: |'

# registers on every path from psum_in to psum_out, at most four
latency:
	SETTINGS=flow/settings.tcl DATABASE=$(BUILD)/$(SIM_STAGE)/$(DESIGN).odb $(OPENROAD) scripts/psum_latency.tcl \
		2>&1 | tee $(BUILD)/$(SIM_STAGE)/latency.log | grep -E '^(latency|FAIL)'

# An extra stage must fail, alone and beside a flag that holds itself. The flag alone lies
# off the path to psum_out and must pass.
latency-bad:
	for cases in latency_extra_stage "latency_flag_loop latency_extra_stage"; do \
		log=$(BUILD)/$(SIM_STAGE)/$$(echo $$cases | tr ' ' '+').log; \
		if SETTINGS=flow/settings.tcl DATABASE=$(BUILD)/$(SIM_STAGE)/$(DESIGN).odb CASE="$$(printf 'tests/cases/%s.tcl ' $$cases)" \
			$(OPENROAD) scripts/psum_latency.tcl > $$log 2>&1; then \
			echo "latency passed an extra stage ($$cases)"; exit 1; \
		fi; \
		grep -q '^latency: [1-9][0-9]* failures' $$log || { echo "latency did not finish ($$cases)"; tail -n 5 $$log; exit 1; }; \
		grep '^FAIL' $$log | head -3 | sed "s|^|$$cases: |"; \
	done
	SETTINGS=flow/settings.tcl DATABASE=$(BUILD)/$(SIM_STAGE)/$(DESIGN).odb CASE=tests/cases/latency_flag_loop.tcl \
		$(OPENROAD) scripts/psum_latency.tcl 2>&1 | tee $(BUILD)/$(SIM_STAGE)/latency_flag_loop.log | grep -E '^(latency|FAIL)' \
		| sed 's|^|latency_flag_loop: |'

# SRAM placement and the grid below TopMetal1 of a revision against the base it started from
START ?= build/flow/final/$(DESIGN).odb
FINAL ?= $(BUILD)/final/$(DESIGN).odb
frozen-compare:
	START=$(START) FINAL=$(FINAL) $(OPENROAD) scripts/frozen_compare.tcl 2>&1 \
		| tee $(BUILD)/final/frozen_compare.log | grep -E '^(frozen|FAIL)'

# each case changes the start database in memory and must fail against the start itself
frozen-compare-bad:
	for case in tests/cases/frozen_*.tcl; do \
		log=$(BUILD)/final/$$(basename $$case .tcl).log; \
		if START=$(START) FINAL=$(START) CASE=$$case $(OPENROAD) scripts/frozen_compare.tcl > $$log 2>&1; then \
			echo "$$case: the compare passed a bad input"; exit 1; \
		fi; \
		grep -q '^frozen: [1-9][0-9]* differences' $$log || { echo "$$case: the compare did not finish"; tail -n 5 $$log; exit 1; }; \
		grep '^FAIL' $$log | sed "s|^|$$case: |"; \
	done

# Outline, pins, pin order and SRAM places of a routed database against those of release
# 1.1, which every later base keeps. The reference is written once from release 1.1's own
# build (make pin-reference BUILD=<that build> SOURCE=<its commit>).
PIN_REFERENCE := tests/cases/pins_release_1.1.txt
pin-compare:
	DATABASE=$(BUILD)/final/$(DESIGN).odb REFERENCE=$(PIN_REFERENCE) $(OPENROAD) scripts/pin_compare.tcl 2>&1 \
		| tee $(BUILD)/final/pin_compare.log | grep -E '^(pins|FAIL)'

pin-reference:
	@test -n "$(SOURCE)" || { echo "pin-reference: name the build's commit in SOURCE"; exit 1; }
	DATABASE=$(BUILD)/final/$(DESIGN).odb WRITE=$(PIN_REFERENCE) SOURCE="$(SOURCE)" $(OPENROAD) scripts/pin_compare.tcl \
		2>&1 | grep -E '^pins'

# one pin moved by a track in memory must fail the compare
pin-compare-bad:
	if DATABASE=$(BUILD)/final/$(DESIGN).odb REFERENCE=$(PIN_REFERENCE) CASE=tests/cases/pins_moved.tcl $(OPENROAD) \
		scripts/pin_compare.tcl > $(BUILD)/final/pins_moved.log 2>&1; then \
		echo "tests/cases/pins_moved.tcl: the compare passed a moved pin"; exit 1; \
	fi
	grep -q '^pins: [1-9][0-9]* differences' $(BUILD)/final/pins_moved.log \
		|| { echo "tests/cases/pins_moved.tcl: the compare did not finish"; tail -n 5 $(BUILD)/final/pins_moved.log; exit 1; }
	grep '^FAIL' $(BUILD)/final/pins_moved.log | sed 's|^|tests/cases/pins_moved.tcl: |'

# Power by group on a final database, at the activity, parasitics and port loads of its
# sign-off run. The bad case's activity names no pin of the netlist and must fail.
POWER_RUN ?= build/signoff/full
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_OUT ?= $(BUILD)/final/power_breakdown
power-breakdown:
	POWER_ODB=$(BUILD)/final/$(DESIGN).odb POWER_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef \
		POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SDC=$(POWER_RUN)/power/ports.sdc \
		POWER_SIGNOFF_MW="$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(POWER_RUN)/report.json)" \
		POWER_REPORT=$(POWER_OUT).txt $(OPENROAD) scripts/power_breakdown.tcl \
		> $(POWER_OUT).log 2>&1 || { tail -n 3 $(POWER_OUT).log; exit 1; }
	grep -E '^(total|sign-off)' $(POWER_OUT).txt

# the bad case writes files of its own, so that it can run beside the good one
power-breakdown-bad:
	if $(MAKE) -s power-breakdown POWER_OUT=$(BUILD)/final/power_bad_breakdown \
			POWER_ACTIVITY=tests/cases/power_activity_foreign.tcl > $(BUILD)/final/power_bad.log 2>&1; then \
		echo "tests/cases/power_activity_foreign.tcl: the breakdown passed an activity that sets no pin"; exit 1; \
	fi
	grep '^power breakdown: FAIL' $(BUILD)/final/power_bad.log | sed 's|^|tests/cases/power_activity_foreign.tcl: |'

# Sequential equivalence of a revision's routed netlist with its RTL in mode func, from
# the reset state, kept beside sign-off's rtl check. The bad case turns one gate of the
# change into its complement, which the proof must catch.
EQUIV_REVISION ?= eco1
EQUIV_DIR = build/$(EQUIV_REVISION)/rtl_equiv
EQUIV_LIMIT = ulimit -v 12582912; TMPDIR=/tmp RTL_FILES="$(call revision_files,$(EQUIV_REVISION))"

$(EQUIV_DIR)/$(DESIGN).v: build/$(EQUIV_REVISION)/final/$(DESIGN).odb scripts/rtl_equiv_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(OPENROAD) scripts/rtl_equiv_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -n 5 $(@D)/netlist.log; exit 1; }

rtl-equiv: $(EQUIV_DIR)/$(DESIGN).v
	$(EQUIV_LIMIT) NETLIST=$< WORK_DIR=$(EQUIV_DIR)/proof yosys -q -c scripts/rtl_equiv.tcl 2>&1 | tee $(EQUIV_DIR)/proof.log | grep '^rtl_equiv'
	grep -q '^rtl_equiv: PASS' $(EQUIV_DIR)/proof.log

rtl-equiv-bad: $(EQUIV_DIR)/$(DESIGN).v
	sed -f tests/cases/rtl_equiv_xnor.sed $< > $(EQUIV_DIR)/bad.v
	! cmp -s $< $(EQUIV_DIR)/bad.v || { echo "rtl-equiv-bad: the case changed nothing"; exit 1; }
	$(EQUIV_LIMIT) NETLIST=$(EQUIV_DIR)/bad.v WORK_DIR=$(EQUIV_DIR)/bad yosys -q -c scripts/rtl_equiv.tcl 2>&1 | tee $(EQUIV_DIR)/bad.log | grep '^rtl_equiv' || true
	grep -q '^rtl_equiv: FAIL' $(EQUIV_DIR)/bad.log || { echo "rtl-equiv-bad: the proof did not fail on the altered gate"; exit 1; }

# Hand-off views of a routed database that is already built: SPEF and Liberty for each
# corner, one session each, then the SDC of each mode, LEF, netlist and GDS. It runs no
# stage, so that a revision's database is taken as it is.
VIEWS_DATABASE ?= $(BUILD)/final/$(DESIGN).odb
VIEWS_GDS ?= $(BUILD)/final/$(DESIGN).gds
VIEWS_DIR ?= $(BUILD)/views
views:
	@for file in $(VIEWS_DATABASE) $(VIEWS_GDS); do \
		test -f $$file || { echo "views: $$file does not exist"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)
	for view in CORNER=slow CORNER=fast MODE=func MODE=shift; do \
		log=$(VIEWS_DIR)/$${view#*=}.log; \
		env $$view DATABASE=$(VIEWS_DATABASE) VIEWS=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl > $$log 2>&1 \
			|| { tail -n 20 $$log; exit 1; }; \
		grep '^views:' $$log; \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	ls $(VIEWS_DIR)

# A clean build of the base and both revisions to GDS, a sign-off run on each, side by
# side, and the project's own checks on each routed database, every one of them run even
# after a failure. The own checks run one at a time, since a check and its bad case write
# the same work folder: under make -j2 the scan shift simulated the bad case's netlist and
# failed on all three databases.
OWN_CHECKS := check-floorplan pin-compare clock-report latency latency-bad scan-sim scan-sim-bad reset-sim reset-sim-bad \
	clock-report-bad check-floorplan-bad macro-controls macro-controls-bad
SIGNOFF_THREADS := 5
signoff: gds $(REVISIONS)
	@mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_THREADS) --record \
		> build/signoff/full.log 2>&1 & jobs="full:$$!"; \
	for revision in $(REVISIONS); do \
		sleep 60; \
		signoff run signoff/$(DESIGN)_$$revision.toml --out build/signoff/$$revision -j $(SIGNOFF_THREADS) --record \
			> build/signoff/$$revision.log 2>&1 & jobs="$$jobs $$revision:$$!"; \
	done; \
	for job in $$jobs; do \
		wait $${job#*:} || status=1; \
		echo "signoff $${job%%:*}: $$(tail -n 1 build/signoff/$${job%%:*}.log)"; \
	done; \
	$(MAKE) -j1 -k AUDIT_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/full/parasitics $(OWN_CHECKS) \
		frozen-compare-bad pin-compare-bad power-breakdown power-breakdown-bad START=$(BASE)/final/$(DESIGN).odb || status=1; \
	for revision in $(REVISIONS); do \
		$(MAKE) -j1 -k BUILD=build/$$revision AUDIT_STAGE=final CLOCK_STAGE=final SIM_STAGE=final \
			CLOCK_SPEF_DIR=build/signoff/$$revision/parasitics POWER_RUN=build/signoff/$$revision $(OWN_CHECKS) power-breakdown \
			frozen-compare START=$(BASE)/final/$(DESIGN).odb FINAL=build/$$revision/final/$(DESIGN).odb || status=1; \
	done; \
	$(MAKE) -k -j2 EQUIV_REVISION=eco1 rtl-equiv rtl-equiv-bad || status=1; \
	exit $$status

early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(AUDIT_STAGE)/$(DESIGN).odb --out $(BUILD)/early -j 4

picture:
	STAGE=$(AUDIT_STAGE) $(OPENROAD) flow/picture.tcl > $(BUILD)/$(AUDIT_STAGE)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
		-rd def_file=$(BUILD)/$(AUDIT_STAGE)/$(DESIGN).def -rd png_file=$(BUILD)/$(AUDIT_STAGE)/$(DESIGN).png

# A revision's added cells (red) and the registers that they feed (blue), in a window
# around the added cells. Revision 1 is drawn at channel 2.
eco_added_eco1 := ^eco1_ch2_
eco_sites_eco1 := gen_channel..2..\.u_channel\.(term1|u_apod\.product|u_apod\.rounding_bit)
eco_added_eco2 := ^eco2_,^overflow
eco_sites_eco2 := u_psum\.add_sum,u_regport\.core_read
eco-picture:
	QT_QPA_PLATFORM=offscreen $$PYTHON_EXE -c 'import sys, runpy; sys.argv = ["picture"]; runpy.run_path("flow/eco_picture.py", \
		init_globals={"def_file": "build/$(REVISION)/final/$(DESIGN).def", "png_file": "build/$(REVISION)/final/site.png", \
		"added_patterns": r"$(eco_added_$(REVISION))", "site_patterns": r"$(eco_sites_$(REVISION))"})' | grep '^picture'

# A revision's rtl, tb, model and cases are those of the base with eco/REVISION_*.patch
# applied, and its cases are generated again by its own model. The tree is built beside
# the old one and synchronized into it, so that its files change only where they differ.
.PHONY: revision-tree revision-bad ci-revisions eco-picture
REVISION ?= eco1
REVISION_TREE = build/$(REVISION)/tree
REVISION_PATCH = $(wildcard eco/$(REVISION)_*.patch)
revision-tree:
	@test $(words $(REVISION_PATCH)) -eq 1 || { echo "revision-tree: no single patch eco/$(REVISION)_*.patch"; exit 1; }
	rm -rf $(REVISION_TREE).new
	mkdir -p $(REVISION_TREE).new/tests
	rsync -a --exclude __pycache__ rtl tb model $(REVISION_TREE).new/
	rsync -a tests/cases $(REVISION_TREE).new/tests/
	patch -d $(REVISION_TREE).new -p1 -s --no-backup-if-mismatch < $(REVISION_PATCH)
	PYTHONDONTWRITEBYTECODE=1 python3 $(REVISION_TREE).new/model/gen_cases.py
	mkdir -p $(REVISION_TREE)
	rsync -a --checksum --delete $(REVISION_TREE).new/ $(REVISION_TREE)/
	rm -rf $(REVISION_TREE).new

# Each hand-written fault tests/cases/REVISION_*.patch, applied to the revision's RTL, must
# make the revision's own bench run fail, and the same run on the revision itself must pass.
# A fault of the revision value is caught by the handshake run, which reads CONFIG.
bad_run_eco1 := +test=rounding
bad_run_eco2 := +test=overflow
value_run := +test=handshake_reset +seed=1
KIT_MODELS = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v
revision-bad: revision-tree
	for case in $(REVISION) tests/cases/$(REVISION)_*.patch; do \
		bad=build/$(REVISION)/bad/$$(basename $$case .patch); \
		rm -rf $$bad; \
		mkdir -p $$bad; \
		cp -r $(REVISION_TREE)/rtl $$bad/; \
		test $$case = $(REVISION) || patch -d $$bad -p1 -s --no-backup-if-mismatch < $$case; \
		verilator --binary --build-jobs 4 --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style \
			-DFUNCTIONAL -DUNIT_DELAY= --top-module rbf_slice_tb --Mdir $$bad/obj -o bench $(KIT_MODELS) \
			$$bad/rtl/*.sv $(REVISION_TREE)/tb/rbf_slice_tb.sv > $$bad/build.log 2>&1 || { tail -n 20 $$bad/build.log; exit 1; }; \
		run="$(bad_run_$(REVISION))"; \
		case $$case in *_revision_*) run="$(value_run)";; esac; \
		$$bad/obj/bench $$run > $$bad/run.log 2>&1 || true; \
		if [ $$case = $(REVISION) ]; then \
			grep -q '^BENCH PASS' $$bad/run.log || { echo "$(REVISION): its own run fails"; tail -n 5 $$bad/run.log; exit 1; }; \
			$$bad/obj/bench $(value_run) > $$bad/value.log 2>&1 || true; \
			grep -q '^BENCH PASS' $$bad/value.log || { echo "$(REVISION): its own handshake run fails"; tail -n 5 $$bad/value.log; exit 1; }; \
			echo "$(REVISION): $(bad_run_$(REVISION)) and $(value_run) pass"; \
		else \
			grep -q '^BENCH FAIL' $$bad/run.log || { echo "$$case: the bench passed a faulty revision"; exit 1; }; \
			grep -m 1 '^ERROR' $$bad/run.log | sed "s|^|$$case: |"; \
		fi; \
	done

# ci: full size through global placement and the scan chains, without the timing and
# routability modes of the placer
ci-place:
	$(MAKE) BUILD=build/ci FLOW_MODE=ci chains
	$(MAKE) BUILD=build/ci FLOW_MODE=ci AUDIT_STAGE=chains audit check-floorplan check-floorplan-bad macro-controls macro-controls-bad

ci-physical: ci-place
	signoff run $(SIGNOFF_CONFIG) --early build/ci/chains/$(DESIGN).odb --out build/ci/early -j 4

# bench, coverage and mutants beside the placement, so that the two share the machine
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j 6

# the benches of both revisions on their patched trees
ci-revisions:
	status=0; \
	for revision in eco1 eco2; do \
		{ $(MAKE) --no-print-directory revision-tree REVISION=$$revision \
			&& signoff run signoff/rbf_slice_$$revision.toml --only lock,design,bench --out build/ci/$$revision -j 2; } \
			|| status=1; \
	done; \
	exit $$status

ci:
	@mkdir -p build/ci
	$(MAKE) ci-function > build/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) ci-physical > build/ci/physical.log 2>&1 & physical=$$!; \
	$(MAKE) ci-revisions > build/ci/revisions.log 2>&1 & revisions=$$!; \
	passed=0; failed=0; \
	for job in function:$$function physical:$$physical revisions:$$revisions; do \
		if wait $${job#*:}; then passed=$$((passed + 1)); echo "ci: $${job%%:*} passed"; \
		else failed=$$((failed + 1)); echo "ci: $${job%%:*} FAILED"; tail -n 40 build/ci/$${job%%:*}.log; fi; \
	done; \
	grep -h '^SIGNOFF' build/ci/function.log build/ci/physical.log build/ci/revisions.log || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
