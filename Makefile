# -----------------------------------------------------------------------------
# Makefile : seqx synthesis, layout, checks and sign-off
# -----------------------------------------------------------------------------

SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -ec
.DEFAULT_GOAL    := synth

include tools/tools.mk

# =============================================================================
# Design
# =============================================================================

DESIGN           := seqx
SIGNOFF_CONFIG   := signoff/$(DESIGN).toml

RTL_FILES        := $(sort $(wildcard rtl/*.sv))
MODEL_FILES      := $(sort $(wildcard rtl/models/*.sv))
BENCH_FILES      := $(sort $(wildcard tb/*.sv))

FLOW_SDC         := constraints/flow.sdc
MODE_SDC         := constraints/func.sdc constraints/shift.sdc constraints/bist.sdc

# Parameter overrides for synthesis experiments only (NAME=VALUE ...); the
# design's own values are the RTL defaults, which sign-off also reads.
SYNTH_PARAMETERS :=

# =============================================================================
# Kit
# =============================================================================

FLOW_HOME        ?= /opt/orfs/flow
SIGNOFF_HOME     ?= /opt/signoff
PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
LIB_DIR          := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR          := $(PLATFORM_DIR)/lef

# LVT is the default threshold and comes first; SLVT serves late paths.
VT_FLAVORS       := LVT SLVT
MACROS           := fakeram7_256x256 fakeregfile_128x64

TECH_LEF         := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF           := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF        := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIB        := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# $(call corner_libs,SS|TT|FF): cell libraries of one corner, macros last
corner_libs       = $(foreach vt,$(VT_FLAVORS),\
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                    $(MACRO_LIB)
LIB_SS           := $(strip $(call corner_libs,SS))
LIB_TT           := $(strip $(call corner_libs,TT))
LIB_FF           := $(strip $(call corner_libs,FF))

# DFFHQx4 and DFFLQx4 have no scan twin; scan flops and clock gates come only
# from the scan swap and the RTL.
DONT_USE_CELLS   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*

# =============================================================================
# Build folders and stage files
# =============================================================================

BUILD_DIR        := build/$(DESIGN)
SYNTH_DIR        := $(BUILD_DIR)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_DIR       := $(BUILD_DIR)/layout
PLACED_DEF       := $(LAYOUT_DIR)/4_place.def
PLACED_NETLIST   := $(LAYOUT_DIR)/4_place.v
BENCH_DIR        := $(BUILD_DIR)/bench
EQUIV_DIR        := $(BUILD_DIR)/equiv
SIGNOFF_OUT      := build/signoff

export DESIGN FLOW_HOME SIGNOFF_HOME PLATFORM_DIR LIB_DIR LEF_DIR
export TECH_LEF SC_LEF MACRO_LEF MACRO_LIB LIB_SS LIB_TT LIB_FF DONT_USE_CELLS
export SYNTH_NETLIST FLOW_SDC LAYOUT_DIR PLACED_DEF PLACED_NETLIST
export PNR PNR_FLAGS PNR_THREADS OPENROAD OPENROAD_FLAGS KLAYOUT STA PYTHON

# Project checks of scan, reset, BIST, clock tree and drop
include tests/tests.mk

# =============================================================================
# Content stamps
# =============================================================================

# $(call stamp,FILE,INPUTS,SETTINGS): FILE changes only when the contents of
# INPUTS or the SETTINGS text change, so stages follow content, not dates.
stamp = mkdir -p $(dir $(1)) && \
        { sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new && \
        if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

empty            :=
space            := $(empty) $(empty)
comma            := ,
yaml_list         = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_INPUTS     := $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(LIB_SS)
SYNTH_SETTINGS   := $(DESIGN) $(SYNTH_PARAMETERS) $(DONT_USE_CELLS) $(LIB_SS) $(shell $(SYNTH) --version)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(LIB_SS)" SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH) $(SYNTH_SCRIPT) 2> $(SYNTH_DIR)/synth.log
	$(PYTHON) scripts/cell_count.py $@ --lib $(LIB_SS) > $(SYNTH_DIR)/cell_count.rst
	$(PYTHON) scripts/slvt_share.py $@ --max 32 > $(SYNTH_DIR)/slvt_share.txt
	cat $(SYNTH_DIR)/cell_count.rst $(SYNTH_DIR)/slvt_share.txt

# =============================================================================
# Layout
# =============================================================================

LAYOUT_STAGES    := floorplan pdn scan place cts route finish gds images

.PHONY: $(LAYOUT_STAGES)
$(LAYOUT_STAGES): $(SYNTH_NETLIST)
	$(MAKE) -f flow/layout.mk $@

# =============================================================================
# Bench and model
# =============================================================================

BENCH_TOP        := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_PERIOD     := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_BINARY     := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_DIR)/inputs.sha: FORCE
	@$(call stamp,$@,$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) design.json,$(VERILATOR) $(VERILATOR_FLAGS))

# Behavioural model of the kit's clock gate, which the RTL instantiates: the
# enable is latched while the clock is low.
BENCH_CELLS      := $(BENCH_DIR)/kit_cells.sv

$(BENCH_CELLS):
	mkdir -p $(dir $@)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

$(BENCH_BINARY): $(BENCH_DIR)/inputs.sha $(BENCH_CELLS)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -Itb \
	    $(BENCH_CELLS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Each run of design.json, from the project's root, judged by its last line
# before the simulator's closing report, whose lines begin with '- '
.PHONY: bench
bench: $(BENCH_BINARY)
	$(PYTHON) -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' \
	| { while read -r run; do \
	      name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	      $(BENCH_BINARY) $$run +period_ns=$(BENCH_PERIOD) $(VERILATOR_RUN) > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	      last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	      printf '%-28s %s\n' "$$name" "$$last"; \
	      [ "$$last" = "BENCH PASS" ] || failed=1; \
	    done; exit $${failed:-0}; }

.PHONY: model
model:
	for test in model/test_*.py; do $(PYTHON) $$test; done

.PHONY: source-table
source-table:
	$(PYTHON) scripts/source_table.py doc/source_table.rst

# =============================================================================
# Equivalence of the placed netlist
# =============================================================================

EQUIV_CLOCKS     := clk apb_pclk tck

.PHONY: equiv
equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/inputs.sha: FORCE
	@$(call stamp,$@,$(RTL_FILES) $(PLACED_NETLIST) $(EQUIV_JOB),$(LIB_SS) $(EQUIV_CLOCKS) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(shell $(EQUIV) --version))

# The checker refuses links and inputs beside its job, so it runs in the real
# folder with its inputs one level below. Scan outputs are compared by the
# scan shift simulation, not here.
$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.sha
	rm -rf $(EQUIV_DIR)/in $@ && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REF) --top $(DESIGN) $(addprefix --lib ,$(LIB_SS)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/findings.txt \
	    $(RTL_FILES) 2> $(EQUIV_DIR)/reference.log
	$(PYTHON) scripts/drop_outputs.py scan_out < $(PLACED_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|g' \
	    -e 's|@LIBS@|$(call yaml_list,$(LIB_SS))|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|g' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    tail -5 equiv.log; echo "equivalence exit $$status"; [ $$status -eq 0 ]
	touch $@

# =============================================================================
# Sign-off
# =============================================================================

# Feed points under the bumps, from the power grid's straps. The committed
# list must match the layout that sign-off reads.
BUMP_LIST        := signoff/seqx_bumps.toml

.PHONY: bumps
bumps: pdn
	$(PYTHON) scripts/bump_sources.py $(LAYOUT_DIR)/2_pdn.def > $(BUMP_LIST)

.PHONY: bumps-check
bumps-check: pdn
	$(PYTHON) scripts/bump_sources.py $(LAYOUT_DIR)/2_pdn.def > $(LAYOUT_DIR)/bumps.toml
	cmp $(LAYOUT_DIR)/bumps.toml $(BUMP_LIST) || { echo "$(BUMP_LIST) is out of date: make bumps"; exit 1; }

# Macro views for power and drop: the kit's Liberty without its power groups,
# so that each macro draws exactly its estimate from the sign-off settings.
POWER_VIEW_DIR   := $(BUILD_DIR)/power_views
POWER_VIEWS      := $(foreach macro,$(MACROS),$(POWER_VIEW_DIR)/$(macro).lib)

.PHONY: power-views
power-views: $(POWER_VIEWS)

$(POWER_VIEWS) &: $(MACRO_LIB) scripts/macro_power_views.py
	$(PYTHON) scripts/macro_power_views.py $(MACRO_LIB) --out $(POWER_VIEW_DIR)

.PHONY: early
early: power-views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

.PHONY: function
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

.PHONY: floorplan-check
floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

# Every step runs even after one fails, so that a landing sees all its faults.
CI_STEPS         := model source-table function place equiv early floorplan-check

.PHONY: ci
ci:
	status=0; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; status=1; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

# The sign-off run, then the project's own checks of what it does not measure;
# every one runs, and any failure fails the target.
OWN_CHECKS       := slvt-share floorplan-check scan-shift reset-x bist-gate clock-report ir-report

.PHONY: slvt-share
slvt-share: synth
	$(PYTHON) scripts/slvt_share.py $(SYNTH_NETLIST) --max 32

.PHONY: signoff
signoff: gds bumps-check power-views
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; exit $$status

.PHONY: validate
validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR) $(SIGNOFF_OUT)
