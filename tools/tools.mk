SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := tools/eqcheck.yaml

# the stock flow runs on the router
OPENROAD_EXE := $(shell command -v $(ROUTER))
ROUTER_RUN = $(ROUTER) -exit -no_init -threads $(THREADS)

# synthesis into $(1)
define synthesize
@mkdir -p $(1)
@echo "synthesis of $(TOP)$(if $(LANES), with LANES=$(LANES)) into $(1)"
@SYNTH_OUT=$(abspath $(1)) SYNTH_TOP=$(TOP) SYNTH_LANES=$(LANES) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	SYNTH_LIBERTY="$(LIBERTY)" SYNTH_MACRO_LIBERTY="$(MACRO_LIBERTY)" \
	$(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -40 $(1)/synth.log; exit 1; }
@grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(1)/synth.log || true
endef

comma := ,
space := $(subst x, ,x)

# Equivalence of the netlist $(2) with the RTL, in the real folder $(1). The checker refuses a path through a link
# and inputs in its own folder, so they go one folder below.
define prove_equivalence
@echo "equivalence of $(2) with the RTL in $(1)"
@rm -rf $(1)/in && mkdir -p $(1)/in
@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY) $(MACRO_LIBERTY)) --remove-port scan_out \
	--findings $(1)/reference.findings -o $(1)/in/reference.v $(abspath $(RTL_FILES)) > $(1)/reference.log 2>&1 \
	|| { tail -20 $(1)/reference.log; exit 1; }
@cp $(2) $(1)/in/netlist.v
@cp -r $(SYNTH_DIR)/hints $(1)/in/hints
@sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(LIBERTY) $(MACRO_LIBERTY)))|' \
	-e 's|@THREADS@|$(THREADS)|' $(EQUIVALENCE_JOB) > $(1)/job.yaml
@cd $(1) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference' equivalence.log | cut -c1-400; exit $$status
endef

# simulation of top $(1) in the folder $(2), sources $(3), plusargs $(4); passes only on a last line of BENCH PASS
define simulate
mkdir -p $(2)
$(SIMULATOR) sim --timescale 1ns/1ps --top $(1) --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
	--cache $(2)/cache $(3) $(4) > $(2)/run.log 2>&1; status=$$?; tail -2 $(2)/run.log; \
	test $$status -eq 0 && test "$$(tail -1 $(2)/run.log)" = "BENCH PASS"
endef
