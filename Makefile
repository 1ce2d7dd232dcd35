include tools/tools.mk

SHELL := bash
.DELETE_ON_ERROR:
.PHONY: synth floorplan place grt cts route final eco equivalence early ci-flow signoff clean FORCE \
	ci model-check bench lanes2 unit-accum unit-ifft four-state floorplan-check scan-check placed-check gated-share

TOP := cde
THREADS ?= 4
SYNTH_THREADS ?= 8

# sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif
SDC := constraints/cde.sdc
SYNTH_SDC := constraints/cde_func.sdc
# functional core period in ps, which the constraints read from the environment; synthesis may aim at another
CORE_PERIOD_PS := 1000
SYNTH_PERIOD_PS = $(CORE_PERIOD_PS)
export CORE_PERIOD_PS

# kit, slow corner
FLOW_HOME ?= /opt/orfs/flow
# the own checks' scripts read the kit from the environment
export FLOW_HOME
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBERTY := $(KIT_LIB)/fakeram7_64x256.lib

# A stamp holds the hashes of its inputs and is rewritten only when they change, so that a stage is redone on
# content and not on dates. Its scratch copy is named by process, so that runs side by side can share a stamp.
define stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.$$PPID.new
@echo '$(2)' >> $@.$$PPID.new
@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; fi
endef

# synthesis
# LANES overrides the parameter for a trial and builds beside the main netlist.
LANES ?=
SYNTH_DIR := build/cde/synth$(if $(LANES),_lanes$(LANES))
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SDC) tools/synth.tcl,$(TOP) $(LANES) $(SYNTH_PERIOD_PS) $(LIBERTY) $(MACRO_LIBERTY))

$(NETLIST): override CORE_PERIOD_PS := $(SYNTH_PERIOD_PS)
$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR))

MAX_SLVT_PERCENT := 28

$(SYNTH_DIR)/cells.txt: $(NETLIST) scripts/cell_report.tcl
	@tclsh scripts/cell_report.tcl $< $(MAX_SLVT_PERCENT) $(LIBERTY) $(MACRO_LIBERTY) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

synth: $(SYNTH_DIR)/cells.txt

# layout
# The stock flow runs on its own dates. It starts afresh whenever the netlist, the constraints or the flow's settings
# change, and -o keeps it from synthesizing again.
FLOW_DIR := build/cde/flow
FLOW_VARIANT ?= base
FLOW_RUN := asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_STAMP := $(FLOW_DIR)/$(FLOW_VARIANT).sha256
RESULTS := $(abspath $(FLOW_DIR))/results/$(FLOW_RUN)
VIEWS := $(FLOW_DIR)/views/$(FLOW_VARIANT)
FINAL_DIR := build/cde/final$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
# the ECO layouts are made by their own edits of a routed database, every other variant by the flow
LAYOUT_TARGET := $(if $(filter eco1,$(FLOW_VARIANT)),eco1,$(if $(filter cde_eco2,$(FLOW_VARIANT)),eco2,final))
HANDOFF_DIR := build/cde/views$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=$(FLOW_VARIANT) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	SDC_FILE=$(abspath $(SDC)) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(FLOW_STAMP): $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(filter-out $(ECO_FILES) $(ECO2_FILES),$(sort $(wildcard flow/*.mk flow/*.tcl))),$(CORE_PERIOD_PS))

$(RESULTS)/1_2_yosys.v: $(FLOW_STAMP)
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_DIR)/$(folder)/$(FLOW_RUN)) $(VIEWS) $(FINAL_DIR)
	mkdir -p $(RESULTS)
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $@

floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

cts: $(RESULTS)/1_2_yosys.v
	$(ORFS) cts

grt: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/1_2_yosys.v
	$(ORFS) route

# ECO stage
# The stage runs inside the finish stage on the routed database. Its script and settings have a stamp of their own,
# and a change there clears only the finish stage and what is built from it, so that the stock flow redoes that
# stage from 5_route.odb. ECO_TEST_SDC names constraints for the ECO alone and is meant for tests of the stage.
ECO_FILES := flow/eco.tcl flow/eco.mk
ECO_STAMP := $(FLOW_DIR)/$(FLOW_VARIANT)_eco.sha256
ECO_TEST_SDC ?=
clear_finish = rm -rf $(foreach folder,results logs reports,$(FLOW_DIR)/$(folder)/$(FLOW_RUN)/6_*) $(FINAL_DIR) $(HANDOFF_DIR)

$(ECO_STAMP): FORCE
	$(call stamp,$(ECO_FILES) $(ECO_TEST_SDC),$(ECO_TEST_SDC))

$(RESULTS)/6_1_fill.odb: $(ECO_STAMP)
	$(clear_finish)

final: $(RESULTS)/1_2_yosys.v $(RESULTS)/6_1_fill.odb
	$(ORFS) finish
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def $(ROUTER_RUN) scripts/export_layout.tcl \
		> $(FINAL_DIR)/export.log 2>&1 || { tail -20 $(FINAL_DIR)/export.log; exit 1; }

# the ECO stage alone, again from the routed database
eco:
	rm -f $(RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory final

# the layout picture of the README, from the final layout
.PHONY: picture
picture: $(LAYOUT_TARGET)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(FINAL_DIR)/$(TOP).def \
		PICTURE_PNG=doc/layout.png PICTURE_WIDTH=800 openroad -exit -no_init flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
		|| { tail -5 $(FINAL_DIR)/picture.log; exit 1; }

# hand-off views
# Each corner's Liberty is written in a session of its own, because with several corners loaded every view gets the
# slow clock-to-output. Its constraints leave out the driving cell, which would add its delay to every arc.
.PHONY: views
HANDOFF_CORNERS := ss tt ff
RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .sdc $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef))
corner_liberty = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) $(MACRO_LIBERTY)

$(HANDOFF_DIR)/inputs.sha256: $(LAYOUT_TARGET) FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(SDC) $(SYNTH_SDC) $(RC_RULES) \
		scripts/write_views.tcl scripts/write_timing_view.tcl scripts/lef_notch.py,$(TOP) $(HANDOFF_CORNERS) $(CORE_PERIOD_PS) \
		$(foreach corner,SS TT FF,$(call corner_liberty,$(corner))))

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/inputs.sha256
	cp $(FINAL_DIR)/$(TOP).gds $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef) &: \
		$(HANDOFF_DIR)/inputs.sha256
	VIEW_DB=$(RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_DIR) VIEW_TOP=$(TOP) VIEW_RC_RULES=$(RC_RULES) \
		VIEW_CORNERS="$(HANDOFF_CORNERS)" $(ROUTER_RUN) scripts/write_views.tcl > $(HANDOFF_DIR)/layout.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }
	$(PYTHON) scripts/lef_notch.py --def $(FINAL_DIR)/$(TOP).def --lef $(HANDOFF_DIR)/abstract.lef --out $(HANDOFF_DIR)/$(TOP).lef

# functional mode on the routed tree, whose mean arrival the port budgets count from
$(HANDOFF_DIR)/timing.sdc: $(HANDOFF_DIR)/inputs.sha256
	{ echo 'set ::clock_tree_built 1'; echo 'set ::env(CORE_PERIOD_PS) $(CORE_PERIOD_PS)'; grep -v '^source' $(SYNTH_SDC); grep -v '^set_driving_cell' $(SDC); } > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.constraints.sdc: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/timing.sdc
	@echo "timing view of $(TOP) at $*"
	@VIEW_DB=$(RESULTS)/6_final.odb VIEW_SDC=$(HANDOFF_DIR)/timing.sdc VIEW_SPEF=$< \
		VIEW_LIBERTY="$(call corner_liberty,$(shell echo $* | tr a-z A-Z))" VIEW_LIBRARY=$(TOP)_$* \
		VIEW_OUT=$(HANDOFF_DIR)/$(TOP)_$*.lib VIEW_SDC_OUT=$(HANDOFF_DIR)/$(TOP)_$*.constraints.sdc \
		$(ROUTER_RUN) scripts/write_timing_view.tcl > $(HANDOFF_DIR)/timing_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/timing_$*.log; exit 1; }
	@grep -E '^worst slack' $(HANDOFF_DIR)/timing_$*.log | sed 's/^/$*: /'

# The port delays count from the register nearest the mean clock arrival, which differs between corners. The parent
# gets the slow corner's constraints.
$(HANDOFF_DIR)/$(TOP).sdc: $(HANDOFF_DIR)/$(TOP)_$(firstword $(HANDOFF_CORNERS)).constraints.sdc
	cp $< $@

views: $(HANDOFF_FILES)
	$(PYTHON) scripts/check_views.py --views $(HANDOFF_DIR) --def $(FINAL_DIR)/$(TOP).def --gds $(FINAL_DIR)/$(TOP).gds \
		--layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --corners $(HANDOFF_CORNERS)

# The views as a parent reads them with the standard open tools, first with the kit's technology LEF as it is and then
# with its OVERLAP layer restored. It reads what make views left and builds nothing itself.
.PHONY: parent-read
parent-read:
	mkdir -p $(HANDOFF_DIR)/parent_read
	for stage in kit overlap; do \
		rm -f $(HANDOFF_DIR)/parent_read/$$stage.rpt; \
		PARENT_VIEWS=$(HANDOFF_DIR) PARENT_DIR=$(HANDOFF_DIR)/parent_read PARENT_STAGE=$$stage \
			PARENT_OUTLINE="$(PARENT_OUTLINE)" PARENT_NOTCH="$(PARENT_NOTCH)" PARENT_INSERTION="$(PARENT_INSERTION)" \
			openroad -exit -no_init -threads $(THREADS) scripts/parent_read.tcl \
			> $(HANDOFF_DIR)/parent_read/$$stage.log 2>&1; status=$$?; \
		cat $(HANDOFF_DIR)/parent_read/$$stage.rpt; \
		test $$status -eq 0 || { tail -3 $(HANDOFF_DIR)/parent_read/$$stage.log; exit 1; }; \
	done

# placed views
$(VIEWS)/placed.sha256: place
	$(call stamp,$(RESULTS)/3_3_place_gp.odb,)

$(VIEWS)/placed.v: $(VIEWS)/placed.sha256 scripts/export_layout.tcl
	LAYOUT_DB=$(RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$(VIEWS)/placed.def LAYOUT_NETLIST=$@ \
		$(ROUTER_RUN) scripts/export_layout.tcl > $(VIEWS)/export.log 2>&1 \
		|| { tail -20 $(VIEWS)/export.log; exit 1; }

$(VIEWS)/placed.def: $(VIEWS)/placed.v

# equivalence of the placed netlist, scan included, with the RTL
EQUIVALENCE_DIR := build/cde/equivalence$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))

$(EQUIVALENCE_DIR)/inputs.sha256: $(VIEWS)/placed.v FORCE
	$(call stamp,$(RTL_FILES) $(VIEWS)/placed.v $(EQUIVALENCE_JOB),$(TOP))

$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	$(call prove_equivalence,$(realpath $(EQUIVALENCE_DIR)),$(abspath $(VIEWS)/placed.v))
	touch $@

equivalence: $(EQUIVALENCE_DIR)/passed

# equivalence of the routed netlist, scan included, with the RTL
ROUTED_EQUIVALENCE_DIR := $(EQUIVALENCE_DIR)_routed

# The folder is made ahead of the recipe, whose expansion takes its real path.
$(ROUTED_EQUIVALENCE_DIR):
	mkdir -p $@

.PHONY: routed-equivalence
routed-equivalence: $(LAYOUT_TARGET) | $(ROUTED_EQUIVALENCE_DIR)
	test -n "$(realpath $(ROUTED_EQUIVALENCE_DIR))"
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_DEF=$(ROUTED_EQUIVALENCE_DIR)/routed.def \
		LAYOUT_NETLIST=$(ROUTED_EQUIVALENCE_DIR)/routed.v $(ROUTER_RUN) scripts/export_layout.tcl \
		> $(ROUTED_EQUIVALENCE_DIR)/export.log 2>&1 || { tail -20 $(ROUTED_EQUIVALENCE_DIR)/export.log; exit 1; }
	$(call prove_equivalence,$(realpath $(ROUTED_EQUIVALENCE_DIR)),$(abspath $(ROUTED_EQUIVALENCE_DIR)/routed.v))

# sign-off
EARLY_CONFIG := signoff/$(TOP).toml
EARLY_OUT := build/signoff-early

early: $(VIEWS)/placed.def
	signoff run $(EARLY_CONFIG) --early $< --out $(EARLY_OUT)

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# unconstrained endpoints, constraints that match nothing, illegal macros, open supply pins
placed-check: $(VIEWS)/placed.def
	for mode in func shift; do \
		PLACED_DEF=$< PLACED_SDC=constraints/cde_$$mode.sdc PLACED_ENDPOINTS=$$([ $$mode = func ] && echo 1 || echo 0) \
			PLACED_ORIENTS="$(if $(filter cde_compact%,$(FLOW_VARIANT)),R0 MY R180 MX)" \
			openroad -exit -no_init scripts/check_placed.tcl \
			> $(VIEWS)/check_placed_$$mode.log 2>&1; status=$$?; grep -E '^(FAIL|placed design)' $(VIEWS)/check_placed_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done

gated-share: $(VIEWS)/placed.def
	LAYOUT_DEF=$< openroad -exit -no_init scripts/gated_share.tcl > $(VIEWS)/gated_share.log 2>&1 \
		|| { tail -5 $(VIEWS)/gated_share.log; exit 1; }
	grep '^gated share' $(VIEWS)/gated_share.log

floorplan-check: $(VIEWS)/placed.def
	python3 scripts/check_floorplan.py --def $< --chains $(FLOW_DIR)/reports/$(FLOW_RUN)/scan_chains.rpt \
		--variant $(FLOW_VARIANT)

# hold buffers of the routed layout by class
.PHONY: hold-buffers
hold-buffers: $(LAYOUT_TARGET)
	mkdir -p $(FINAL_DIR)/hold
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HOLD_LIBERTY="$(LIBERTY) $(MACRO_LIBERTY)" HOLD_DB=$(RESULTS)/6_final.odb \
		HOLD_SDC=$(RESULTS)/6_final.sdc HOLD_LAYER_RC=flow/layer_rc.tcl REPORTS_DIR=$(abspath $(FINAL_DIR)/hold) \
		$(ROUTER_RUN) scripts/hold_buffers.tcl > $(FINAL_DIR)/hold/hold_buffers.log 2>&1 \
		|| { tail -5 $(FINAL_DIR)/hold/hold_buffers.log; exit 1; }
	cat $(FINAL_DIR)/hold/hold_classes_final.rpt

# the same buffers by the clock branches of the paths they pad, with the skew between them, at the fast corner
.PHONY: hold-causes
hold-causes: $(LAYOUT_TARGET)
	mkdir -p $(FINAL_DIR)/hold
	HOLD_LIBERTY="$(call corner_liberty,FF)" HOLD_DB=$(RESULTS)/6_final.odb HOLD_SPEF=$(RESULTS)/6_final.spef \
		HOLD_SDC=$(SDC) HOLD_REPORT=$(FINAL_DIR)/hold/hold_causes.rpt \
		$(ROUTER_RUN) scripts/hold_causes.tcl > $(FINAL_DIR)/hold/hold_causes.log 2>&1 \
		|| { tail -5 $(FINAL_DIR)/hold/hold_causes.log; exit 1; }
	cat $(FINAL_DIR)/hold/hold_causes.rpt

# clock arrivals of the routed layout at each corner, on the flow's own extraction
.PHONY: clock-report
clock-report: $(LAYOUT_TARGET)
	for corner in SS TT FF; do \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(FINAL_DIR)/$(TOP).def CLOCK_SPEF=$(RESULTS)/6_final.spef \
			CLOCK_MEAN_LIMIT="$$(case $$corner in SS) echo '$(CLOCK_MEAN_LIMIT_SS)';; FF) echo '$(CLOCK_MEAN_LIMIT_FF)';; esac)" \
			CLOCK_SDC=constraints/$(TOP)_func.sdc openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl \
			> $(FINAL_DIR)/clock_$$corner.log 2>&1; status=$$?; grep -E '^(FAIL|clock|  )' $(FINAL_DIR)/clock_$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

# checks of our own
PYTHON ?= python3
# a Python with the layout viewer's module, for pictures
PYTHON_EXE ?= python3
SIM_DIR := build/sim
CELL_MODELS := tb/models/icgx1_model.sv tb/fakeram7_64x256.sv

model-check:
	$(PYTHON) -B -m pytest -q -p no:cacheprovider model/test_model.py
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_ifft_vectors.py --check
	$(PYTHON) scripts/gen_twiddle_rom.py --check

# the other lane count runs the workload on a copy of the top with its default changed, since the
# sign-off bench may not override parameters
$(SIM_DIR)/lanes2/cde.sv: rtl/cde.sv
	mkdir -p $(dir $@)
	sed 's/parameter int LANES = 4/parameter int LANES = 2/' $< > $@
	grep -q 'parameter int LANES = 2' $@

lanes2: $(SIM_DIR)/lanes2/cde.sv
	$(call simulate,cde_tb,$(SIM_DIR)/lanes2,$(CELL_MODELS) $(filter-out rtl/cde.sv,$(RTL_FILES)) $< tb/cde_tb.sv,+test=workload)

unit-accum:
	$(call simulate,cde_accum_tb,$(SIM_DIR)/accum,$(CELL_MODELS) rtl/cde_clock_gate.sv rtl/cde_accum.sv tb/cde_accum_tb.sv,)

unit-ifft:
	$(call simulate,cde_ifft_tb,$(SIM_DIR)/ifft,$(CELL_MODELS) rtl/cde_clock_gate.sv rtl/cde_sram_64x256.sv \
		rtl/cde_twiddle_rom.sv rtl/cde_butterfly.sv rtl/cde_ifft.sv rtl/cde_peak.sv tb/cde_ifft_tb.sv,)

# four-state run of the reset test: no control output may be unknown once reset has acted
four-state:
	$(call simulate,cde_tb,$(SIM_DIR)/four_state,$(CELL_MODELS) $(RTL_FILES) tb/cde_tb.sv,+test=core_reset)

# scan shift of the placed netlist
# The kit's cell models are RVT only, so a copy renamed to the LVT and SLVT cells of the netlist is made at run time.
SCAN_DIR := build/scan_check
SCAN_NETLIST := $(VIEWS)/placed.v
SCAN_DEF := $(VIEWS)/placed.def
SCAN_REPORT := $(FLOW_DIR)/reports/$(FLOW_RUN)/scan_chains.rpt
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v)

$(SCAN_DIR)/cells.v: $(KIT_CELL_MODELS)
	test -n "$(KIT_CELL_MODELS)"
	mkdir -p $(dir $@)
	for vt in L SL; do for file in $^; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; echo; done; done > $@

scan-check: $(SCAN_NETLIST) $(SCAN_DEF) $(SCAN_REPORT) $(SCAN_DIR)/cells.v
	$(PYTHON) scripts/scan_chains_to_mem.py --report $(SCAN_REPORT) --mem $(SCAN_DIR)/scan_chains.mem \
		--netlist $(SCAN_NETLIST) --def $(SCAN_DEF) --scan-netlist $(SCAN_DIR)/$(TOP).v
	$(call simulate,cde_scan_tb,$(SCAN_DIR),$(SCAN_DIR)/cells.v tb/fakeram7_64x256.sv $(SCAN_DIR)/$(TOP).v \
		tb/cde_scan_tb.sv,+chains=$(SCAN_DIR)/scan_chains.mem)

ci:
	$(PYTHON) scripts/run_checks.py \
		model='$(MAKE) --no-print-directory model-check' \
		bench='$(MAKE) --no-print-directory bench' \
		lanes2='$(MAKE) --no-print-directory lanes2' \
		unit_accum='$(MAKE) --no-print-directory unit-accum' \
		unit_ifft='$(MAKE) --no-print-directory unit-ifft' \
		four_state='$(MAKE) --no-print-directory four-state' \
		flow='$(MAKE) --no-print-directory ci-flow' \
		placed='$(MAKE) --no-print-directory placed-check' \
		early='$(MAKE) --no-print-directory early' \
		floorplan='$(MAKE) --no-print-directory floorplan-check' \
		scan='$(MAKE) --no-print-directory scan-check' \
		gated='$(MAKE) --no-print-directory gated-share' \
		eco1_bench='$(MAKE) --no-print-directory eco1-ci-bench' \
		eco1_unit_ifft='$(MAKE) --no-print-directory eco1-unit-ifft' \
		eco1_lanes2='$(MAKE) --no-print-directory eco1-lanes2' \
		grade_bench='$(MAKE) --no-print-directory grade-ci-bench' \
		grade_lanes2='$(MAKE) --no-print-directory grade-lanes2' \
		lp_bench='$(MAKE) --no-print-directory lp-ci-bench' \
		lp_gate_open='$(MAKE) --no-print-directory lp-gate-open-rtl' \
		lp_lanes2='$(MAKE) --no-print-directory lp-lanes2' \
		eco2_bench='$(MAKE) --no-print-directory eco2-ci-bench' \
		eco2_enables='$(MAKE) --no-print-directory eco2-sources eco2-enable-checks' \
		compact_bench='$(MAKE) --no-print-directory compact-ci-bench' \
		compact_scan_shift='$(MAKE) --no-print-directory compact-scan-shift' \
		compact_scan_shift_lanes2='$(MAKE) --no-print-directory compact-scan-shift-lanes2' \
		compact_scan_shift_unmended='$(MAKE) --no-print-directory compact-scan-shift-unmended' \
		compact_flow='$(MAKE) --no-print-directory compact-ci-flow' \
		compact_placed='$(MAKE) --no-print-directory compact-placed-check' \
		compact_early='$(MAKE) --no-print-directory compact-early' \
		compact_floorplan='$(MAKE) --no-print-directory compact-floorplan-check'

ci-flow: synth place equivalence

# the sign-off command, then the checks of our own on the routed layout
# releases 1.0 and 1.1 (ECO 1 on the 1.0 database), the speed grade, the power-recovered layout, the spare-cell base
# and ECO 2 on it, each to the end even if another fails, with the hand-off views of each read as a parent reads them.
# One runs at a time, since a sign-off run alone keeps about eleven cores busy, and each one's time and peak memory
# are written to build/signoff-times.txt.
SIGNOFF_CONFIGURATIONS := base eco1 grade lp spare eco2 compact
signoff:
	mkdir -p build
	rm -f build/signoff-times.txt
	status=0; \
	for configuration in $(SIGNOFF_CONFIGURATIONS); do \
		/usr/bin/time -a -o build/signoff-times.txt -f "$$configuration %e s, peak %M KB" \
			$(MAKE) --no-print-directory $$configuration-signoff || status=1; \
	done; \
	cat build/signoff-times.txt; \
	exit $$status

.PHONY: base-signoff
base-signoff: final views
	signoff run signoff/$(TOP).toml --out build/signoff-full
	$(PYTHON) scripts/run_checks.py --log-dir build/signoff-own \
		floorplan='$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DIR)/$(TOP).def \
			--chains $(FLOW_DIR)/reports/$(FLOW_RUN)/scan_chains.rpt' \
		slices='$(PYTHON) scripts/check_slices.py $(FLOW_DIR)/reports/$(FLOW_RUN)/slice_columns_routed.rpt' \
		scan='$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
			SCAN_DEF=$(FINAL_DIR)/$(TOP).def SCAN_DIR=build/scan_check_final' \
		four_state='$(MAKE) --no-print-directory four-state' \
		gated='LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def openroad -exit -no_init scripts/gated_share.tcl' \
		clocks='$(MAKE) --no-print-directory clock-report' \
		parent_read='$(MAKE) --no-print-directory parent-read'

# ECO 1
# The frozen RTL and testbench are copied and patched under build/, and the patched RTL is synthesized as the
# reference of the ECO. The layout is not rebuilt from it: flow/eco1.tcl edits the routed 1.0 database.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/cde_eco1_*.patch))
FROZEN_RTL := $(RTL_FILES)
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(FROZEN_RTL))
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call stamp,design.json $(FROZEN_RTL) $(wildcard tb/*.sv tb/models/*.sv) $(ECO1_PATCHES),)

$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; \
		text = json.dumps(json.load(open("design.json")), indent=2); \
		text = text.replace("\"rtl/", "\"$(ECO1_SRC)/rtl/").replace("\"tb/", "\"$(ECO1_SRC)/tb/"); \
		open("$(ECO1_SRC)/design.json", "w").write(text + "\n")'
	touch $@

.PHONY: eco1-sources eco1-synth
eco1-sources: $(ECO1_SRC)/patched

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SRC)/patched FORCE
	$(call stamp,$(ECO1_RTL) $(SDC) $(SYNTH_SDC) tools/synth.tcl,$(TOP) $(LIBERTY) $(MACRO_LIBERTY))

$(ECO1_NETLIST): RTL_FILES := $(ECO1_RTL)
$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(ECO1_SYNTH_DIR))

$(ECO1_SYNTH_DIR)/cells.txt: $(ECO1_NETLIST) scripts/cell_report.tcl
	@tclsh scripts/cell_report.tcl $< $(MAX_SLVT_PERCENT) $(LIBERTY) $(MACRO_LIBERTY) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco1-synth: $(ECO1_SYNTH_DIR)/cells.txt

# The netlist patch names the registers whose inputs ECO 1 changes: the register port's acknowledge, read data
# bits 15:0 (ID revision and the CLIPPED read), the command request, state, code and snapshot, and the clock gate of
# the command copy. Synthesis restructures logic far from the change, so the list is not taken from a comparison of
# the two netlists, and equivalence with the patched RTL proves it complete.
ECO1_TARGETS := 'u_reg_if\.reg_ack_q\$$.*' 'u_reg_if\.reg_rdata_q\[([0-9]|1[0-5])\]\$$.*' 'u_reg_if\.cmd_req_q\$$.*' \
	'u_reg_if\.cmd_state_q\[[01]\]\$$.*' 'u_reg_if\.cmd_code_q\[[0-2]\]\$$.*' \
	'u_reg_if\.cmd_snapshot_q\[([0-9]|1[0-5])\]\$$.*' 'u_reg_if\.u_copy_gate\.u_icg'
ECO1_PATCH := $(ECO1_DIR)/patch.tcl
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
BASE_RESULTS := $(abspath $(FLOW_DIR))/results/asap7/$(TOP)/base
ECO1_RESULTS := $(abspath $(FLOW_DIR))/results/asap7/$(TOP)/eco1
ECO1_REPORTS := $(FLOW_DIR)/reports/asap7/$(TOP)/eco1
ECO1_FINAL_DIR := build/cde/final_eco1
ECO1_STAMP := $(FLOW_DIR)/eco1.sha256
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=eco1 OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	SDC_FILE=$(abspath $(SDC)) SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

$(ECO1_PATCH): $(NETLIST) $(ECO1_NETLIST) build/cde/final/$(TOP).def scripts/eco_patch.py Makefile
	$(PYTHON) scripts/eco_patch.py --frozen $(NETLIST) --patched $(ECO1_NETLIST) \
		--lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(KIT_LEF)/fakeram7_64x256.lef --layout build/cde/final/$(TOP).def --prefix eco1_ --targets $(ECO1_TARGETS) \
		--out $@ --netlist-out $(ECO1_DIR)/$(TOP).v > $(ECO1_DIR)/patch.log \
		|| { cat $(ECO1_DIR)/patch.log; rm -f $@; exit 1; }
	head -2 $(ECO1_DIR)/patch.log

$(ECO1_DIR)/$(TOP).v: $(ECO1_PATCH)

$(ECO1_STAMP): $(ECO1_PATCH) FORCE
	@test -f $(BASE_RESULTS)/6_final.odb || $(MAKE) --no-print-directory final FLOW_VARIANT=base
	$(call stamp,$(BASE_RESULTS)/6_final.odb $(ECO1_PATCH) $(sort $(wildcard flow/*.mk flow/*.tcl)),)

# the edit on the 1.0 database, then the ECO stage, fill and GDS of the finish stage
$(ECO1_FINAL_DIR)/$(TOP).def: $(ECO1_STAMP)
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_DIR)/$(folder)/asap7/$(TOP)/eco1) $(ECO1_FINAL_DIR)
	mkdir -p $(ECO1_RESULTS) $(ECO1_FINAL_DIR)
	cp $(BASE_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_eco1_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_eco1_start.sdc
	cp $(BASE_RESULTS)/slice_sites.tsv $(ECO1_RESULTS)/
	$(ECO1_ORFS) run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=5_eco1 ECO1_PATCH=$(abspath $(ECO1_PATCH)) \
		> $(ECO1_FINAL_DIR)/edit.log 2>&1
	test -f $(ECO1_RESULTS)/5_route.odb || { tail -30 $(ECO1_FINAL_DIR)/edit.log; exit 1; }
	sed -n '3,14p' $(ECO1_REPORTS)/5_eco1.rpt
	$(PYTHON) scripts/eco_removed.py --report $(ECO1_REPORTS)/5_eco1.rpt --out signoff/cde_eco1_removed.toml --check
	$(ECO1_ORFS) do-finish > $(ECO1_FINAL_DIR)/finish.log 2>&1 || { tail -30 $(ECO1_FINAL_DIR)/finish.log; exit 1; }
	$(ECO1_ORFS) do-gds > $(ECO1_FINAL_DIR)/gds.log 2>&1 || { tail -30 $(ECO1_FINAL_DIR)/gds.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL_DIR)/$(TOP).gds
	LAYOUT_DB=$(ECO1_RESULTS)/6_final.odb LAYOUT_DEF=$@.new LAYOUT_NETLIST=$(ECO1_FINAL_DIR)/$(TOP).v \
		$(ROUTER_RUN) scripts/export_layout.tcl \
		> $(ECO1_FINAL_DIR)/export.log 2>&1 || { tail -20 $(ECO1_FINAL_DIR)/export.log; exit 1; }
	mv $@.new $@

.PHONY: eco1
eco1: $(ECO1_FINAL_DIR)/$(TOP).def

# the layout picture of the ECO record, with the cells that the ECO added marked
.PHONY: eco1-picture
eco1-picture: eco1
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO1_FINAL_DIR)/$(TOP).def --report $(ECO1_REPORTS)/5_eco1.rpt \
		--lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(KIT_LEF)/fakeram7_64x256.lef --png runs/r12_eco1.png

# sign-off of ECO 1, then the checks of our own on its layout
.PHONY: eco1-signoff eco1-equivalence eco1-views
eco1-views: eco1
	$(MAKE) --no-print-directory views FLOW_VARIANT=eco1

eco1-signoff: eco1-views
	signoff run signoff/cde_eco1.toml --out build/signoff-eco1
	$(PYTHON) scripts/run_checks.py --log-dir build/signoff-eco1-own \
		floorplan='$(PYTHON) scripts/check_floorplan.py --def $(ECO1_FINAL_DIR)/$(TOP).def \
			--chains $(ECO1_REPORTS)/scan_chains.rpt' \
		slices='$(PYTHON) scripts/check_slices.py $(ECO1_REPORTS)/slice_columns_routed.rpt' \
		scan='$(MAKE) --no-print-directory scan-check SCAN_NETLIST=build/cde/views_eco1/$(TOP).v \
			SCAN_DEF=$(ECO1_FINAL_DIR)/$(TOP).def SCAN_REPORT=$(ECO1_REPORTS)/scan_chains.rpt SCAN_DIR=build/scan_check_eco1' \
		four_state='$(MAKE) --no-print-directory eco1-four-state' \
		gated='LAYOUT_DEF=$(ECO1_FINAL_DIR)/$(TOP).def openroad -exit -no_init scripts/gated_share.tcl' \
		clocks='$(MAKE) --no-print-directory clock-report FLOW_VARIANT=eco1' \
		equivalence='$(MAKE) --no-print-directory eco1-equivalence' \
		parent_read='$(MAKE) --no-print-directory parent-read FLOW_VARIANT=eco1'

# equivalence of the routed ECO netlist, scan included, with the patched RTL
ECO1_EQUIVALENCE_DIR := build/eco1/equivalence

eco1-equivalence: RTL_FILES := $(ECO1_RTL)
eco1-equivalence: SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_EQUIVALENCE_DIR):
	mkdir -p $@

eco1-equivalence: $(ECO1_SRC)/patched | $(ECO1_EQUIVALENCE_DIR)
	test -f $(ECO1_FINAL_DIR)/$(TOP).v
	$(call prove_equivalence,$(realpath $(ECO1_EQUIVALENCE_DIR)),$(abspath $(ECO1_FINAL_DIR)/$(TOP).v))

# checks of ECO 1 on the patched copy
.PHONY: eco1-bench eco1-ci-bench eco1-unit-ifft eco1-four-state eco1-lanes2
eco1-ci-bench: $(ECO1_SRC)/patched
	signoff run signoff/cde_eco1.toml --only lock,design,bench --out build/signoff-eco1-ci-bench

eco1-bench: $(ECO1_SRC)/patched
	signoff run signoff/cde_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco1-bench

eco1-unit-ifft: $(ECO1_SRC)/patched
	$(call simulate,cde_ifft_tb,$(SIM_DIR)/eco1_ifft,$(addprefix $(ECO1_SRC)/,$(CELL_MODELS) rtl/cde_clock_gate.sv \
		rtl/cde_sram_64x256.sv rtl/cde_twiddle_rom.sv rtl/cde_butterfly.sv rtl/cde_ifft.sv rtl/cde_peak.sv tb/cde_ifft_tb.sv),)

# the workload on the patched copy at two lanes, with the top's default changed as for lanes2
$(SIM_DIR)/eco1_lanes2/cde.sv: $(ECO1_SRC)/patched
	mkdir -p $(dir $@)
	sed 's/parameter int LANES = 4/parameter int LANES = 2/' $(ECO1_SRC)/rtl/cde.sv > $@
	grep -q 'parameter int LANES = 2' $@

eco1-lanes2: $(SIM_DIR)/eco1_lanes2/cde.sv
	$(call simulate,cde_tb,$(SIM_DIR)/eco1_lanes2,$(addprefix $(ECO1_SRC)/,$(CELL_MODELS)) \
		$(filter-out %/cde.sv,$(ECO1_RTL)) $< $(ECO1_SRC)/tb/cde_tb.sv,+test=workload)

eco1-four-state: $(ECO1_SRC)/patched
	$(call simulate,cde_tb,$(SIM_DIR)/eco1_four_state,$(addprefix $(ECO1_SRC)/,$(CELL_MODELS)) $(ECO1_RTL) \
		$(ECO1_SRC)/tb/cde_tb.sv,+test=core_reset)

# configurations
# A configuration is given by a variable that holds its name (LP := cde_lp), its patches in the order in which they
# apply (LP_PATCHES) and, where its core period is not the block's, that period (GRADE_PERIOD_PS). The frozen RTL and
# testbench are copied to build/NAME/src and patched there, and its targets (lp-TARGET) run the common rules on that
# copy in a make of their own. LP_CHECKS lists the checks of our own on its layout, to which it may add.
# LP_PROBES names bench files that bind into the RTL, added with +enable_checks to its two-lane and four-state runs.
define configuration_rules
$(2)_DIR := build/$$($(2))
$(2)_SRC := $$($(2)_DIR)/src
$(2)_RTL := $$(patsubst rtl/%,$$($(2)_SRC)/rtl/%,$$(FROZEN_RTL))
$(2)_SYNTH_DIR := $$($(2)_DIR)/synth
# a trial layout goes by another variant name, the configuration's name with a suffix
$(2)_VARIANT := $$($(2))
$(2)_MAKE = $$(MAKE) --no-print-directory FLOW_VARIANT=$$($(2)_VARIANT) SYNTH_DIR=$$($(2)_SYNTH_DIR) \
	RTL_FILES="$$($(2)_RTL)"$$(if $$($(2)_PERIOD_PS), CORE_PERIOD_PS=$$($(2)_PERIOD_PS))
$(2)_PLUSARGS = $$(if $$($(2)_PERIOD_PS), +period_ns=$$($(2)_PERIOD_PS)e-3)$$(if $$($(2)_PROBES), +enable_checks)

$$($(2)_SRC)/inputs.sha256: FORCE
	$$(call stamp,design.json $$(FROZEN_RTL) $$(wildcard tb/*.sv tb/models/*.sv) $$($(2)_PATCHES),$$($(2)_PERIOD_PS))

$$($(2)_SRC)/patched: $$($(2)_SRC)/inputs.sha256
	rm -rf $$($(2)_SRC)/rtl $$($(2)_SRC)/tb
	cp -r rtl tb $$($(2)_SRC)/
	for patch in $$($(2)_PATCHES); do patch -s -p1 -d $$($(2)_SRC) < $$$$patch || exit 1; done
	$$(PYTHON) -c 'import json; \
		design = json.load(open("design.json")); \
		moved = lambda files: ["$$($(2)_SRC)/" + name for name in files]; \
		design["files"] = moved(design["files"]); \
		design["bench"]["files"] = moved(design["bench"]["files"]); \
		$$(if $$($(2)_PERIOD_PS),$$(call period_edit,$$($(2)_PERIOD_PS))) \
		open("$$($(2)_SRC)/design.json", "w").write(json.dumps(design, indent=2) + "\n")'
	touch $$@

.PHONY: $(1)-sources $(1)-synth $(1)-bench $(1)-ci-bench $(1)-lanes2 $(1)-four-state
$(1)-sources: $$($(2)_SRC)/patched

$(1)-synth: $(1)-sources
	$$($(2)_MAKE) $$(patsubst $(1)-%,%,$$@)

$(1)-ci-bench: $(1)-sources
	signoff run signoff/$$($(2)).toml --only lock,design,bench --out build/signoff-$$($(2))-ci-bench

$(1)-bench: $(1)-sources
	signoff run signoff/$$($(2)).toml --only lock,design,bench,coverage,mutants --out build/signoff-$$($(2))-bench

# the workload on two lanes, with the top's default changed as for lanes2
$$(SIM_DIR)/$$($(2))_lanes2/cde.sv: $$($(2)_SRC)/patched
	mkdir -p $$(dir $$@)
	sed 's/parameter int LANES = 4/parameter int LANES = 2/' $$($(2)_SRC)/rtl/cde.sv > $$@
	grep -q 'parameter int LANES = 2' $$@

$(1)-lanes2: $$(SIM_DIR)/$$($(2))_lanes2/cde.sv
	$$(call simulate,cde_tb,$$(SIM_DIR)/$$($(2))_lanes2,$$(addprefix $$($(2)_SRC)/,$$(CELL_MODELS)) \
		$$(filter-out %/cde.sv,$$($(2)_RTL)) $$< $$($(2)_SRC)/tb/cde_tb.sv $$($(2)_PROBES),+test=workload$$($(2)_PLUSARGS))

$(1)-four-state: $(1)-sources
	$$(call simulate,cde_tb,$$(SIM_DIR)/$$($(2))_four_state,$$(addprefix $$($(2)_SRC)/,$$(CELL_MODELS)) $$($(2)_RTL) \
		$$($(2)_SRC)/tb/cde_tb.sv $$($(2)_PROBES),+test=core_reset$$($(2)_PLUSARGS))
endef

# the clock of a configuration at its own period, in its copy of design.json
period_edit = clock = design["clocks"][0]; assert clock["port"] == "clk"; clock["period_ns"] = clock["target_ns"] = $(1) / 1000;

# layout of a configuration by the flow, its sign-off and the checks of our own on it
define layout_rules
.PHONY: $(1)-place $(1)-grt $(1)-final $(1)-views $(1)-equivalence $(1)-routed-equivalence $(1)-placed-check \
	$(1)-early $(1)-floorplan-check $(1)-ci-flow $(1)-clock-report $(1)-hold-buffers $(1)-hold-causes $(1)-picture \
	$(1)-parent-read $(1)-signoff $(1)-route-margin
$(1)-place $(1)-grt $(1)-final $(1)-views $(1)-equivalence $(1)-routed-equivalence $(1)-placed-check \
		$(1)-floorplan-check $(1)-ci-flow $(1)-clock-report $(1)-hold-buffers $(1)-hold-causes $(1)-picture \
		$(1)-parent-read $(1)-route-margin: $(1)-sources
	$$($(2)_MAKE) $$(patsubst $(1)-%,%,$$@)

$(1)-early: $(1)-sources
	$$($(2)_MAKE) early EARLY_CONFIG=signoff/$$($(2)).toml EARLY_OUT=build/signoff-$$($(2))-early

$(2)_FINAL_DIR := build/cde/final_$$($(2))
$(2)_REPORTS := $$(FLOW_DIR)/reports/asap7/$$(TOP)/$$($(2))
$(2)_CHECKS = floorplan='$$(PYTHON) scripts/check_floorplan.py --def $$($(2)_FINAL_DIR)/$$(TOP).def \
		--chains $$($(2)_REPORTS)/scan_chains.rpt --variant $$($(2))' \
	slices='$$(PYTHON) scripts/check_slices.py $$($(2)_REPORTS)/slice_columns_routed.rpt' \
	scan='$$(MAKE) --no-print-directory scan-check SCAN_NETLIST=build/cde/views_$$($(2))/$$(TOP).v \
		SCAN_DEF=$$($(2)_FINAL_DIR)/$$(TOP).def SCAN_REPORT=$$($(2)_REPORTS)/scan_chains.rpt SCAN_DIR=build/scan_check_$$($(2))' \
	four_state='$$(MAKE) --no-print-directory $(1)-four-state' \
	gated='LAYOUT_DEF=$$($(2)_FINAL_DIR)/$$(TOP).def openroad -exit -no_init scripts/gated_share.tcl' \
	clocks='$$(MAKE) --no-print-directory $(1)-clock-report' \
	equivalence='$$(MAKE) --no-print-directory $(1)-routed-equivalence' \
	parent_read='$$(MAKE) --no-print-directory $(1)-parent-read'

# sign-off, then the checks of our own on the layout
# The checks start make, which make can't see through the variable, so their line is marked.
$(1)-signoff: $(1)-views
	signoff run signoff/$$($(2)).toml --out build/signoff-$$($(2))
	+$$(PYTHON) scripts/run_checks.py --log-dir build/signoff-$$($(2))-own $$($(2)_CHECKS)

# the checks of our own alone, on the layout as built
.PHONY: $(1)-own-checks
$(1)-own-checks:
	+$$(PYTHON) scripts/run_checks.py --log-dir build/signoff-$$($(2))-own $$($(2)_CHECKS)
endef

# The bench must catch a memory gate stuck open, planted in a copy of the patched RTL and in the routed netlist. Each
# run must fail, and on the bench's message for a clock edge without an access, while the same run of the routed
# netlist as it is passes.
MEMORY_GATE_FAULT := tests/faults/cde_lp_gate_open.patch
MEMORY_COUNT := 7

define memory_gate_rules
$(2)_GATE_OPEN_DIR := $$($(2)_DIR)/gate_open
$(2)_GATE_OPEN_SOURCES = $$($(2)_GATE_OPEN_DIR)/rtl/src/tb/models/icgx1_model.sv \
	$$(patsubst $$($(2)_SRC)/%,$$($(2)_GATE_OPEN_DIR)/rtl/src/%,$$($(2)_RTL)) $$($(2)_GATE_OPEN_DIR)/rtl/src/tb/fakeram7_64x256.sv \
	$$($(2)_GATE_OPEN_DIR)/rtl/src/tb/cde_tb.sv
$(2)_GATE_OPEN_NETLIST_SOURCES = $$(SCAN_DIR)/cells.v $$($(2)_SRC)/tb/fakeram7_64x256.sv $$($(2)_GATE_OPEN_DIR)/netlist/cde.v \
	$$($(2)_SRC)/tb/cde_tb.sv
$(2)_ROUTED_NETLIST_SOURCES = $$(SCAN_DIR)/cells.v $$($(2)_SRC)/tb/fakeram7_64x256.sv build/cde/views_$$($(2))/$$(TOP).v \
	$$($(2)_SRC)/tb/cde_tb.sv
$(2)_GATE_OPEN_TEST := +test=single_bin

.PHONY: $(1)-gate-open $(1)-gate-open-rtl $(1)-gate-open-netlist $(1)-gate-open-run
$(1)-gate-open: $(1)-gate-open-rtl $(1)-gate-open-netlist

$(1)-gate-open-rtl: $(1)-sources
	rm -rf $$($(2)_GATE_OPEN_DIR)/rtl
	mkdir -p $$($(2)_GATE_OPEN_DIR)/rtl
	cp -r $$($(2)_SRC) $$($(2)_GATE_OPEN_DIR)/rtl/src
	patch -s -p1 -d $$($(2)_GATE_OPEN_DIR)/rtl/src < $$(MEMORY_GATE_FAULT)
	! $$(MAKE) --no-print-directory $(1)-gate-open-run $(2)_GATE_OPEN_RUN=rtl $(2)_GATE_OPEN_FILES="$$($(2)_GATE_OPEN_SOURCES)"
	grep -m1 'clock edge at u_' $$($(2)_GATE_OPEN_DIR)/rtl/run.log

$(1)-gate-open-netlist: $(1)-sources $$(SCAN_DIR)/cells.v
	$$(MAKE) --no-print-directory $(1)-gate-open-run $(2)_GATE_OPEN_RUN=routed $(2)_GATE_OPEN_FILES="$$($(2)_ROUTED_NETLIST_SOURCES)"
	rm -rf $$($(2)_GATE_OPEN_DIR)/netlist
	mkdir -p $$($(2)_GATE_OPEN_DIR)/netlist
	sed -e '/u_clock_gate\.u_icg /,/);/s/\.ENA([^)]*)/.ENA(1'"'"'b1)/' build/cde/views_$$($(2))/$$(TOP).v \
		> $$($(2)_GATE_OPEN_DIR)/netlist/cde.v
	test "$$$$(grep -c "\.ENA(1'b1)" $$($(2)_GATE_OPEN_DIR)/netlist/cde.v)" -eq $$(MEMORY_COUNT)
	! $$(MAKE) --no-print-directory $(1)-gate-open-run $(2)_GATE_OPEN_RUN=netlist \
		$(2)_GATE_OPEN_FILES="$$($(2)_GATE_OPEN_NETLIST_SOURCES)"
	grep -m1 'clock edge at u_' $$($(2)_GATE_OPEN_DIR)/netlist/run.log

$(1)-gate-open-run:
	$$(call simulate,cde_tb,$$($(2)_GATE_OPEN_DIR)/$$($(2)_GATE_OPEN_RUN),$$($(2)_GATE_OPEN_FILES),$$($(2)_GATE_OPEN_TEST))
endef

# checks of a layout whose memories are clocked through their own gates
memory_checks = gate_open='$(MAKE) --no-print-directory $(1)-gate-open' \
	macro_grid='LAYOUT_DEF=$($(2)_FINAL_DIR)/$(TOP).def openroad -exit -no_init scripts/macro_grid_report.tcl'

# speed grade cde_1100
# Release 1.1's function at 909 ps, laid out anew from synthesis, with ECO 1's patches and then the grade's own.
GRADE := cde_1100
GRADE_PERIOD_PS := 909
GRADE_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/$(GRADE)_*.patch))
$(eval $(call configuration_rules,grade,GRADE))
$(eval $(call layout_rules,grade,GRADE))

# power-recovered layout cde_lp
# Release 1.1's function with each memory's clock gated by its own chip enable, at 1.0 ns, with ECO 1's patches and
# then its own.
LP := cde_lp
LP_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/$(LP)_*.patch))
$(eval $(call configuration_rules,lp,LP))
$(eval $(call layout_rules,lp,LP))
$(eval $(call memory_gate_rules,lp,LP))
LP_CHECKS += $(call memory_checks,lp,LP)

# spare-cell base cde_spare
# The function of cde_lp, from the same sources, laid out anew with groups of spare cells.
SPARE := cde_spare
SPARE_PATCHES := $(LP_PATCHES)
$(eval $(call configuration_rules,spare,SPARE))
$(eval $(call layout_rules,spare,SPARE))
$(eval $(call memory_gate_rules,spare,SPARE))
SPARE_CHECKS += $(call memory_checks,spare,SPARE) \
	spares='$(PYTHON) scripts/spare_report.py --def $(SPARE_FINAL_DIR)/$(TOP).def \
		--groups $(SPARE_REPORTS)/spare_groups.rpt --variant $(SPARE)'

# planted fault of the spare checks: the routed layout without group 00, whose south-west corner is then out of
# reach
SPARE_FAULT_GROUPS := 0

define spare_fault_rules
$(2)_FAULT_DIR := $$($(2)_DIR)/group_removed

.PHONY: $(1)-group-removed
$(1)-group-removed:
	mkdir -p $$($(2)_FAULT_DIR)
	$$(PYTHON) tests/faults/spare_group_removed.py --def $$($(2)_FINAL_DIR)/$$(TOP).def --group $$(SPARE_FAULT_GROUPS) \
		--out $$($(2)_FAULT_DIR)/$$(TOP).def
	! $$(PYTHON) scripts/check_floorplan.py --def $$($(2)_FAULT_DIR)/$$(TOP).def --chains $$($(2)_REPORTS)/scan_chains.rpt \
		--variant $$($(2)) > $$($(2)_FAULT_DIR)/floorplan.log
	grep -A1 '^FAIL  spare reach' $$($(2)_FAULT_DIR)/floorplan.log
	! $$(PYTHON) scripts/spare_report.py --def $$($(2)_FAULT_DIR)/$$(TOP).def --groups $$($(2)_REPORTS)/spare_groups.rpt \
		--variant $$($(2)) > $$($(2)_FAULT_DIR)/report.log
	grep '^FAIL  full group 00 is missing' $$($(2)_FAULT_DIR)/report.log
endef
$(eval $(call spare_fault_rules,spare,SPARE))

SPARE_CHECKS += spare_fault='$(MAKE) --no-print-directory spare-group-removed'

# ECO 2 cde_eco2
# The function of cde_lp with the ECO 2 patches applied last. The patched RTL is synthesized as the reference of the
# ECO, whose layout is an edit of the routed cde_spare database in metal and vias, so it has no flow rules here.
ECO2 := cde_eco2
ECO2_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/$(ECO2)_*.patch))
ECO2_PROBES = $(ECO2_SRC)/tb/cde_enable_probes.sv
$(eval $(call configuration_rules,eco2,ECO2))

# The enable probes of ECO 2's bench, armed by +enable_checks, in the four runs of the extra bench: the cycles in which
# the FFT top-row gate, the copy selects and the read-data gate are enabled, against the specification. The runs take
# the patched copy as it stands and never remake it, so that a wrong copy planted in it is what they simulate; with no
# patched copy they fail.
ECO2_PROBE_RUNS := workload block_count_2 core_reset reg_reset
.PHONY: eco2-enable-checks $(addprefix eco2-enable-check-,$(ECO2_PROBE_RUNS))
eco2-enable-checks: $(addprefix eco2-enable-check-,$(ECO2_PROBE_RUNS))
$(addprefix eco2-enable-check-,$(ECO2_PROBE_RUNS)): eco2-enable-check-%:
	@test -f $(ECO2_SRC)/patched && test -f $(ECO2_SRC)/tb/cde_enable_probes.sv \
		|| { echo "eco2-enable-checks: no patched copy in $(ECO2_SRC) (make eco2-sources)"; exit 1; }
	@echo "enable probes, run $*"
	@$(call simulate,cde_tb,$(SIM_DIR)/$(ECO2)_enable_$*,$(addprefix $(ECO2_SRC)/,$(CELL_MODELS)) $(ECO2_RTL) \
		$(ECO2_SRC)/tb/cde_tb.sv $(ECO2_SRC)/tb/cde_enable_probes.sv,+test=$* +enable_checks)

# the same probes on the patched copy of another configuration with ECO 2's function
define enable_probe_rules
.PHONY: $(1)-enable-checks $$(addprefix $(1)-enable-check-,$$(ECO2_PROBE_RUNS))
$(1)-enable-checks: $$(addprefix $(1)-enable-check-,$$(ECO2_PROBE_RUNS))
$$(addprefix $(1)-enable-check-,$$(ECO2_PROBE_RUNS)): $(1)-enable-check-%:
	@test -f $$($(2)_SRC)/patched && test -f $$($(2)_SRC)/tb/cde_enable_probes.sv \
		|| { echo "$(1)-enable-checks: no patched copy in $$($(2)_SRC) (make $(1)-sources)"; exit 1; }
	@echo "enable probes, run $$*"
	@$$(call simulate,cde_tb,$$(SIM_DIR)/$$($(2))_enable_$$*,$$(addprefix $$($(2)_SRC)/,$$(CELL_MODELS)) $$($(2)_RTL) \
		$$($(2)_SRC)/tb/cde_tb.sv $$($(2)_SRC)/tb/cde_enable_probes.sv,+test=$$* +enable_checks)
endef

# The netlist patch finds the nets that the change needs by their function and maps the new logic onto the base's
# spare cells, chosen by distance. The edit, the route of the changed nets alone, the splice of their wiring and the
# GDS follow, each from the last one's files.
SPARE_RESULTS := $(abspath $(FLOW_DIR))/results/asap7/$(TOP)/$(SPARE)
ECO2_RESULTS := $(abspath $(FLOW_DIR))/results/asap7/$(TOP)/$(ECO2)
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_FINAL_DIR := build/cde/final_$(ECO2)
ECO2_STAMP := $(ECO2_LAYOUT)/inputs.sha256
ECO2_FILES := scripts/eco2_patch.py scripts/def_splice.py flow/eco2_edit.tcl flow/eco2_route.tcl flow/eco2_finish.tcl
SPARE_GROUPS_REPORT := $(FLOW_DIR)/reports/asap7/$(TOP)/$(SPARE)/spare_groups.rpt
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=$(ECO2) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	SDC_FILE=$(abspath $(SDC))

$(ECO2_STAMP): FORCE
	@test -f $(SPARE_RESULTS)/6_final.odb || $(MAKE) --no-print-directory spare-final
	$(call stamp,$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.v $(SPARE_GROUPS_REPORT) $(ECO2_FILES) \
		flow/layer_rc.tcl,$(LIBERTY))

$(ECO2_FINAL_DIR)/$(TOP).def: $(ECO2_STAMP)
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_DIR)/$(folder)/asap7/$(TOP)/$(ECO2)) $(ECO2_FINAL_DIR)
	mkdir -p $(ECO2_RESULTS) $(ECO2_FINAL_DIR) $(ECO2_LAYOUT) $(foreach folder,logs reports objects,$(FLOW_DIR)/$(folder)/asap7/$(TOP)/$(ECO2))
	$(PYTHON) scripts/eco2_patch.py --netlist $(SPARE_RESULTS)/6_final.v --def build/cde/final_$(SPARE)/$(TOP).def \
		--groups $(SPARE_GROUPS_REPORT) --liberty $(LIBERTY) --patch $(ECO2_LAYOUT)/patch.tcl --used $(ECO2_LAYOUT)/used.txt --names $(ECO2_LAYOUT)/names.txt \
		> $(ECO2_LAYOUT)/patch.log || { cat $(ECO2_LAYOUT)/patch.log; exit 1; }
	ECO2_START_DB=$(SPARE_RESULTS)/6_final.odb ECO2_PATCH=$(ECO2_LAYOUT)/patch.tcl ECO2_NETS=$(ECO2_LAYOUT)/nets.txt \
		ECO2_OUT_DEF=$(ECO2_LAYOUT)/edit.def $(ROUTER_RUN) flow/eco2_edit.tcl > $(ECO2_LAYOUT)/edit.log 2>&1 \
		|| { tail -20 $(ECO2_LAYOUT)/edit.log; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO2_EDIT_DEF=$(ECO2_LAYOUT)/edit.def ECO2_NETS=$(ECO2_LAYOUT)/nets.txt \
		ECO2_DRC_REPORT=$(ECO2_LAYOUT)/route_drc.rpt ECO2_ROUTED_DEF=$(ECO2_LAYOUT)/routed.def \
		$(ROUTER_RUN) flow/eco2_route.tcl > $(ECO2_LAYOUT)/route.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/route.log; exit 1; }
	test ! -s $(ECO2_LAYOUT)/route_drc.rpt || { head -20 $(ECO2_LAYOUT)/route_drc.rpt; exit 1; }
	$(PYTHON) scripts/def_splice.py --into $(ECO2_LAYOUT)/edit.def --from $(ECO2_LAYOUT)/routed.def \
		--nets $(ECO2_LAYOUT)/nets.txt --out $(ECO2_RESULTS)/6_final.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO2_FINAL_DEF=$(ECO2_RESULTS)/6_final.def RESULTS_DIR=$(ECO2_RESULTS) \
		ECO2_LIBERTY="$(LIBERTY) $(MACRO_LIBERTY)" LAYER_PARASITICS_FILE=flow/layer_rc.tcl RCX_RULES=$(RC_RULES) \
		$(ROUTER_RUN) flow/eco2_finish.tcl > $(ECO2_LAYOUT)/finish.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/finish.log; exit 1; }
	cp $(SPARE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_ORFS) do-gds > $(ECO2_LAYOUT)/gds.log 2>&1 || { tail -30 $(ECO2_LAYOUT)/gds.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL_DIR)/$(TOP).gds
	grep '^eco2:' $(ECO2_LAYOUT)/patch.log $(ECO2_LAYOUT)/edit.log | sed 's/^[^:]*://'
	cp $(ECO2_RESULTS)/6_final.def $@

.PHONY: eco2 eco2-reference
eco2: $(ECO2_FINAL_DIR)/$(TOP).def

# The reference of ECO 2 is the base's synthesized netlist with the same logic added, as the layout is the base's
# database with it. The patched RTL's own synthesis builds the lane multipliers otherwise, which left 70 of their
# registers undecided in sign-off's equivalence check against the base's layout.
ECO2_REFERENCE := $(ECO2_DIR)/$(TOP).v
$(ECO2_REFERENCE): $(SPARE_SYNTH_DIR)/$(TOP).v scripts/eco2_patch.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco2_patch.py --reference-in $< --reference-out $@.new --liberty $(LIBERTY) > $(ECO2_DIR)/reference.log \
		|| { cat $(ECO2_DIR)/reference.log; exit 1; }
	mv $@.new $@
	tail -1 $(ECO2_DIR)/reference.log

eco2-reference: $(ECO2_REFERENCE)

# the common rules on the edited layout, with ECO 2's sources and reference
.PHONY: eco2-views eco2-routed-equivalence eco2-clock-report eco2-hold-buffers eco2-parent-read eco2-signoff eco2-picture
eco2-views eco2-clock-report eco2-hold-buffers eco2-parent-read: eco2-sources
	$(ECO2_MAKE) $(patsubst eco2-%,%,$@)

$(eval $(call memory_gate_rules,eco2,ECO2))

# equivalence of the routed ECO netlist, scan included, with the patched RTL
# The two spare flops that hold the new registers keep their spare names in the layout. The checker's copy of the
# netlist names them as the registers of the patched RTL, which changes no cell or connection; under their spare
# names its search for a relation ran out of its 300 s.
ECO2_EQUIVALENCE_DIR := build/cde/equivalence_$(ECO2)_routed
# In a make on the ECO layout's variant the common rule already makes this folder.
ifneq ($(ECO2_EQUIVALENCE_DIR),$(ROUTED_EQUIVALENCE_DIR))
$(ECO2_EQUIVALENCE_DIR):
	mkdir -p $@
endif

eco2-routed-equivalence: RTL_FILES := $(ECO2_RTL)
eco2-routed-equivalence: SYNTH_DIR := $(ECO2_SYNTH_DIR)
eco2-routed-equivalence: eco2 eco2-synth | $(ECO2_EQUIVALENCE_DIR)
	test -n "$(realpath $(ECO2_EQUIVALENCE_DIR))"
	LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO2_EQUIVALENCE_DIR)/routed.def \
		LAYOUT_NETLIST=$(ECO2_EQUIVALENCE_DIR)/routed.v $(ROUTER_RUN) scripts/export_layout.tcl \
		> $(ECO2_EQUIVALENCE_DIR)/export.log 2>&1 || { tail -20 $(ECO2_EQUIVALENCE_DIR)/export.log; exit 1; }
	$(PYTHON) -c 'import re, sys; \
		text = open("$(ECO2_EQUIVALENCE_DIR)/routed.v").read(); \
		names = [line.split() for line in open("$(ECO2_LAYOUT)/names.txt") if line.strip() and not line.startswith("#")]; \
		counts = [len(re.findall(r"\s" + re.escape(spare) + r"\s*\(", text)) for spare, register in names]; \
		counts == [1] * len(names) or sys.exit(f"spare flops not found once each: {counts}"); \
		text = [text := re.sub(r"(\s)" + re.escape(spare) + r"(\s*\()", lambda m: m.group(1) + "\\" + register + " " + m.group(2), text) for spare, register in names][-1]; \
		open("$(ECO2_EQUIVALENCE_DIR)/named.v", "w").write(text)'
	$(call prove_equivalence,$(realpath $(ECO2_EQUIVALENCE_DIR)),$(abspath $(ECO2_EQUIVALENCE_DIR)/named.v))

# the layout picture of the ECO record, with the spares that the ECO took marked
KIT_CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_LEF)/fakeram7_64x256.lef
eco2-picture: eco2
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO2_FINAL_DIR)/$(TOP).def --used $(ECO2_LAYOUT)/used.txt --spares \
		--lef $(KIT_CELL_LEFS) --png runs/r16_eco2.png --width 1200

# worst setup and hold into every register whose D pin the ECO moved, at the slow and fast corners
.PHONY: eco2-paths
eco2-paths: eco2
	for corner in SS FF; do \
		PATHS_CORNER=$$corner PATHS_DEF=$(ECO2_FINAL_DIR)/$(TOP).def PATHS_SPEF=$(ECO2_RESULTS)/6_final.spef \
			PATHS_SDC=constraints/$(TOP)_func.sdc \
			PATHS_INSTANCES="$$(sed -n 's/^ *{{\([^}]*\)} D {.*/\1/p' $(ECO2_LAYOUT)/patch.tcl)" \
			openroad -exit -no_init -threads $(THREADS) scripts/eco_paths.tcl > $(ECO2_LAYOUT)/paths_$$corner.log 2>&1; \
			status=$$?; grep -E '^(SS|FF|FAIL)' $(ECO2_LAYOUT)/paths_$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

# the layers and vias of each net that the ECO routed, in the ECO layout and in the base, and the masks they touch
.PHONY: eco2-masks
eco2-masks: eco2
	$(PYTHON) scripts/net_layers.py --def $(ECO2_FINAL_DIR)/$(TOP).def --base build/cde/final_$(SPARE)/$(TOP).def \
		--nets $(ECO2_LAYOUT)/nets.txt > $(ECO2_LAYOUT)/masks.txt || { cat $(ECO2_LAYOUT)/masks.txt; exit 1; }
	grep -E '^(nets|mask) ' $(ECO2_LAYOUT)/masks.txt

# The checks of our own read the base's chain report and settings, since the ECO keeps every cell and chain.
ECO2_CHECKS = floorplan='$(PYTHON) scripts/check_floorplan.py --def $(ECO2_FINAL_DIR)/$(TOP).def \
		--chains $(SPARE_REPORTS)/scan_chains.rpt --variant $(SPARE)' \
	scan='$(MAKE) --no-print-directory scan-check SCAN_NETLIST=build/cde/views_$(ECO2)/$(TOP).v \
		SCAN_DEF=$(ECO2_FINAL_DIR)/$(TOP).def SCAN_REPORT=$(SPARE_REPORTS)/scan_chains.rpt SCAN_DIR=build/scan_check_$(ECO2)' \
	four_state='$(MAKE) --no-print-directory eco2-four-state' \
	gated='LAYOUT_DEF=$(ECO2_FINAL_DIR)/$(TOP).def openroad -exit -no_init scripts/gated_share.tcl' \
	clocks='$(MAKE) --no-print-directory eco2-clock-report' \
	equivalence='$(MAKE) --no-print-directory eco2-routed-equivalence' \
	parent_read='$(MAKE) --no-print-directory eco2-parent-read' \
	enables='$(MAKE) --no-print-directory eco2-enable-checks' \
	spares='$(PYTHON) scripts/spare_report.py --def $(ECO2_FINAL_DIR)/$(TOP).def \
		--groups $(SPARE_REPORTS)/spare_groups.rpt --variant $(SPARE) --used $(ECO2_LAYOUT)/used.txt' \
	$(call memory_checks,eco2,ECO2)

eco2-signoff: eco2-views eco2-reference
	signoff run signoff/$(ECO2).toml --out build/signoff-$(ECO2)
	+$(MAKE) --no-print-directory eco2-own-checks

# the own checks alone, on the layout as built
.PHONY: eco2-own-checks
eco2-own-checks:
	+$(PYTHON) scripts/run_checks.py --log-dir build/signoff-$(ECO2)-own $(ECO2_CHECKS)

# area-recovered derivative cde_compact
# The function of cde_eco2, from the same patches, synthesized and laid out anew in a smaller L outline with spare
# cells. Its own patches follow ECO 2's: the RTL's assertions are held off in scan shift, which synthesis does not
# see, and the bench gains the scan shift run.
COMPACT := cde_compact
COMPACT_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/$(COMPACT)_*.patch))
$(eval $(call configuration_rules,compact,COMPACT))
$(eval $(call layout_rules,compact,COMPACT))
$(eval $(call memory_gate_rules,compact,COMPACT))
$(eval $(call spare_fault_rules,compact,COMPACT))
$(eval $(call enable_probe_rules,compact,COMPACT))
COMPACT_CHECKS += $(call memory_checks,compact,COMPACT) \
	spares='$(PYTHON) scripts/spare_report.py --def $(COMPACT_FINAL_DIR)/$(TOP).def \
		--groups $(COMPACT_REPORTS)/spare_groups.rpt --variant $(COMPACT)' \
	spare_fault='$(MAKE) --no-print-directory compact-group-removed' \
	enables='$(MAKE) --no-print-directory compact-enable-checks'

# The parent balances its tree to release 1.1's mean register latency, which the derivative may undercut but not
# pass by more than 10 ps: release 1.1's means at SS and FF by the clock report (runs/r15_power_recovery.rst) plus
# 10 ps.
COMPACT_CLOCK_BOUNDS := CLOCK_MEAN_LIMIT_SS="clk 270.3 reg_clk 149.8" CLOCK_MEAN_LIMIT_FF="clk 158.3 reg_clk 83.5"
COMPACT_CHECKS := $(subst clocks='$(MAKE) --no-print-directory compact-clock-report',compact_clocks='$(MAKE) \
	--no-print-directory compact-clock-report $(COMPACT_CLOCK_BOUNDS)',$(COMPACT_CHECKS))

# the parent read of the derivative's own outline, notch corner and mean insertion delays at SS (clock report on the
# final DEF with the views' SS parasitics and timing.sdc, runs/r18_compact.rst)
COMPACT_PARENT := PARENT_OUTLINE="211.356 124.2" PARENT_NOTCH="158.49 74.52" PARENT_INSERTION="clk 198.0 reg_clk 80.6"
COMPACT_CHECKS := $(subst compact-parent-read',compact-parent-read $(COMPACT_PARENT)',$(COMPACT_CHECKS))
COMPACT_CHECKS += scan_shift='$(MAKE) --no-print-directory compact-scan-shift' \
	scan_shift_lanes2='$(MAKE) --no-print-directory compact-scan-shift-lanes2' \
	scan_shift_unmended='$(MAKE) --no-print-directory compact-scan-shift-unmended'

# scan shift in the middle of a sweep with the RTL's assertions on, then both resets and a checked sweep, at both lane
# counts; on the sources without the assertions' hold-off in shift the same run must fail on the register interface's
# check that the core's configuration holds during a sweep
COMPACT_SCAN_SHIFT_DIR := $(SIM_DIR)/$(COMPACT)_scan_shift
COMPACT_UNMENDED_DIR := $(COMPACT_DIR)/unmended
COMPACT_UNMENDED_RTL := $(patsubst $(COMPACT_SRC)/%,$(COMPACT_UNMENDED_DIR)/src/%,$(COMPACT_RTL))
COMPACT_MEND_PATCH := eco/$(COMPACT)_rtl.patch

.PHONY: compact-scan-shift compact-scan-shift-lanes2 compact-scan-shift-unmended compact-scan-shift-run
compact-scan-shift: compact-sources
	$(call simulate,cde_tb,$(COMPACT_SCAN_SHIFT_DIR)/lanes4,$(addprefix $(COMPACT_SRC)/,$(CELL_MODELS)) $(COMPACT_RTL) \
		$(COMPACT_SRC)/tb/cde_tb.sv,+test=scan_shift)

compact-scan-shift-lanes2: $(SIM_DIR)/$(COMPACT)_lanes2/cde.sv
	$(call simulate,cde_tb,$(COMPACT_SCAN_SHIFT_DIR)/lanes2,$(addprefix $(COMPACT_SRC)/,$(CELL_MODELS)) \
		$(filter-out %/cde.sv,$(COMPACT_RTL)) $< $(COMPACT_SRC)/tb/cde_tb.sv,+test=scan_shift)

compact-scan-shift-unmended: compact-sources
	rm -rf $(COMPACT_UNMENDED_DIR)
	mkdir -p $(COMPACT_UNMENDED_DIR)/src
	cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_UNMENDED_DIR)/src/
	patch -s -R -p1 -d $(COMPACT_UNMENDED_DIR)/src < $(COMPACT_MEND_PATCH)
	! grep -q "scan_en !== 1'b0" $(COMPACT_UNMENDED_RTL)
	! $(MAKE) --no-print-directory compact-scan-shift-run
	grep -m1 -A1 'cde_reg_if.sv:492' $(COMPACT_UNMENDED_DIR)/run/run.log

compact-scan-shift-run:
	$(call simulate,cde_tb,$(COMPACT_UNMENDED_DIR)/run,$(addprefix $(COMPACT_UNMENDED_DIR)/src/,$(CELL_MODELS)) \
		$(COMPACT_UNMENDED_RTL) $(COMPACT_UNMENDED_DIR)/src/tb/cde_tb.sv,+test=scan_shift)

# the picture of a trial arrangement after the tree is built, registers coloured by unit and the edges that the
# global route's full route left over, for the run record
.PHONY: trial-picture
TRIAL_CONGESTION = $(firstword $(wildcard $(FLOW_DIR)/reports/$(FLOW_RUN)/congestion_full_route.rpt) /dev/null)
trial-picture:
	mkdir -p $(VIEWS)
	LAYOUT_DB=$(RESULTS)/4_1_cts.odb LAYOUT_DEF=$(VIEWS)/cts.def $(ROUTER_RUN) scripts/export_layout.tcl \
		> $(VIEWS)/export_cts.log 2>&1 || { tail -20 $(VIEWS)/export_cts.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py --def $(VIEWS)/cts.def --congestion $(TRIAL_CONGESTION) --units \
		--out runs/r18_$(FLOW_VARIANT).png

# the README's layout picture from the compact's routed DEF, cells coloured by unit
.PHONY: compact-readme-picture
compact-readme-picture:
	$(PYTHON_EXE) scripts/unit_picture.py --def $(COMPACT_FINAL_DIR)/$(TOP).def \
		--lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/fakeram7_64x256.lef --png doc/layout.png

# every folder that make writes lies under build/, which may be a link and stays
clean:
	test ! -d build || find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +

# the global route's margin: the edges within one track of their capacity, by layer and tile
.PHONY: route-margin
route-margin:
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/route_margin.tcl) RUN_LOG_NAME_STEM=route_margin \
		MARGIN_DB=$(RESULTS)/5_1_grt.odb MARGIN_DIR=$(abspath $(VIEWS)) MARGIN_TILE=20 > $(VIEWS)/route_margin.log 2>&1 \
		|| { tail -20 $(VIEWS)/route_margin.log; exit 1; }
	grep '^route margin' $(VIEWS)/route_margin.log

# alignments of the parent's bump array over the compact outline and release 1.1's, with the worst of each rail
# (runs/r19_supply.rst)
BUMP_LEFS := $(KIT_CELL_LEFS) $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
.PHONY: bump-regions bump-ir
bump-regions:
	$(PYTHON) scripts/bump_regions.py --def $(COMPACT_FINAL_DIR)/$(TOP).def --lef $(BUMP_LEFS) --name cde_compact \
		--sources signoff/cde_compact.toml > runs/r19_regions_compact.txt
	$(PYTHON) scripts/bump_regions.py --def $(SPARE_FINAL_DIR)/$(TOP).def --lef $(BUMP_LEFS) --name cde_spare \
		--sources $(addprefix signoff/,cde.toml cde_eco1.toml cde_1100.toml cde_lp.toml cde_spare.toml cde_eco2.toml) \
		> runs/r19_regions_release_1_1.txt

# sign-off's drop analysis at each analysis configuration's alignment, each into its own folder; the configurations
# named r15_ judge release 1.5's layout and need it built from commit d4b9113
BUMP_CONFIGS := $(filter-out signoff/bumps/r15_%,$(sort $(wildcard signoff/bumps/*.toml)))
bump-ir:
	status=0; \
	for config in $(BUMP_CONFIGS); do \
		name=$$(basename $$config .toml); \
		signoff run $$config --only ir --out build/bumps/$$name > build/bumps_$$name.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) +ir|drop/' build/bumps_$$name.log | sed "s|^|$$name: |"; \
	done; \
	exit $$status

# the compact layout at every corner of the regions that leave a rail three bumps or fewer
SWEEP_JOBS ?= 10
.PHONY: compact-bump-sweep
compact-bump-sweep:
	mkdir -p build/bumps/sweep
	$(PYTHON) scripts/bump_regions.py --def $(COMPACT_FINAL_DIR)/$(TOP).def --lef $(BUMP_LEFS) --corners 3 \
		> build/bumps/sweep/corners.txt
	$(PYTHON) scripts/bump_sweep.py --config signoff/cde_compact.toml --def $(COMPACT_FINAL_DIR)/$(TOP).def \
		--corners build/bumps/sweep/corners.txt --folder build/bumps/sweep --jobs $(SWEEP_JOBS) --keep \
		--table runs/r19_sweep_compact.txt
