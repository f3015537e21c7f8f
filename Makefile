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
	check-floorplan-bad early picture cts global_route detail_route final gds clock-report clock-report-bad sim-netlist scan-sim scan-sim-bad reset-sim reset-sim-bad latency latency-bad views signoff ci-place ci-physical ci-function ci FORCE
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
$(eval $(call stage,cts,$(BUILD)/place/$(DESIGN).odb,flow/wire_rc.tcl flow/wire_rc_fast.tcl $(CONSTRAINTS),routing layers|placement|clock tree))
$(eval $(call stage,global_route,$(BUILD)/cts/$(DESIGN).odb,flow/wire_rc.tcl flow/wire_rc_fast.tcl $(CONSTRAINTS),routing layers|placement|clock tree|routing))
$(eval $(call stage,detail_route,$(BUILD)/global_route/$(DESIGN).odb,,routing layers|routing))

# the database, DEF and netlist that sign-off reads, and the GDS streamed from them
$(BUILD)/final/inputs.sha: $(BUILD)/detail_route/$(DESIGN).odb FORCE
	$(call hash_inputs,$(FLOW_COMMON) flow/finish.tcl $(BUILD)/detail_route/$(DESIGN).odb,routing)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	@rm -f $@
	$(OPENROAD) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 || { tail -n 20 $(BUILD)/final/finish.log; exit 1; }

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/stream.py
	$$PYTHON_EXE -c 'import sys, runpy; sys.argv = ["stream"]; runpy.run_path("flow/stream.py", init_globals={"def_file": "$(BUILD)/final/$(DESIGN).def", "gds_file": "$@", "design": "$(DESIGN)"})' \
		2>&1 | tee $(BUILD)/final/stream.log | grep '^stream'

final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

synth: $(BUILD)/synth/$(DESIGN).v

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

check-floorplan:
	STAGE=floorplan ITEMS=utilization SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		2>&1 | tee $(BUILD)/floorplan/check_floorplan.log | grep -E '^(check|FAIL|PASS)'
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

# skew, insertion delay, port registers and SRAM clock lead at both corners
CLOCK_STAGE ?= cts
clock-report:
	STAGE=$(CLOCK_STAGE) $(OPENROAD) scripts/clock_report.tcl 2>&1 \
		| tee $(BUILD)/$(CLOCK_STAGE)/clock_report.log | grep -E '^(clock|FAIL)'

clock-report-bad:
	for case in tests/cases/clock_*.tcl; do \
		log=$(BUILD)/$(CLOCK_STAGE)/clock_$$(basename $$case .tcl).log; \
		if STAGE=$(CLOCK_STAGE) CASE=$$case $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1; then \
			echo "$$case: the report passed a bad input"; exit 1; \
		fi; \
		grep -q '^clock: [1-9][0-9]* failures' $$log || { echo "$$case: the report did not finish"; tail -n 5 $$log; exit 1; }; \
		grep '^FAIL' $$log | sed "s|^|$$case: |"; \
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

# registers on every path from psum_in to psum_out, at most four
latency:
	SETTINGS=flow/settings.tcl DATABASE=$(BUILD)/$(SIM_STAGE)/$(DESIGN).odb $(OPENROAD) scripts/psum_latency.tcl \
		2>&1 | tee $(BUILD)/$(SIM_STAGE)/latency.log | grep -E '^(latency|FAIL)'

latency-bad:
	if SETTINGS=flow/settings.tcl DATABASE=$(BUILD)/$(SIM_STAGE)/$(DESIGN).odb CASE=tests/cases/latency_extra_stage.tcl \
		$(OPENROAD) scripts/psum_latency.tcl > $(BUILD)/$(SIM_STAGE)/latency_bad.log 2>&1; then \
		echo "latency passed an extra stage"; exit 1; \
	fi
	grep '^FAIL' $(BUILD)/$(SIM_STAGE)/latency_bad.log | head -3

# hand-off views: LEF, netlist, SDC, and SPEF and Liberty for each corner, one session each
views: $(BUILD)/final/$(DESIGN).odb
	for corner in slow fast; do \
		CORNER=$$corner $(OPENROAD) flow/views.tcl > $(BUILD)/final/views_$$corner.log 2>&1 \
			|| { tail -n 20 $(BUILD)/final/views_$$corner.log; exit 1; }; \
	done
	ls $(BUILD)/views

# a clean build to GDS, the sign-off run, and the project's own checks on the routed slice
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(THREADS) --record || status=$$?; \
	$(MAKE) AUDIT_STAGE=final CLOCK_STAGE=final check-floorplan clock-report latency latency-bad \
		scan-sim scan-sim-bad reset-sim reset-sim-bad clock-report-bad check-floorplan-bad || status=1; \
	exit $$status

early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(AUDIT_STAGE)/$(DESIGN).odb --out $(BUILD)/early -j 4

picture:
	STAGE=$(AUDIT_STAGE) $(OPENROAD) flow/picture.tcl > $(BUILD)/$(AUDIT_STAGE)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
		-rd def_file=$(BUILD)/$(AUDIT_STAGE)/$(DESIGN).def -rd png_file=$(BUILD)/$(AUDIT_STAGE)/$(DESIGN).png

# ci: full size through global placement and the scan chains, without the timing and
# routability modes of the placer
ci-place:
	$(MAKE) BUILD=build/ci FLOW_MODE=ci chains
	$(MAKE) BUILD=build/ci FLOW_MODE=ci AUDIT_STAGE=chains audit check-floorplan check-floorplan-bad

ci-physical: ci-place
	signoff run $(SIGNOFF_CONFIG) --early build/ci/chains/$(DESIGN).odb --out build/ci/early -j 4

# bench, coverage and mutants beside the placement, so that the two share the machine
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j 6

ci:
	@mkdir -p build/ci
	$(MAKE) ci-function > build/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) ci-physical > build/ci/physical.log 2>&1 & physical=$$!; \
	passed=0; failed=0; \
	for job in function:$$function physical:$$physical; do \
		if wait $${job#*:}; then passed=$$((passed + 1)); echo "ci: $${job%%:*} passed"; \
		else failed=$$((failed + 1)); echo "ci: $${job%%:*} FAILED"; tail -n 40 build/ci/$${job%%:*}.log; fi; \
	done; \
	grep -h '^SIGNOFF' build/ci/function.log build/ci/physical.log || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
