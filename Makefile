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

.PHONY: all ci ci-flow signoff final-checks check-final-floorplan check-final-vt check-final-scan synth floorplan place clock_tree cts global_route detail_route eco eco2 final gds scan macros pins taps pdn global_place detail_place \
	check-floorplan check-floorplan-case power-sources picture picture-routed check-vt check-vt-case check-reset-x check-reset-x-case ir-estimate check-scan check-scan-case \
	check-route-markers-case check-clocks check-clocks-case check-crossbar check-crossbar-case check-crossbar-latency check-crossbar-latency-case handoff pin-table notes-tables clean release FORCE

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
CLOCK_TREE_INPUTS := $(COMMON) flow/clock_tree.tcl flow/clock_slew.tcl constraints/dmp_func.sdc $(BUILD)/detail_place.odb
CTS_INPUTS := $(COMMON) flow/cts.tcl flow/scan_order.tcl flow/hold_split.tcl flow/setup_skew.tcl flow/port_skew.tcl flow/clock_slew.tcl constraints/dmp_func.sdc $(BUILD)/clock_tree.odb
GLOBAL_ROUTE_INPUTS := $(COMMON) flow/global_route.tcl flow/clock_slew.tcl constraints/dmp_func.sdc $(BUILD)/cts.odb
DETAIL_ROUTE_INPUTS := $(COMMON) flow/detail_route.tcl flow/route_markers.tcl $(BUILD)/global_route.odb
ECO_INPUTS := $(COMMON) flow/eco.tcl flow/clock_slew_tt.tcl flow/route_split_ends.tcl flow/route_markers.tcl flow/port_skew.tcl flow/clock_slew.tcl flow/extract.tcl constraints/dmp_func.sdc constraints/dmp_shift.sdc $(BUILD)/detail_route.odb
ECO2_INPUTS := $(COMMON) flow/eco2.tcl flow/eco.tcl flow/eco_flavour.tcl flow/clock_slew_tt.tcl flow/route_split_ends.tcl flow/route_markers.tcl flow/port_skew.tcl flow/clock_slew.tcl flow/extract.tcl constraints/dmp_func.sdc constraints/dmp_shift.sdc $(BUILD)/eco.odb
FINAL_INPUTS := $(COMMON) flow/final.tcl $(BUILD)/eco2.odb
$(eval $(call stamp,clock_tree,$(CLOCK_TREE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,global_route,$(GLOBAL_ROUTE_INPUTS)))
$(eval $(call stamp,detail_route,$(DETAIL_ROUTE_INPUTS)))
$(eval $(call stamp,eco,$(ECO_INPUTS)))
$(eval $(call stamp,eco2,$(ECO2_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))

$(BUILD)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/%.odb: $(STAMPS)/%.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) $(or $(STAGE_SCRIPT_$*),flow/$*.tcl) > $(LOGS)/$*.log 2>&1 || { grep -v STA-1212 $(LOGS)/$*.log | tail -20; exit 1; }
	@grep -E '^(FLOORPLAN|MACRO|SCAN|TAPS|ECO|ROUTE)' $(LOGS)/$*.log || true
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
clock_tree: $(BUILD)/clock_tree.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
eco2: $(BUILD)/eco2.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb
	@test -f $@

# STREAM
# KLayout reads the platform's layer map from its technology file, whose LEF
# paths count from the DEF's folder. The SRAMs have no layout and stay empty.
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach m,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM)/lef/$(m).lef)
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dmp -rd in_def=$(BUILD)/final.def -rd in_files="$(STREAM_GDS)" \
		-rd seal_file= -rd out_file=$(BUILD)/final.part.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/stream.log 2>&1 || { tail -20 $(LOGS)/stream.log; exit 1; }
	mv $(BUILD)/final.part.gds $@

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
	grep -q '^FAIL pin tracks: llr_data\[70\] on M5 off its tracks' $(LOGS)/check_floorplan_case.log
	grep -q '^FAIL strap keep-out' $(LOGS)/check_floorplan_case.log

power-sources: $(BUILD)/pdn.odb
	$(OPENROAD) scripts/power_sources.tcl 2>&1 | sed -n '/^\[power\]/,$$p'

# CONTINUOUS INTEGRATION
ci-flow: $(BUILD)/global_place.odb

ci:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) check-route-markers-case check-reset-x check-reset-x-case check-crossbar-latency check-crossbar-latency-case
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

# The stages' marker check, in plain tclsh with no database: the case's three
# markers must stop it with their count, a missing report must stop it, and an
# empty report must pass.
ROUTE_MARKERS_CASE = printf '%s\n' 'source flow/route_markers.tcl' 'check_route_markers case $(1)'

check-route-markers-case:
	@mkdir -p $(LOGS)
	! tclsh <($(call ROUTE_MARKERS_CASE,tests/cases/route_markers.rpt)) > $(LOGS)/check_route_markers_case.log 2>&1
	grep -E '^ROUTE case' $(LOGS)/check_route_markers_case.log
	grep -q '^ROUTE case: 3 markers$$' $(LOGS)/check_route_markers_case.log
	grep -q 'ROUTE case: 3 router markers left' $(LOGS)/check_route_markers_case.log
	! tclsh <($(call ROUTE_MARKERS_CASE,tests/cases/no_such_report.rpt)) > $(LOGS)/check_route_markers_missing.log 2>&1
	grep -q 'could not be read' $(LOGS)/check_route_markers_missing.log
	tclsh <($(call ROUTE_MARKERS_CASE,/dev/null)) | grep -x 'ROUTE case: 0 markers'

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

# Clock arrivals in one session a corner. STAGE picks the database, and the
# routed stages read the extraction of the last ECO pass.
CHECK_STAGE = $(or $(STAGE),final)
CHECK_SPEF = $(if $(filter eco,$(CHECK_STAGE)),SPEF=$(BUILD)/eco.spef,$(if $(filter eco2 final,$(CHECK_STAGE)),SPEF=$(BUILD)/eco2.spef))

check-clocks: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	failed=0; for corner in SS FF; do \
	  CORNER=$$corner $(CHECK_SPEF) $(OPENROAD) scripts/clock_tree.tcl > $(LOGS)/check_clocks_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(CLOCK|NOTE|PASS|FAIL|Error)' $(LOGS)/check_clocks_$$corner.log; \
	done; exit $$failed

# A skew limit under the measured skew, and an offset limit under the measured
# offset, must each fail the check.
check-clocks-case: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	! CORNER=SS SKEW_LIMIT=1 $(CHECK_SPEF) $(OPENROAD) scripts/clock_tree.tcl > $(LOGS)/check_clocks_case.log 2>&1
	grep -E '^FAIL skew clk' $(LOGS)/check_clocks_case.log
	! CORNER=SS OFFSET_LIMIT=0.05 $(CHECK_SPEF) $(OPENROAD) scripts/clock_tree.tcl > $(LOGS)/check_clocks_offset_case.log 2>&1
	grep -E '^FAIL axi_clk offset' $(LOGS)/check_clocks_offset_case.log

check-crossbar: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/crossbar_stages.tcl 2>&1 | tee $(LOGS)/check_crossbar.log | grep -E '^(CROSSBAR|PASS|FAIL|Error)'

# A limit of 2 stages, one under the design's, must fail the check.
check-crossbar-case: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	! CROSSBAR_LIMIT=2 $(OPENROAD) scripts/crossbar_stages.tcl > $(LOGS)/check_crossbar_case.log 2>&1
	grep -E '^FAIL crossbar stages' $(LOGS)/check_crossbar_case.log

# The workload run on RTL with the latency monitor bound into the design.
LATENCY_BENCH := $(BUILD)/crossbar_latency/bench
LATENCY_SOURCES := tb/dmp_tb.sv tb/crossbar_latency.sv tb/clock_gate_model.v $(sort $(wildcard tb/macros/*.v)) $(RTL)
$(eval $(call stamp,crossbar_latency,$(LATENCY_SOURCES)))

$(LATENCY_BENCH): $(STAMPS)/crossbar_latency.md5
	@mkdir -p $(LOGS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
		-j 4 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=" \
		--top-module dmp_tb --Mdir $(@D) -o bench $(LATENCY_SOURCES) > $(LOGS)/crossbar_latency_build.log 2>&1 \
		|| { tail -20 $(LOGS)/crossbar_latency_build.log; exit 1; }

check-crossbar-latency: $(LATENCY_BENCH)
	$(LATENCY_BENCH) +test=workload > $(LOGS)/check_crossbar_latency.log 2>&1 || { grep -E '^(FAIL|BENCH|\[)' $(LOGS)/check_crossbar_latency.log; exit 1; }
	grep -E '^(FIGURE crossbar_latency_cycles|PASS crossbar|FAIL crossbar|BENCH)' $(LOGS)/check_crossbar_latency.log
	grep -q '^BENCH PASS' $(LOGS)/check_crossbar_latency.log
	grep -q '^PASS crossbar latency' $(LOGS)/check_crossbar_latency.log

# An expected latency of 2 cycles, one under the design's, must fail the check.
check-crossbar-latency-case: $(LATENCY_BENCH)
	! $(LATENCY_BENCH) +test=workload +crossbar_latency=2 > $(LOGS)/check_crossbar_latency_case.log 2>&1
	grep -E '^FAIL crossbar latency.*specification gives 2' $(LOGS)/check_crossbar_latency_case.log

# Estimate only: signoff's ir needs a routed database.
ir-estimate: $(BUILD)/detail_place.odb
	$(OPENROAD) scripts/ir_estimate.tcl 2>&1 | tee $(LOGS)/ir_estimate.log | grep -E '^(PASS|FAIL|Error)'

# The picture needs no display: Qt draws offscreen.
picture: $(BUILD)/detail_place.odb
	QT_QPA_PLATFORM=offscreen STAGE=detail_place PICTURE=doc/layout_placed.png $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

picture-routed: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen STAGE=final LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE=doc/layout_routed.png $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture_routed.log 2>&1

clean:
	rm -rf $(BUILD)

# SIGN-OFF
# Every stage from a clean build to GDS, the project's own checks on the final
# database, and the whole sign-off run. A failed own check does not stop the
# others or the run, but fails the target.
FINAL_CHECKS := check-reset-x check-reset-x-case check-final-floorplan check-final-vt check-final-scan check-scan-case \
	check-clocks check-clocks-case check-crossbar check-crossbar-case

check-final-floorplan: $(BUILD)/final.odb
	STAGE=final $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_final_floorplan.log | grep -E '^(PASS|FAIL|Error)'

check-final-vt: $(BUILD)/final.odb
	STAGE=final $(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(LOGS)/check_final_vt.log | grep -E '^(VT|PASS|FAIL|Error)'

check-final-scan: $(BUILD)/final.odb
	STAGE=final $(OPENROAD) scripts/scan_flush.tcl > $(LOGS)/scan_netlist.log 2>&1
	scripts/check_scan_flush.sh $(BUILD)/scan_netlist.v

final-checks: $(FINAL_CHECKS)

signoff: $(BUILD)/final.gds
	@status=0; \
	$(MAKE) -k final-checks 2>&1 | tee $(LOGS)/final_checks.log || status=1; \
	signoff run signoff/dmp.toml -j 8 --record 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# The release bars on the same database: every open item fails.
release: $(BUILD)/final.gds
	signoff run signoff/dmp.toml -j 8 --release --out build/signoff-release 2>&1 | tee $(LOGS)/release.log

# HANDOFF
# The chip's views of the final database as it stands: this target builds no
# stage, so that it can be run on a database made elsewhere. ASAP7 has one
# set of extraction rules, so one extraction serves every corner. Each corner's
# timing model is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output. The models'
# SDC leaves out the driving cells, which the tool would add to every arc
# through the clock ports. Every view is read back, and the tool's own
# abstract, which covers the notch and M8, must fail the abstract's check.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
STA := sta -no_init -no_splash -threads 4 -exit

handoff:
	@for file in final.odb final.gds final.v; do test -f $(BUILD)/$$file || { echo "handoff: no $(BUILD)/$$file"; exit 1; }; done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(LOGS)
	cp $(BUILD)/final.gds $(HANDOFF)/dmp.gds
	cp $(BUILD)/final.v $(HANDOFF)/dmp.v
	STAGE=final SPEF=$(HANDOFF)/dmp_SS.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/handoff_extract.log 2>&1 || { tail -20 $(LOGS)/handoff_extract.log; exit 1; }
	for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do cp $(HANDOFF)/dmp_SS.spef $(HANDOFF)/dmp_$$corner.spef; done
	$(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff.log 2>&1 || { tail -20 $(LOGS)/handoff.log; exit 1; }
	@grep '^HANDOFF' $(LOGS)/handoff.log
	grep -v '^set_driving_cell ' constraints/dmp_func.sdc > $(BUILD)/dmp_func_views.sdc
	test $$(diff constraints/dmp_func.sdc $(BUILD)/dmp_func_views.sdc | grep -c '^<') -eq 1
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner VIEW_SDC=$(BUILD)/dmp_func_views.sdc $(OPENROAD) flow/handoff_timing.tcl > $(LOGS)/handoff_timing_$$corner.log 2>&1 || { grep -v STA-1212 $(LOGS)/handoff_timing_$$corner.log | tail -20; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$$mode.log 2>&1 || { grep -v STA-1212 $(LOGS)/handoff_sdc_$$mode.log | tail -20; exit 1; }; \
	done
	@echo "HANDOFF views written; reading them back"
	cmp $(BUILD)/final.gds $(HANDOFF)/dmp.gds
	failed=0; \
	for netlist in dmp.v dmp_logic.v; do \
	  NETLIST=$$netlist $(OPENROAD) flow/handoff_check.tcl > $(LOGS)/handoff_check_$$netlist.log 2>&1 || failed=1; \
	  grep -E '^(CHECK|PASS|FAIL|Error)' $(LOGS)/handoff_check_$$netlist.log; \
	done; \
	! ABSTRACT=$(BUILD)/dmp_tool.lef NETLIST=dmp_logic.v $(OPENROAD) flow/handoff_check.tcl > $(LOGS)/handoff_check_case.log 2>&1 || failed=1; \
	grep -E '^FAIL (M4 covers|obstruction on M8)' $(LOGS)/handoff_check_case.log | sed 's/^/tool abstract: /'; \
	test $$(grep -cE '^FAIL (M4 covers|obstruction on M8)' $(LOGS)/handoff_check_case.log) -eq 2 || failed=1; \
	for session in SS:func TT:func FF:func SS:shift; do \
	  CORNER=$${session%:*} MODE=$${session#*:} $(STA) flow/handoff_sta.tcl > $(LOGS)/handoff_sta_$${session/:/_}.log 2>&1 || failed=1; \
	  grep -E '^(CHECK|PASS|FAIL|Error)' $(LOGS)/handoff_sta_$${session/:/_}.log; \
	done; \
	exit $$failed

# The tables of the integration notes, from one build folder. RUN names the
# run of that folder in every table, and both targets stop without it or
# without its final database.
NOTES_SIGNOFF ?= $(dir $(BUILD))signoff-release/report.json

pin-table:
	@test -n "$(RUN)" -a -f $(BUILD)/final.odb || { echo "pin-table: give RUN, the run of $(BUILD)/final.odb"; exit 1; }
	@mkdir -p $(LOGS)
	RUN=$(RUN) $(OPENROAD) scripts/pin_table.tcl > $(LOGS)/pin_table.log 2>&1 || { tail -20 $(LOGS)/pin_table.log; exit 1; }

# The figures come from the report of `make release` on the same database,
# its hand-off views and the logs of the final checks.
notes-tables:
	@test -n "$(RUN)" -a -f $(BUILD)/final.odb || { echo "notes-tables: give RUN, the run of $(BUILD)/final.odb"; exit 1; }
	python3 scripts/notes_tables.py --run $(RUN) --build $(BUILD) --signoff $(NOTES_SIGNOFF) --output doc/notes_tables.rst
