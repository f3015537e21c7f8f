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
	check-floorplan-bad early picture cts ci-place ci-physical ci-function ci FORCE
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
$(eval $(call stage,cts,$(BUILD)/place/$(DESIGN).odb,flow/wire_rc.tcl $(CONSTRAINTS),routing layers|placement|clock tree))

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
