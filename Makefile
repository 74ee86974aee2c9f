SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/dmp
RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
export BUILD RTL

OPENROAD := openroad -no_init -exit
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
COMMON := flow/setup.tcl flow/load.tcl

.PHONY: all ci ci-flow synth floorplan place cts global_route scan macros pins taps pdn global_place detail_place \
	check-floorplan check-floorplan-case power-sources picture check-vt check-vt-case check-reset-x check-reset-x-case ir-estimate check-scan check-scan-case clean FORCE

all: place

# STAGES
# Each stage reruns when the content of its inputs changes. A stamp holds the
# inputs' checksums and is rewritten only when they differ, so dates alone
# never start a stage.
define stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS := flow/setup.tcl flow/synth.tcl $(RTL)
FLOORPLAN_INPUTS := $(COMMON) flow/floorplan.tcl $(BUILD)/synth.v
SCAN_INPUTS := $(COMMON) flow/scan_swap.tcl $(BUILD)/floorplan.odb
MACROS_INPUTS := $(COMMON) flow/macros.tcl $(BUILD)/scan.odb
PINS_INPUTS := $(COMMON) flow/pins.tcl $(BUILD)/macros.odb
TAPS_INPUTS := $(COMMON) flow/taps.tcl $(BUILD)/pins.odb
PDN_INPUTS := $(COMMON) flow/pdn.tcl $(BUILD)/taps.odb
GLOBAL_PLACE_INPUTS := $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl constraints/dmp_func.sdc $(BUILD)/pdn.odb
DETAIL_PLACE_INPUTS := $(COMMON) flow/detail_place.tcl constraints/dmp_func.sdc $(BUILD)/global_place.odb

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,scan,$(SCAN_INPUTS)))
$(eval $(call stamp,macros,$(MACROS_INPUTS)))
$(eval $(call stamp,pins,$(PINS_INPUTS)))
$(eval $(call stamp,taps,$(TAPS_INPUTS)))
$(eval $(call stamp,pdn,$(PDN_INPUTS)))
$(eval $(call stamp,global_place,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call stamp,detail_place,$(DETAIL_PLACE_INPUTS)))
CTS_INPUTS := $(COMMON) flow/cts.tcl constraints/dmp_func.sdc $(BUILD)/detail_place.odb
GLOBAL_ROUTE_INPUTS := $(COMMON) flow/global_route.tcl constraints/dmp_func.sdc $(BUILD)/cts.odb
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,global_route,$(GLOBAL_ROUTE_INPUTS)))

$(BUILD)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/%.odb: $(STAMPS)/%.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(or $(STAGE_SCRIPT_$*),flow/$*.tcl) > $(LOGS)/$*.log 2>&1 || { grep -v STA-1212 $(LOGS)/$*.log | tail -20; exit 1; }
	@grep -E '^(FLOORPLAN|MACRO|SCAN|TAPS)' $(LOGS)/$*.log || true
	@test -f $@

STAGE_SCRIPT_scan := flow/scan_swap.tcl

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
taps: $(BUILD)/taps.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
detail_place place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb

# CHECKS
check-floorplan: $(BUILD)/detail_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|Error)'

# The bad case must fail the floorplan check on each of its faults.
check-floorplan-case: $(BUILD)/detail_place.odb
	! CASE=tests/cases/floorplan_faults.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_case.log 2>&1
	grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan_case.log
	grep -q '^FAIL notch' $(LOGS)/check_floorplan_case.log
	grep -q '^FAIL macro orientation' $(LOGS)/check_floorplan_case.log
	grep -q '^FAIL pin sides' $(LOGS)/check_floorplan_case.log

power-sources: $(BUILD)/pdn.odb
	$(OPENROAD) scripts/power_sources.tcl 2>&1 | sed -n '/^\[power\]/,$$p'

# CONTINUOUS INTEGRATION
ci-flow: $(BUILD)/global_place.odb

ci:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) check-reset-x check-reset-x-case
	signoff run signoff/dmp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci-function
	$(MAKE) ci-flow
	signoff run signoff/dmp.toml --early $(BUILD)/global_place.odb --out build/signoff-ci-early
	$(MAKE) place check-floorplan check-floorplan-case check-vt check-vt-case

check-vt: $(BUILD)/detail_place.odb
	$(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(LOGS)/check_vt.log | grep -E '^(VT|PASS|FAIL|Error)'

# A limit under the design's share must fail the check.
check-vt-case: $(BUILD)/detail_place.odb
	! SLVT_LIMIT=5 $(OPENROAD) scripts/vt_mix.tcl > $(LOGS)/check_vt_case.log 2>&1
	grep -E '^FAIL SLVT' $(LOGS)/check_vt_case.log

check-reset-x:
	scripts/check_reset_x.sh rtl

# The patched RTL leaves a response bit without reset, which the check must see.
check-reset-x-case:
	rm -rf $(BUILD)/reset_x_case && mkdir -p $(BUILD)/reset_x_case $(LOGS) && cp -r rtl $(BUILD)/reset_x_case/
	patch -s -d $(BUILD)/reset_x_case -p1 < tests/cases/reset_x_bad.patch
	! scripts/check_reset_x.sh $(BUILD)/reset_x_case/rtl > $(LOGS)/check_reset_x_case.log 2>&1
	grep -E '^FAIL axi_bresp' $(LOGS)/check_reset_x_case.log

$(BUILD)/scan_netlist.v: $(BUILD)/detail_place.odb scripts/scan_flush.tcl
	$(OPENROAD) scripts/scan_flush.tcl > $(LOGS)/scan_netlist.log 2>&1

check-scan: $(BUILD)/scan_netlist.v
	scripts/check_scan_flush.sh $(BUILD)/scan_netlist.v

# A netlist with one scan input tied low must fail the flush.
check-scan-case: $(BUILD)/scan_netlist.v
	python3 tests/cases/break_scan_chain.py $< $(BUILD)/reports/scan_chains.tsv $(BUILD)/scan_netlist_broken.v
	! scripts/check_scan_flush.sh $(BUILD)/scan_netlist_broken.v > $(LOGS)/check_scan_case.log 2>&1
	grep -E '^FAIL chain 3' $(LOGS)/check_scan_case.log

# Estimate only: signoff's ir needs a routed database.
ir-estimate: $(BUILD)/detail_place.odb
	$(OPENROAD) scripts/ir_estimate.tcl 2>&1 | tee $(LOGS)/ir_estimate.log | grep -E '^(PASS|FAIL|Error)'

# The picture needs no display: Qt draws offscreen.
picture: $(BUILD)/detail_place.odb
	QT_QPA_PLATFORM=offscreen STAGE=detail_place PICTURE=doc/layout_placed.png $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

clean:
	rm -rf $(BUILD)
