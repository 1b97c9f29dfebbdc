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
LIMITS_FILE      := signoff/$(DESIGN).limits.toml

RTL_FILES        := $(sort $(wildcard rtl/*.sv))
MODEL_FILES      := $(sort $(wildcard rtl/models/*.sv))
BENCH_FILES      := $(sort $(wildcard tb/*.sv))
BENCH_INCLUDE    := tb

FLOW_DIR         := flow/$(DESIGN)
FLOW_SDC         := constraints/flow.sdc
MODE_SDC_DIR     := constraints
MODE_SDC         := $(MODE_SDC_DIR)/func.sdc $(MODE_SDC_DIR)/shift.sdc $(MODE_SDC_DIR)/bist.sdc

# Reserved M7 bands: the middle 50 tracks of every 150, widened by half a
# wire on each side, as the floorplan blocks them
M7_BAND_PERIOD   := 9.6
M7_BAND          := 3.200 6.368
# Bands outside the period, from and to in um; none in the 1.0 outline
M7_EXTRA_BAND    :=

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
export SYNTH_NETLIST FLOW_DIR FLOW_SDC LAYOUT_DIR PLACED_DEF PLACED_NETLIST M7_BAND_PERIOD M7_BAND M7_EXTRA_BAND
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
	$(PYTHON) scripts/slvt_share.py $@ --lef $(SC_LEF) $(MACRO_LEF) --lib $(LIB_SS) --max 32 > $(SYNTH_DIR)/slvt_share.txt
	cat $(SYNTH_DIR)/cell_count.rst $(SYNTH_DIR)/slvt_share.txt

# =============================================================================
# Layout
# =============================================================================

# The layout's own repair stage is reached through finish; make eco builds
# ECO 1.
LAYOUT_STAGES    := floorplan pdn scan place cts route finish gds images

.PHONY: $(LAYOUT_STAGES)
$(LAYOUT_STAGES): $(SYNTH_NETLIST)
	$(MAKE) -f flow/layout.mk $@

# =============================================================================
# Bench and model
# =============================================================================

BENCH_DESIGN     := design.json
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
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -I$(BENCH_INCLUDE) \
	    $(BENCH_CELLS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Each run of design.json, from the project's root, judged by its last line
# before the simulator's closing summary, whose lines start with '- '
.PHONY: bench
bench: $(BENCH_BINARY)
	$(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]' \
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
	$(PYTHON) scripts/bump_sources.py $(LAYOUT_DIR)/2_pdn.def --name $(notdir $(BUMP_LIST)) > $(BUMP_LIST)

.PHONY: bumps-check
bumps-check: pdn
	$(PYTHON) scripts/bump_sources.py $(LAYOUT_DIR)/2_pdn.def --name $(notdir $(BUMP_LIST)) > $(LAYOUT_DIR)/bumps.toml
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
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --settings $(FLOW_DIR)/settings.tcl

# Every step runs even after one fails, so that a landing sees all its faults.
CI_STEPS         := model source-table rev2-function grade-rev2-function grade-rev2-port-gates rev2-before grade-rev2-before \
                    rev2-place rev2-equiv-place rev2-early rev2-floorplan-check portrait-rev2-floorplan-check \
                    portrait-rev2-check-faults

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

# The share is taken from the final netlist that sign-off reads, since
# repair swaps cells after synthesis. Fill, tap and decap cells are left out of
# the count by their LEF class and pins.
.PHONY: slvt-share
slvt-share: finish
	$(PYTHON) scripts/slvt_share.py $(FINAL_NETLIST) --lef $(SC_LEF) $(MACRO_LEF) --lib $(LIB_SS) --max 32

# The three hand-offs of release 1.6, each with the sign-off command, its own
# checks, equivalence and hand-off views. Release 1.0 and the derivative of
# release 1.3 are built as the frozen checks' references for pins and outline.
.PHONY: signoff
signoff: rev2 rev2-bumps-check grade-rev2 grade-rev2-bumps-check portrait-rev2 portrait-rev2-bumps-check \
         power-views gds portrait
	status=0; $(SIGNOFF) run $(REV2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory rev2-own-checks || status=1; \
	$(MAKE) --no-print-directory rev2-equiv || status=1; \
	$(MAKE) --no-print-directory rev2-handoff || status=1; \
	$(SIGNOFF) run $(GRADE_REV2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory grade-rev2-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-rev2-equiv || status=1; \
	$(MAKE) --no-print-directory grade-rev2-handoff || status=1; \
	$(SIGNOFF) run $(PORTRAIT_REV2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory portrait-rev2-own-checks || status=1; \
	$(MAKE) --no-print-directory portrait-rev2-equiv || status=1; \
	$(MAKE) --no-print-directory portrait-rev2-handoff || status=1; \
	exit $$status

.PHONY: own-checks
own-checks:
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own checks: $$check failed"; status=1; }; \
	done; exit $$status

# Global route overflow at growing M4 to M7 reserves, on the clock tree
# stage, to find the reserve at which the layout stops routing
RESERVES         := 0.10 0.12 0.14 0.16 0.18 0.20 0.25 0.30
RESERVE_DIR      := $(BUILD_DIR)/reserve

.PHONY: route-reserve
route-reserve:
	@[ -f $(LAYOUT_DIR)/5_cts.odb ] || { echo "no $(LAYOUT_DIR)/5_cts.odb: make cts"; exit 1; }
	mkdir -p $(RESERVE_DIR)
	@for reserve in $(RESERVES); do \
	  RESERVE=$$reserve RESERVE_REPORT=$(RESERVE_DIR)/$$reserve.rpt \
	    $(PNR) $(PNR_FLAGS) scripts/route_reserve.tcl > $(RESERVE_DIR)/$$reserve.log 2>&1 \
	    || { tail -5 $(RESERVE_DIR)/$$reserve.log; exit 1; }; \
	  grep '^RESERVE' $(RESERVE_DIR)/$$reserve.log || { echo "$(RESERVE_DIR)/$$reserve.log: no result"; exit 1; }; \
	done

# =============================================================================
# Drop report
# =============================================================================

# The maps and tables of doc/ir_report.rst come from one sign-off run that
# holds power and ir, the whole one by default, and name it as given.
IR_MAP_RUN       ?= $(SIGNOFF_OUT)/$(DESIGN)
IR_RUN_NAME      ?=
IR_LEVELS_DIR    := $(BUILD_DIR)/ir_levels
IR_TABLES_DIR    ?= doc/ir_report
IR_IMAGE_PREFIX  ?=
# Each feed point is a square as wide as the M9 strap under it.
IR_SOURCE_UM     := 1.6

# Power and drop alone, in a folder of their own
.PHONY: ir-drop
ir-drop: power-views bumps-check
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir --out $(SIGNOFF_OUT)/ir

# The drop of each grid layer, from the solver's heat maps on the run's own
# database, power and feed points
.PHONY: ir-levels
ir-levels:
	@for file in layout/final.odb power/instances.tsv report.json; do \
	  [ -f $(IR_MAP_RUN)/$$file ] || { echo "no $(IR_MAP_RUN)/$$file: make ir-drop or signoff"; exit 1; }; \
	done
	rm -rf $(IR_LEVELS_DIR) && mkdir -p $(IR_LEVELS_DIR)
	macros=$$($(PYTHON) -c 'import sys, tomllib; print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(LIMITS_FILE)); \
	for net in VDD VSS; do \
	  sources=$$($(PYTHON) -c 'import sys, tomllib; print(" ".join(f"{l} {x} {y}" for l, x, y in tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"][sys.argv[2]]))' $(BUMP_LIST) $$net); \
	  IR_DATABASE=$(IR_MAP_RUN)/layout/final.odb IR_POWER=$(IR_MAP_RUN)/power/instances.tsv IR_NET=$$net \
	  IR_VOLTS=$(IR_SUPPLY_V) IR_SOURCES="$$sources" IR_SOURCE_SIZE=$(IR_SOURCE_UM) IR_MACRO_MW="$$macros" \
	  IR_OUT=$(IR_LEVELS_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui $(OPENROAD_FLAGS) scripts/ir_levels.tcl > $(IR_LEVELS_DIR)/$$net.log 2>&1 || true; \
	  grep -q '^IR LEVELS DONE' $(IR_LEVELS_DIR)/$$net.log || { tail -5 $(IR_LEVELS_DIR)/$$net.log; exit 1; }; \
	  grep -E '^(IR LEVELS|Worstcase IR drop)' $(IR_LEVELS_DIR)/$$net.log; \
	done

.PHONY: ir-maps
ir-maps:
	@[ -n "$(IR_RUN_NAME)" ] || { echo "name the run that the figures come from: IR_RUN_NAME='run NNN'"; exit 1; }
	$(MAKE) --no-print-directory ir-levels
	$(PYTHON) scripts/ir_maps.py $(IR_MAP_RUN) --def $(IR_MAP_RUN)/layout/final.def --bumps $(BUMP_LIST) \
	    --limits $(LIMITS_FILE) --levels $(IR_LEVELS_DIR) --supply $(IR_SUPPLY_V) \
	    --scale $(IR_LOAD_SCALE) --limit $(IR_LIMIT_PCT) --run-name "$(IR_RUN_NAME)" \
	    --images doc/images --image-prefix "$(IR_IMAGE_PREFIX)" --tables $(IR_TABLES_DIR)

# =============================================================================
# Hand-off
# =============================================================================

HANDOFF_DIR      := $(BUILD_DIR)/handoff
HANDOFF_MODES    := func shift bist
HANDOFF_CORNERS  := ss ff

# One or two ports of each interface and of both scan clocks, with the clock
# of their zero port delay, for the probe of the views' arcs
VIEW_PORTS_SAMPLE := seq_valid:clk seq_data[0]:clk lit_data[255]:clk dict_valid:clk m_axis_tready:clk \
                    seq_ready:clk lit_ready:clk dict_ready:clk m_axis_tvalid:clk m_axis_tdata[255]:clk \
                    apb_psel:apb_pclk apb_pwdata[0]:apb_pclk apb_pready:apb_pclk apb_prdata[0]:apb_pclk \
                    tms:tck tdi:tck tdo:tck \
                    scan_in[0]:clk scan_out[0]:clk scan_in[15]:apb_pclk scan_out[15]:apb_pclk
VIEW_TOLERANCE_PS := 2

# GDS, LEF, Liberty of each mode and corner, netlist, SPEF and SDC of each
# mode, then their check against the layout
.PHONY: handoff
handoff: gds
	$(MAKE) -f flow/layout.mk handoff-views HANDOFF_DIR=$(HANDOFF_DIR)
	$(MAKE) --no-print-directory views-check

# Ports whose model figures are compared with the layout: every data port of
# the hand-off netlist, with the clock of its zero port delay. Chain 15's scan
# ports and the APB ports are timed on apb_pclk, the TAP's on tck, the rest on
# clk.
VIEW_PORTS        = $(shell $(PYTHON) scripts/view_ports.py $(HANDOFF_DIR)/seqx.v --top $(DESIGN) \
                      --skip clk apb_pclk tck rst_n apb_presetn trst_n scan_en test_mode \
                      --clock apb_pclk 'apb_*' 'scan_in[15]' 'scan_out[15]' --clock tck tms tdi tdo --default clk)

# Where the views check works and writes its log; the log is shown without
# its tables of figures, whose rows run to thousands
VIEWS_WORK       = $(HANDOFF_DIR)/check
VIEWS_LOG        = $(HANDOFF_DIR)/check_views.log
VIEWS_SHOW       = grep -Ev '^  [a-z]+ +[a-z]+ {2,}'

.PHONY: views-check
views-check:
	$(PYTHON) scripts/check_views.py --def $(LAYOUT_DIR)/6_final.def --lef $(HANDOFF_DIR)/seqx.lef --gds $(HANDOFF_DIR)/seqx.gds \
	    --band-period $(M7_BAND_PERIOD) --band $(M7_BAND) $(if $(M7_EXTRA_BAND),--extra-band $(M7_EXTRA_BAND)) \
	    --netlist $(HANDOFF_DIR)/seqx.v --database $(LAYOUT_DIR)/6_final.odb --spef $(HANDOFF_DIR)/seqx.spef \
	    --libs ss "$(LIB_SS)" --libs ff "$(LIB_FF)" \
	    $(foreach mode,$(HANDOFF_MODES),--sdc $(mode) $(MODE_SDC_DIR)/$(mode).sdc --sdc-view $(mode) $(HANDOFF_DIR)/seqx_$(mode).sdc \
	      $(foreach corner,$(HANDOFF_CORNERS),--model $(mode) $(corner) $(HANDOFF_DIR)/seqx_$(mode)_$(corner).lib)) \
	    --ports "$(VIEW_PORTS)" --tolerance $(VIEW_TOLERANCE_PS) --work $(VIEWS_WORK) --jobs 4 \
	    --layout-timer "$(PNR) $(PNR_FLAGS)" --model-timer "$(STA) -no_init -exit" \
	    > $(VIEWS_LOG) 2>&1 && status=0 || status=$$?; \
	$(VIEWS_SHOW) $(VIEWS_LOG); \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(VIEWS_LOG))" = "VIEWS PASS" ]

# The layout's figures at the sample ports in func, read as the views
# check reads them and again with the adders' SN-from-CON arcs disabled, to
# tell a model that leaves those arcs out (scripts/view_arc_probe.tcl). It
# reads the constraints that the last views check wrote.
.PHONY: views-probe
views-probe:
	@for corner in ss ff; do \
	  sdc=$(HANDOFF_DIR)/check/func_$${corner}_layout.sdc; \
	  [ -f $$sdc ] || { echo "no $$sdc: run the views check first"; exit 1; }; \
	  libs="$(LIB_SS)"; [ $$corner = ff ] && libs="$(LIB_FF)"; \
	  PROBE_DATABASE=$(LAYOUT_DIR)/6_final.odb PROBE_SPEF=$(LAYOUT_DIR)/6_final.spef PROBE_LIBS="$$libs" \
	  PROBE_SDC=$$sdc PROBE_PORTS="$(foreach port,$(VIEW_PORTS_SAMPLE),$(firstword $(subst :, ,$(port))))" \
	    $(PNR) $(PNR_FLAGS) scripts/view_arc_probe.tcl > $(HANDOFF_DIR)/views_probe_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/views_probe_$$corner.log; exit 1; }; \
	  grep -q '^PROBE DONE' $(HANDOFF_DIR)/views_probe_$$corner.log || { echo "views probe at $$corner did not end"; exit 1; }; \
	  echo "func $$corner:"; grep '^PROBE ' $(HANDOFF_DIR)/views_probe_$$corner.log | grep -v DONE; \
	done

# =============================================================================
# ECO 1
# =============================================================================

# The 1.0 RTL, testbench and scripts stay as they are, so that make rebuilds
# the 1.0 database. ECO 1 applies the patches of eco/eco1/ to a copy of rtl/
# and tb/, synthesizes the copy as its equivalence reference, and edits the
# 1.0 final database in place (flow/seqx/eco1.tcl).
ECO              := eco1
ECO_DIR          := build/$(DESIGN)_$(ECO)
ECO_SOURCE       := $(ECO_DIR)/source
ECO_PATCHES      := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_CONFIG       := signoff/$(DESIGN)_$(ECO).toml
ECO_NAME         := $(DESIGN)-$(ECO)
ECO_START        := $(LAYOUT_DIR)/6_final.odb

# Settings of the recursive calls that build and check the ECO
ECO_VARS          = BUILD_DIR=$(ECO_DIR) SIGNOFF_CONFIG='$(ECO_CONFIG)' \
                    RTL_FILES='$$(sort $$(wildcard $(ECO_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(ECO_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(ECO_SOURCE)/tb \
                    BENCH_DESIGN=$(ECO_SOURCE)/design.json \
                    ECO_START=$(abspath $(ECO_START)) ECO_SOURCE=$(ECO_SOURCE) \
                    IR_RUN=$(SIGNOFF_OUT)/$(ECO_NAME) IR_MAP_RUN=$(SIGNOFF_OUT)/$(ECO_NAME)

# $(call source_copy,FOLDER,PATCHES,DESIGN_OPTIONS): a copy of rtl/ and tb/
# with the patches applied in order and its design description, made again
# only when a source, a patch or the options change
source_copy       = mkdir -p $(1) && \
                    { sha256sum $(RTL_FILES) $(BENCH_FILES) $(2) design.json scripts/eco_design.py; \
                      echo '$(3)'; } | sha256sum > $(1)/inputs.sha.new && \
                    if cmp -s $(1)/inputs.sha.new $(1)/inputs.sha; then rm $(1)/inputs.sha.new; else \
                      rm -rf $(1)/rtl $(1)/tb && cp -r rtl tb $(1)/ && \
                      for patch in $(2); do \
                        echo "source copy: $$patch"; patch -d $(1) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
                      done && \
                      $(PYTHON) scripts/eco_design.py design.json $(1) $(3) > $(1)/design.json && \
                      mv $(1)/inputs.sha.new $(1)/inputs.sha; fi

.PHONY: eco-source
eco-source:
	@$(call source_copy,$(ECO_SOURCE),$(ECO_PATCHES),)

# The 1.0 layout, then the ECO's edit, repair, finish and views
.PHONY: eco
eco: gds eco-source
	$(MAKE) --no-print-directory gds $(ECO_VARS)

.PHONY: eco-bench
eco-bench: eco-source
	$(MAKE) --no-print-directory bench $(ECO_VARS)

# The rotator stages that the patched copy builds, against the rotation bits
# that any offset and lane selects, for every span from 8 to 32
.PHONY: eco-stages
eco-stages:
	$(PYTHON) tests/eco/rotation_stages.py --spans 8-32

.PHONY: eco-function
eco-function: eco-source eco-stages
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(ECO)-function

# The final netlist of the ECO against the patched RTL
.PHONY: eco-equiv
eco-equiv: eco
	$(MAKE) --no-print-directory equiv $(ECO_VARS) PLACED_NETLIST=$(ECO_DIR)/layout/6_final.v

# Project checks of the ECO's final layout; the floorplan is the frozen one,
# and the reset simulation runs on the final netlist, which the edit made.
ECO_OWN_CHECKS   := slvt-share scan-shift reset-x bist-gate clock-report ir-report

.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_VARS) OWN_CHECKS="$(ECO_OWN_CHECKS)" \
	    RESET_NETLIST=$(ECO_DIR)/layout/6_final.v

# The frozen check's exceptions are the cells that the edit removes. The
# committed list must match the edit that sign-off reads.
ECO_EXCEPTIONS   := signoff/$(DESIGN)_$(ECO)_removed.toml
ECO_EDITS        := $(ECO_DIR)/layout/eco1_edits.tcl

.PHONY: eco-exceptions
eco-exceptions: eco
	$(PYTHON) scripts/eco_exceptions.py $(ECO_EDITS) --name $(firstword $(ECO_CONFIG)) > $(ECO_EXCEPTIONS)

.PHONY: eco-exceptions-check
eco-exceptions-check: eco
	$(PYTHON) scripts/eco_exceptions.py $(ECO_EDITS) --name $(firstword $(ECO_CONFIG)) > $(ECO_DIR)/removed.toml
	cmp $(ECO_DIR)/removed.toml $(ECO_EXCEPTIONS) || { echo "$(ECO_EXCEPTIONS) is out of date: make eco-exceptions"; exit 1; }

.PHONY: eco-signoff
eco-signoff: eco eco-exceptions-check power-views
	status=0; $(SIGNOFF) run $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The cells that the edit removed or replaced, over the 1.0 placement
.PHONY: eco-map
eco-map: eco
	$(PYTHON) scripts/eco_map.py $(LAYOUT_DIR)/6_final.def $(ECO_DIR)/layout/6_final.def doc/images/eco1_edit.png \
	    --lef $(MACRO_LEF)

.PHONY: eco-handoff
eco-handoff: eco
	$(MAKE) --no-print-directory handoff $(ECO_VARS)

# =============================================================================
# Speed grade seqx_1g2: 1.2 GHz
# =============================================================================

# A new layout of release 1.1's function, the 1.0 RTL with the patches of
# ECO 1, at a core clock of 833 ps, in the 1.0 outline, pins and bump array.
# Changes that timing needs are further patches in grade/seqx_1g2/, applied
# after ECO 1's to the grade's own copy. The grade has its own constraints,
# layout settings and floorplan, and reads the other stages from the flow
# library as 1.0 does; the 1.0 files stay as they are.
GRADE            := $(DESIGN)_1g2
GRADE_DIR        := build/$(GRADE)
GRADE_SOURCE     := $(GRADE_DIR)/source
GRADE_PATCHES    := $(ECO_PATCHES) $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_CONFIG     := signoff/$(GRADE).toml
GRADE_SDC_DIR    := constraints/$(GRADE)
GRADE_FLOW_DIR   := flow/$(GRADE)
GRADE_PERIOD_NS  := 0.833
GRADE_DESIGN     := --clock clk=$(GRADE_PERIOD_NS) --flow-config $(GRADE_FLOW_DIR)/settings.tcl \
                    --flow-sdc $(GRADE_SDC_DIR)/flow.sdc

# Settings of the recursive calls that build and check the grade
GRADE_VARS        = BUILD_DIR=$(GRADE_DIR) SIGNOFF_CONFIG='$(GRADE_CONFIG)' LIMITS_FILE=signoff/$(GRADE).limits.toml \
                    RTL_FILES='$$(sort $$(wildcard $(GRADE_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(GRADE_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(GRADE_SOURCE)/tb \
                    BENCH_DESIGN=$(GRADE_SOURCE)/design.json \
                    BENCH_PERIOD=$(GRADE_PERIOD_NS) BIST_PERIOD_NS=$(GRADE_PERIOD_NS) FLOW_SDC=$(GRADE_SDC_DIR)/flow.sdc \
                    MODE_SDC_DIR=$(GRADE_SDC_DIR) FLOW_DIR=$(GRADE_FLOW_DIR) \
                    IMAGE_PREFIX=$(GRADE)_ GRID_IMAGE_HIDE=M1,M2,M3,M4,M7,M8,M9 CLOCK_REPORT_SDC=$(GRADE_SDC_DIR)/func.sdc FLOORPLAN_REFERENCE=$(LAYOUT_DIR)/1_floorplan.def \
                    IR_RUN=$(SIGNOFF_OUT)/$(GRADE) IR_MAP_RUN=$(SIGNOFF_OUT)/$(GRADE) \
                    IR_TABLES_DIR=doc/ir_report/$(GRADE) IR_IMAGE_PREFIX=$(GRADE)_

.PHONY: grade-source
grade-source:
	@$(call source_copy,$(GRADE_SOURCE),$(GRADE_PATCHES),$(GRADE_DESIGN))

.PHONY: grade-bench
grade-bench: grade-source
	$(MAKE) --no-print-directory bench $(GRADE_VARS)

.PHONY: grade-synth
grade-synth: grade-source
	$(MAKE) --no-print-directory synth $(GRADE_VARS)

# Layout stages of the grade, by name: make grade-place, grade-cts, ...
GRADE_STAGES     := floorplan pdn scan place cts route finish gds images

.PHONY: $(addprefix grade-,$(GRADE_STAGES))
$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-source
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# The grade from the RTL to its final layout and timing views
.PHONY: grade
grade: grade-gds

# No input port may reach a clock gate's enable: the gate's clock pin sees
# the clock well ahead of the registers, which the port budgets count from.
PORT_GATE_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: port-gates
port-gates:
	@[ -f $(PORT_GATE_NETLIST) ] || { echo "no netlist $(PORT_GATE_NETLIST)"; exit 1; }
	$(PYTHON) scripts/port_gate_paths.py $(PORT_GATE_NETLIST) --lib $(LIB_SS)

.PHONY: grade-port-gates
grade-port-gates: grade-synth
	$(MAKE) --no-print-directory port-gates $(GRADE_VARS)

.PHONY: grade-function
grade-function: grade-source
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(GRADE)-function

# The grade's grid keeps the committed feed points of the bump array.
.PHONY: grade-bumps-check
grade-bumps-check: grade-pdn
	$(MAKE) --no-print-directory bumps-check $(GRADE_VARS)

# Project checks of the grade's final layout; reset and BIST run on the
# final netlist, BIST at the grade's clock
GRADE_OWN_CHECKS := port-gates slvt-share floorplan-check scan-shift reset-x bist-gate clock-report ir-report

.PHONY: grade-own-checks
grade-own-checks:
	$(MAKE) --no-print-directory own-checks $(GRADE_VARS) OWN_CHECKS="$(GRADE_OWN_CHECKS)" \
	    RESET_NETLIST=$(GRADE_DIR)/layout/6_final.v PORT_GATE_NETLIST=$(GRADE_DIR)/layout/6_final.v

.PHONY: grade-signoff
grade-signoff: grade grade-bumps-check power-views
	status=0; $(SIGNOFF) run $(GRADE_CONFIG) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

.PHONY: grade-handoff
grade-handoff: grade
	$(MAKE) --no-print-directory handoff $(GRADE_VARS)

# The grade's drop tables and maps for doc/ir_report.rst, from its whole
# sign-off run: make grade-ir-maps IR_RUN_NAME='run NNN'
.PHONY: grade-ir-maps
grade-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(GRADE_VARS)

.PHONY: grade-route-reserve
grade-route-reserve:
	$(MAKE) --no-print-directory route-reserve $(GRADE_VARS)

.PHONY: grade-signoff-release
grade-signoff-release:
	$(SIGNOFF) run $(GRADE_CONFIG) --release

# The setup paths of a stage at the slow corner, grouped by unit, start and
# end: PLAN_STAGE=4_place by default, all endpoints within PLAN_SLACK_PS
PLAN_STAGE       ?= 4_place
PLAN_SLACK_PS    ?= 0
PLAN_DIR         := $(GRADE_DIR)/plan

.PHONY: grade-plan
grade-plan:
	@[ -f $(GRADE_DIR)/layout/$(PLAN_STAGE).odb ] || { echo "no $(GRADE_DIR)/layout/$(PLAN_STAGE).odb: make grade-place"; exit 1; }
	mkdir -p $(PLAN_DIR)
	FLOW_DIR=$(GRADE_FLOW_DIR) LAYOUT_DIR=$(GRADE_DIR)/layout FLOW_SDC=$(GRADE_SDC_DIR)/flow.sdc \
	PLAN_STAGE=$(PLAN_STAGE) PLAN_SLACK_PS=$(PLAN_SLACK_PS) PLAN_OUT=$(PLAN_DIR)/$(PLAN_STAGE).tsv \
	    $(PNR) $(PNR_FLAGS) scripts/path_plan.tcl > $(PLAN_DIR)/$(PLAN_STAGE).log 2>&1 \
	    || { tail -20 $(PLAN_DIR)/$(PLAN_STAGE).log; exit 1; }
	$(PYTHON) scripts/path_plan.py $(PLAN_DIR)/$(PLAN_STAGE).tsv --period-ns $(GRADE_PERIOD_NS) | tee $(PLAN_DIR)/$(PLAN_STAGE).txt

# =============================================================================
# Derivative seqx_portrait: the portrait slot
# =============================================================================

# A new layout of release 1.1's function at 1.0 GHz, synthesized afresh from
# ECO 1's patched copy with the 1.0 constraints, in a slot of 183.060 by
# 297.600 um under the chip's own bump array, with spare cells. Changes that
# timing needs are further patches in portrait/seqx_portrait/.
PORTRAIT         := $(DESIGN)_portrait
PORTRAIT_DIR     := build/$(PORTRAIT)
PORTRAIT_SOURCE  := $(PORTRAIT_DIR)/source
PORTRAIT_PATCHES := $(ECO_PATCHES) $(sort $(wildcard portrait/$(PORTRAIT)/*.patch))
PORTRAIT_CONFIG  := signoff/$(PORTRAIT).toml
PORTRAIT_FLOW_DIR := flow/$(PORTRAIT)
PORTRAIT_BUMPS   := signoff/$(PORTRAIT)_bumps.toml
PORTRAIT_DESIGN  := --flow-config $(PORTRAIT_FLOW_DIR)/settings.tcl

# The slot's last M7 tracks, past the 19th whole band period, are reserved
# as a band of their own.
PORTRAIT_EXTRA_BAND := 182.400 183.008

# Settings of the recursive calls that build and check the derivative
PORTRAIT_VARS     = BUILD_DIR=$(PORTRAIT_DIR) SIGNOFF_CONFIG='$(PORTRAIT_CONFIG)' LIMITS_FILE=signoff/$(PORTRAIT).limits.toml \
                    RTL_FILES='$$(sort $$(wildcard $(PORTRAIT_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(PORTRAIT_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(PORTRAIT_SOURCE)/tb \
                    BENCH_DESIGN=$(PORTRAIT_SOURCE)/design.json \
                    FLOW_DIR=$(PORTRAIT_FLOW_DIR) BUMP_LIST=$(PORTRAIT_BUMPS) M7_EXTRA_BAND='$(PORTRAIT_EXTRA_BAND)' \
                    IMAGE_PREFIX=$(PORTRAIT)_ \
                    IR_RUN=$(SIGNOFF_OUT)/$(PORTRAIT) IR_MAP_RUN=$(SIGNOFF_OUT)/$(PORTRAIT) \
                    IR_TABLES_DIR=doc/ir_report/$(PORTRAIT) IR_IMAGE_PREFIX=$(PORTRAIT)_

.PHONY: portrait-source
portrait-source:
	@$(call source_copy,$(PORTRAIT_SOURCE),$(PORTRAIT_PATCHES),$(PORTRAIT_DESIGN))

.PHONY: portrait-bench
portrait-bench: portrait-source
	$(MAKE) --no-print-directory bench $(PORTRAIT_VARS)

.PHONY: portrait-synth
portrait-synth: portrait-source
	$(MAKE) --no-print-directory synth $(PORTRAIT_VARS)

# Layout stages of the derivative, by name: make portrait-place, ...
PORTRAIT_STAGES  := floorplan pdn scan place cts route finish gds images

.PHONY: $(addprefix portrait-,$(PORTRAIT_STAGES))
$(addprefix portrait-,$(PORTRAIT_STAGES)): portrait-%: portrait-source
	$(MAKE) --no-print-directory $* $(PORTRAIT_VARS)

# The derivative from the RTL to its final layout and timing views
.PHONY: portrait
portrait: portrait-gds

.PHONY: portrait-function
portrait-function: portrait-source
	$(SIGNOFF) run $(PORTRAIT_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(PORTRAIT)-function

# The final netlist, spare cells and all, against the derivative's RTL
.PHONY: portrait-equiv
portrait-equiv: portrait
	$(MAKE) --no-print-directory equiv $(PORTRAIT_VARS) PLACED_NETLIST=$(PORTRAIT_DIR)/layout/6_final.v

# The derivative's own feed points under the slot's bump array
.PHONY: portrait-bumps portrait-bumps-check
portrait-bumps: portrait-pdn
	$(MAKE) --no-print-directory bumps $(PORTRAIT_VARS)

portrait-bumps-check: portrait-pdn
	$(MAKE) --no-print-directory bumps-check $(PORTRAIT_VARS)

.PHONY: portrait-floorplan-check
portrait-floorplan-check: portrait-place
	$(MAKE) --no-print-directory floorplan-check $(PORTRAIT_VARS)

# Spare clusters on the final layout against their places at insertion
.PHONY: spare-check
spare-check:
	$(PYTHON) scripts/check_spares.py $(LAYOUT_DIR)/6_final.def --reference $(LAYOUT_DIR)/3_scan.def \
	    --settings $(FLOW_DIR)/settings.tcl

# The derivative's own layout checks, each seen to fail on faulty copies of
# its placed layout: spares moved, sized, connected or missing, an M7 band
# removed or shifted, the east-end band left out of the views
.PHONY: portrait-check-faults
portrait-check-faults: portrait-place
	$(PYTHON) tests/spares/spare_cases.py $(PORTRAIT_DIR)/layout/3_scan.def --final $(PORTRAIT_DIR)/layout/4_place.def \
	    --settings $(PORTRAIT_FLOW_DIR)/settings.tcl
	$(PYTHON) tests/floorplan/m7_band_cases.py $(PORTRAIT_DIR)/layout/4_place.def --settings $(PORTRAIT_FLOW_DIR)/settings.tcl
	$(PYTHON) tests/views/extra_band_cases.py $(PORTRAIT_DIR)/layout/4_place.def --band-period $(M7_BAND_PERIOD) \
	    --band $(M7_BAND) --extra-band $(PORTRAIT_EXTRA_BAND)

# The spare check with spares in use accepted, on the same faulty copies and
# on spares wired into the logic, moved, sized or missing
.PHONY: portrait-spare-used-faults
portrait-spare-used-faults: portrait-place
	$(PYTHON) tests/spares/spare_cases.py $(PORTRAIT_DIR)/layout/3_scan.def --final $(PORTRAIT_DIR)/layout/4_place.def \
	    --settings $(PORTRAIT_FLOW_DIR)/settings.tcl --allow-used

# The metal-only layer comparison on faulty copies of the derivative's GDS:
# a cell moved or swapped, a base shape added, and an M3 wire with a V2 via
.PHONY: portrait-mask-faults
portrait-mask-faults: portrait-gds
	$(PYTHON) tests/masks/mask_cases.py $(PORTRAIT_DIR)/layout/6_final.gds

# Project checks of the derivative's final layout
PORTRAIT_OWN_CHECKS := slvt-share floorplan-check spare-check scan-shift reset-x bist-gate clock-report ir-report

.PHONY: portrait-own-checks
portrait-own-checks:
	$(MAKE) --no-print-directory own-checks $(PORTRAIT_VARS) OWN_CHECKS="$(PORTRAIT_OWN_CHECKS)" \
	    RESET_NETLIST=$(PORTRAIT_DIR)/layout/6_final.v

.PHONY: portrait-signoff
portrait-signoff: portrait portrait-bumps-check power-views
	status=0; $(SIGNOFF) run $(PORTRAIT_CONFIG) || status=1; \
	$(MAKE) --no-print-directory portrait-own-checks || status=1; \
	exit $$status

.PHONY: portrait-handoff
portrait-handoff: portrait
	$(MAKE) --no-print-directory handoff $(PORTRAIT_VARS)

# The derivative's drop tables and maps for doc/ir_report.rst, from its whole
# sign-off run: make portrait-ir-maps IR_RUN_NAME='run NNN'
.PHONY: portrait-ir-maps
portrait-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(PORTRAIT_VARS)

.PHONY: portrait-route-reserve
portrait-route-reserve:
	$(MAKE) --no-print-directory route-reserve $(PORTRAIT_VARS)

# The comparison floorplan, with the macros in two rows of pairs along the
# north edge, to the clock tree and its route reserve sweep
.PHONY: portrait-rows
portrait-rows:
	$(MAKE) --no-print-directory portrait-cts portrait-route-reserve PORTRAIT_DIR=$(PORTRAIT_DIR)_rows MACRO_PLAN=rows

.PHONY: portrait-signoff-release
portrait-signoff-release:
	$(SIGNOFF) run $(PORTRAIT_CONFIG) --release

# =============================================================================
# ECO 2 on the derivative: BIST stop
# =============================================================================

# A metal-only change of the derivative's routed database with its spare
# gates. The patches of eco/eco2/ go on top of ECO 1's in a copy of rtl/ and
# tb/, the copy is synthesized as the equivalence reference, and
# flow/seqx_portrait/eco2.tcl edits the derivative's final database. The
# derivative's own files stay as they are.
ECO2             := eco2
ECO2_DIR         := build/$(PORTRAIT)_$(ECO2)
ECO2_SOURCE      := $(ECO2_DIR)/source
ECO2_PATCHES     := $(PORTRAIT_PATCHES) $(sort $(wildcard eco/$(ECO2)/*.patch))
ECO2_CONFIG      := signoff/$(PORTRAIT)_$(ECO2).toml
ECO2_NAME        := $(PORTRAIT)-$(ECO2)
ECO2_START       := $(PORTRAIT_DIR)/layout/6_final.odb

# The test patches add the request's race to the interlock run, and as a
# run of its own, bist_race, for the targets below.
ECO2_DESIGN      := $(PORTRAIT_DESIGN)

# The test patches alone on the released function, to show the fault
ECO2_BEFORE      := $(ECO2_DIR)_before
ECO2_TESTS       := $(sort $(wildcard eco/$(ECO2)/*_test.patch))

# Settings of the recursive calls that build and check the ECO
ECO2_VARS         = BUILD_DIR=$(ECO2_DIR) SIGNOFF_CONFIG='$(ECO2_CONFIG)' LIMITS_FILE=signoff/$(PORTRAIT).limits.toml \
                    RTL_FILES='$$(sort $$(wildcard $(ECO2_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(ECO2_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(ECO2_SOURCE)/tb \
                    BENCH_DESIGN=$(ECO2_SOURCE)/design.json \
                    FLOW_DIR=$(PORTRAIT_FLOW_DIR) BUMP_LIST=$(PORTRAIT_BUMPS) M7_EXTRA_BAND='$(PORTRAIT_EXTRA_BAND)' \
                    ECO_START=$(abspath $(ECO2_START)) ECO_SOURCE=$(ECO2_SOURCE) ECO_SCRIPT=$(ECO2) \
                    ECO_INPUTS=flow/lib/logic_eco.tcl \
                    IR_RUN=$(SIGNOFF_OUT)/$(ECO2_NAME) IR_MAP_RUN=$(SIGNOFF_OUT)/$(ECO2_NAME) \
                    IR_TABLES_DIR=doc/ir_report/$(PORTRAIT)_$(ECO2) IR_IMAGE_PREFIX=$(PORTRAIT)_$(ECO2)_

.PHONY: portrait-eco2-source
portrait-eco2-source:
	@$(call source_copy,$(ECO2_SOURCE),$(ECO2_PATCHES),$(ECO2_DESIGN))

# The derivative, then the ECO's edit of its final database, finish and views
.PHONY: portrait-eco2
portrait-eco2: portrait portrait-eco2-source
	$(MAKE) --no-print-directory gds $(ECO2_VARS)

# The race run on the released function with the test patches alone must
# fail, and on the ECO's copy pass; each prints a line for every failing
# offer cycle.
ECO2_BEFORE_VARS  = BUILD_DIR=$(ECO2_BEFORE) \
                    RTL_FILES='$$(sort $$(wildcard $(ECO2_BEFORE)/source/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(ECO2_BEFORE)/source/tb/*.sv))' BENCH_INCLUDE=$(ECO2_BEFORE)/source/tb

.PHONY: portrait-eco2-before
portrait-eco2-before:
	@$(call source_copy,$(ECO2_BEFORE)/source,$(PORTRAIT_PATCHES) $(ECO2_TESTS),$(PORTRAIT_DESIGN))
	$(MAKE) --no-print-directory $(ECO2_BEFORE)/bench/obj/V$(BENCH_TOP) $(ECO2_BEFORE_VARS)
	$(ECO2_BEFORE)/bench/obj/V$(BENCH_TOP) +test=bist_race +period_ns=$(BENCH_PERIOD) $(VERILATOR_RUN) \
	    > $(ECO2_BEFORE)/bist_race.log 2>&1 || true
	grep '^bist_race: .*: \(hang\|wrong data\)' $(ECO2_BEFORE)/bist_race.log | cut -c1-160
	@if grep '^BENCH FAIL: bist_race: ' $(ECO2_BEFORE)/bist_race.log && ! grep -q '^BENCH PASS' $(ECO2_BEFORE)/bist_race.log; \
	then echo "race before ECO 2: fails, as it must"; \
	else echo "race before ECO 2: the test did not fail on the released function"; exit 1; fi

# Mutants of the new term, each in a copy of ECO 2's source: the race run
# must fail on every one. The sign-off command's draw of seed 0 holds no
# mutant of the term.
ECO2_MUTANTS     := dropped:1\'b0 sequence:seq_ready dictionary:dict_ready both:seq_ready\&dict_ready

.PHONY: portrait-eco2-term-mutants
portrait-eco2-term-mutants: portrait-eco2-source
	@status=0; for mutant in $(ECO2_MUTANTS); do \
	  name=$${mutant%%:*}; term=$${mutant#*:}; folder=$(ECO2_DIR)_mutant_$$name; \
	  rm -rf $$folder && mkdir -p $$folder/source && cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb $$folder/source/; \
	  escaped=$$(printf '%s' "$$term" | sed 's/&/\\&/g'); \
	  sed -i "s/^\( *\.transfer_ready *\)(seq_ready | dict_ready)/\1($$escaped)/" $$folder/source/rtl/seqx.sv; \
	  if cmp -s $$folder/source/rtl/seqx.sv $(ECO2_SOURCE)/rtl/seqx.sv; then echo "mutant $$name: no change made"; exit 1; fi; \
	  $(MAKE) --no-print-directory $$folder/bench/obj/V$(BENCH_TOP) BUILD_DIR=$$folder \
	      RTL_FILES="$$(echo $$folder/source/rtl/*.sv)" BENCH_FILES="$$(echo $$folder/source/tb/*.sv)" \
	      BENCH_INCLUDE=$$folder/source/tb > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	  $$folder/bench/obj/V$(BENCH_TOP) +test=bist_race +period_ns=$(BENCH_PERIOD) $(VERILATOR_RUN) > $$folder/bist_race.log 2>&1 || true; \
	  if grep -q '^BENCH FAIL: bist_race: ' $$folder/bist_race.log; \
	  then echo "mutant $$name ($$term): caught, $$(grep -o '[0-9]* of [0-9]* trials failed' $$folder/bist_race.log | head -n 1)"; \
	  else echo "mutant $$name ($$term): survived"; status=1; fi; \
	done; exit $$status

.PHONY: portrait-eco2-race
portrait-eco2-race: portrait-eco2-source
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(ECO2_NAME)-race
	grep '^bist_race: ' $(SIGNOFF_OUT)/$(ECO2_NAME)-race/bench/run.test=interlock.log

.PHONY: portrait-eco2-bench
portrait-eco2-bench: portrait-eco2-source
	$(MAKE) --no-print-directory bench $(ECO2_VARS)

.PHONY: portrait-eco2-function
portrait-eco2-function: portrait-eco2-source
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(ECO2_NAME)-function

# The final netlist of the ECO against the patched RTL
.PHONY: portrait-eco2-equiv
portrait-eco2-equiv: portrait-eco2
	$(MAKE) --no-print-directory equiv $(ECO2_VARS) PLACED_NETLIST=$(ECO2_DIR)/layout/6_final.v

# The floorplan and spare checks read the final layout, since the ECO has no
# placement stage of its own; the spares' places at insertion are the
# derivative's.
.PHONY: portrait-eco2-floorplan-check portrait-eco2-spare-check
portrait-eco2-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(ECO2_DIR)/layout/6_final.def --settings $(PORTRAIT_FLOW_DIR)/settings.tcl

portrait-eco2-spare-check:
	$(PYTHON) scripts/check_spares.py $(ECO2_DIR)/layout/6_final.def --reference $(PORTRAIT_DIR)/layout/3_scan.def \
	    --settings $(PORTRAIT_FLOW_DIR)/settings.tcl --allow-used

# The spare check and the layer comparison must still fail on faulty copies
# of the ECO's final layout and of the derivative's GDS.
.PHONY: portrait-eco2-check-faults
portrait-eco2-check-faults:
	$(PYTHON) tests/spares/spare_cases.py $(PORTRAIT_DIR)/layout/3_scan.def --final $(ECO2_DIR)/layout/6_final.def \
	    --settings $(PORTRAIT_FLOW_DIR)/settings.tcl --allow-used
	$(PYTHON) tests/masks/mask_cases.py $(PORTRAIT_DIR)/layout/6_final.gds

ECO2_OWN_CHECKS  := portrait-eco2-before slvt-share portrait-eco2-floorplan-check portrait-eco2-spare-check \
                    portrait-eco2-masks portrait-eco2-check-faults scan-shift reset-x bist-gate clock-report ir-report

.PHONY: portrait-eco2-own-checks
portrait-eco2-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO2_VARS) OWN_CHECKS="$(ECO2_OWN_CHECKS)" \
	    RESET_NETLIST=$(ECO2_DIR)/layout/6_final.v

# Layer by layer, the ECO's GDS against the derivative's: only metal and via
# layers may change.
.PHONY: portrait-eco2-masks
portrait-eco2-masks:
	$(PYTHON) scripts/gds_layers.py $(PORTRAIT_DIR)/layout/6_final.gds $(ECO2_DIR)/layout/6_final.gds \
	    --metal-only --report $(ECO2_DIR)/masks.rst

.PHONY: portrait-eco2-signoff
portrait-eco2-signoff: portrait-eco2 portrait-bumps-check power-views
	status=0; $(SIGNOFF) run $(ECO2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory portrait-eco2-own-checks || status=1; \
	exit $$status

.PHONY: portrait-eco2-signoff-release
portrait-eco2-signoff-release:
	$(SIGNOFF) run $(ECO2_CONFIG) --release

.PHONY: portrait-eco2-handoff
portrait-eco2-handoff: portrait-eco2
	$(MAKE) --no-print-directory handoff $(ECO2_VARS)

# The spares that the ECO used and the nets that it routed again, over the
# derivative's placement, on the whole die and around the edit
.PHONY: portrait-eco2-map
portrait-eco2-map:
	$(PYTHON) scripts/spare_map.py $(PORTRAIT_DIR)/layout/6_final.def $(ECO2_DIR)/layout/6_final.def \
	    doc/images/$(PORTRAIT)_$(ECO2)_spares.png --lef $(SC_LEF) $(MACRO_LEF)
	$(PYTHON) scripts/spare_map.py $(PORTRAIT_DIR)/layout/6_final.def $(ECO2_DIR)/layout/6_final.def \
	    doc/images/$(PORTRAIT)_$(ECO2)_spares_zoom.png --area 35,110,95,150 --lef $(SC_LEF) $(MACRO_LEF)

# The ECO's drop tables and maps from its whole sign-off run
.PHONY: portrait-eco2-ir-maps
portrait-eco2-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(ECO2_VARS)

# =============================================================================
# ECO 3: BIST stop fix in the base layers of the 1.0 GHz hand-off and grade
# =============================================================================

# ECO 2's stop term as a functional ECO of two routed databases, ECO 1's
# (seqx-eco3) and the grade's (seqx_1g2-eco3). The stop patch and the test
# patches of eco/eco2/ go on top of each start's patches in a copy, which is
# synthesized as the equivalence reference, and flow/lib/eco3.tcl adds the
# term's cells to the start's final database with the settings of
# eco3_settings.tcl beside each start's flow. The starts' files stay as
# they are.
ECO3             := eco3
ECO3_FIX         := $(sort $(wildcard eco/$(ECO2)/*.patch))

# $(call eco3_vars,NAME): the settings shared by both ECOs' recursive calls
eco3_vars         = ECO_SCRIPT=$(ECO3) IMAGE_PREFIX=$(1)_ \
                    IR_RUN=$(SIGNOFF_OUT)/$(2) IR_MAP_RUN=$(SIGNOFF_OUT)/$(2) \
                    IR_TABLES_DIR=doc/ir_report/$(1) IR_IMAGE_PREFIX=$(1)_

# The edit's record of cells added, spacers taken and placed again, nets
# routed again and ready slacks, which the frozen check's exceptions, the
# layer comparison and the run records read
ECO3_RECORD      := layout/eco3_cells.txt
ECO3_SPACER_ARGS := --netlist $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_L.sp $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_SL.sp \
                    --liberty $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz

# $(call eco3_lef_compare,START_LAYOUT,HANDOFF): the hand-off abstract of
# the start, made beside the ECO's, against the ECO's
eco3_lef_compare  = $(PYTHON) scripts/abstract_lef.py $(1)/6_final.lef $(2)/start.lef \
                        --band-period $(M7_BAND_PERIOD) --band $(M7_BAND) && \
                    $(PYTHON) scripts/lef_compare.py $(2)/start.lef $(2)/seqx.lef | tee $(2)/lef_compare.txt

# The merge writes the DEF's placement blockages on layer 31/0, which the
# kit's layer table does not name and no mask uses; it must not change.
ECO3_NOT_MASK    := --not-mask 31/0

# Every changed base-layer shape lies in a gap that a new cell took, and a
# gap is at most 44 sites, 2.376 um, long.
ECO3_BASE_UM     := 2.5

# -----------------------------------------------------------------------------
# seqx-eco3 on ECO 1's final database
# -----------------------------------------------------------------------------

ECO3_DIR         := build/$(DESIGN)_$(ECO3)
ECO3_SOURCE      := $(ECO3_DIR)/source
ECO3_PATCHES     := $(ECO_PATCHES) $(ECO3_FIX)
ECO3_CONFIG      := signoff/$(DESIGN)_$(ECO3).toml
ECO3_NAME        := $(DESIGN)-$(ECO3)
ECO3_START       := $(ECO_DIR)/layout
ECO3_CELLS       := signoff/$(DESIGN)_$(ECO3)_cells.toml
ECO3_BEFORE      := $(ECO3_DIR)_before

ECO3_VARS         = BUILD_DIR=$(ECO3_DIR) SIGNOFF_CONFIG='$(ECO3_CONFIG)' \
                    RTL_FILES='$$(sort $$(wildcard $(ECO3_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(ECO3_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(ECO3_SOURCE)/tb \
                    BENCH_DESIGN=$(ECO3_SOURCE)/design.json \
                    ECO_START=$(abspath $(ECO3_START))/6_final.odb ECO_SOURCE=$(ECO3_SOURCE) \
                    ECO_INPUTS='flow/lib/logic_eco.tcl $(FLOW_DIR)/eco3_settings.tcl' \
                    $(call eco3_vars,$(DESIGN)_$(ECO3),$(ECO3_NAME))

.PHONY: eco3-source
eco3-source:
	@$(call source_copy,$(ECO3_SOURCE),$(ECO3_PATCHES),)

# ECO 1 from the RTL, then the edit of its final database, finish and views
.PHONY: eco3
eco3: eco eco3-source
	$(MAKE) --no-print-directory gds $(ECO3_VARS)

# The race run on ECO 1's synthesized and final netlists, with the test
# patches alone in the bench, must fail: the sign-off command's gate-level
# check runs the bench, whose interlock run ends with the race sweep, on the
# start's netlists.
.PHONY: eco3-before
eco3-before:
	@$(call eco3_need,$(ECO3_START))
	@$(call source_copy,$(ECO3_BEFORE)/source,$(ECO_PATCHES) $(ECO2_TESTS),)
	$(call eco3_race_before,$(ECO3_CONFIG),$(ECO3_BEFORE),$(ECO_DIR),$(ECO3_NAME))

# The own checks run in recursive calls with the ECO's settings, which their
# sub-calls inherit, so no own check may build a start: each needs the
# start's final layout to be there.
eco3_need         = for file in $(1)/6_final.odb $(1)/6_final.def $(1)/6_final.gds; do \
                      [ -f $$file ] || { echo "no $$file: build the start first"; exit 1; }; done

# $(call eco3_race_before,CONFIG,FOLDER,START_BUILD,NAME): the gate-level
# check of the start's netlists with the race bench; passes only when the
# interlock run fails on both with race trials that hang or return wrong data
eco3_race_before  = $(SIGNOFF) run $(1) --only gatesim --out $(SIGNOFF_OUT)/$(4)-before \
                        -D source=$(2)/source -D synth=$(3)/synth/seqx.v -D layout=$(3)/layout \
                        > $(2)/gatesim.log 2>&1 || true; \
                    tail -n 5 $(2)/gatesim.log; \
                    $(PYTHON) scripts/race_runs.py $(SIGNOFF_OUT)/$(4)-before --expect-fail | tee $(2)/race.txt

.PHONY: eco3-bench
eco3-bench: eco3-source
	$(MAKE) --no-print-directory bench $(ECO3_VARS)

.PHONY: eco3-function
eco3-function: eco3-source
	$(SIGNOFF) run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(ECO3_NAME)-function

# The final netlist against the patched RTL
.PHONY: eco3-equiv
eco3-equiv: eco3
	$(MAKE) --no-print-directory equiv $(ECO3_VARS) PLACED_NETLIST=$(ECO3_DIR)/layout/6_final.v

# The frozen check's exceptions are the edit's cells, as its record lists
# them; the committed list must match the edit that sign-off reads.
.PHONY: eco3-cells eco3-cells-check
eco3-cells: eco3
	$(PYTHON) scripts/eco_cells.py $(ECO3_DIR)/$(ECO3_RECORD) --exceptions --name $(ECO3_CONFIG) --target $@ > $(ECO3_CELLS)

eco3-cells-check:
	$(PYTHON) scripts/eco_cells.py $(ECO3_DIR)/$(ECO3_RECORD) --exceptions --name $(ECO3_CONFIG) --target eco3-cells \
	    > $(ECO3_DIR)/cells.toml
	cmp $(ECO3_DIR)/cells.toml $(ECO3_CELLS) || { echo "$(ECO3_CELLS) is out of date: make eco3-cells"; exit 1; }

# Cells added, spacers taken and placed again, decap capacitance lost
.PHONY: eco3-spacers
eco3-spacers:
	$(PYTHON) scripts/eco_cells.py $(ECO3_DIR)/$(ECO3_RECORD) --spacers $(ECO3_SPACER_ARGS) | tee $(ECO3_DIR)/spacers.txt

# Layer by layer, the ECO's GDS against the start's: base layers may change
# only around the new cells.
.PHONY: eco3-masks
eco3-masks:
	$(PYTHON) scripts/gds_layers.py $(ECO3_START)/6_final.gds $(ECO3_DIR)/layout/6_final.gds \
	    --cells $(ECO3_DIR)/$(ECO3_RECORD) --base-distance $(ECO3_BASE_UM) $(ECO3_NOT_MASK) --report $(ECO3_DIR)/masks.rst

# The layer comparison on faulty copies of ECO 1's GDS, with the base-layer
# window cases and a change on the layer that no mask uses
.PHONY: eco3-mask-faults
eco3-mask-faults:
	$(PYTHON) tests/masks/mask_cases.py $(ECO3_START)/6_final.gds $(ECO3_NOT_MASK)

.PHONY: eco3-floorplan-check
eco3-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(ECO3_DIR)/layout/6_final.def --settings $(FLOW_DIR)/settings.tcl

# The stage must stop on faulty settings: a ready loss allowed below the
# edit's, gaps too short for any new cell, a missing master
.PHONY: eco3-stage-faults
eco3-stage-faults:
	@$(call eco3_need,$(ECO3_START))
	tests/eco3/stage_faults.sh $(notdir $(FLOW_DIR)) $(abspath $(ECO3_START))/6_final.odb $(ECO3_DIR)/stage_faults \
	    $(PNR) $(PNR_FLAGS)

ECO3_OWN_CHECKS  := eco3-before eco3-cells-check eco3-spacers eco3-masks eco3-mask-faults eco3-stage-faults slvt-share \
                    eco3-floorplan-check scan-shift reset-x bist-gate clock-report ir-report

.PHONY: eco3-own-checks
eco3-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO3_VARS) OWN_CHECKS="$(ECO3_OWN_CHECKS)" \
	    RESET_NETLIST=$(ECO3_DIR)/layout/6_final.v

.PHONY: eco3-signoff
eco3-signoff: eco3 eco3-cells-check bumps-check power-views
	status=0; $(SIGNOFF) run $(ECO3_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco3-own-checks || status=1; \
	exit $$status

.PHONY: eco3-signoff-release
eco3-signoff-release:
	$(SIGNOFF) run $(ECO3_CONFIG) --release

.PHONY: eco3-handoff
eco3-handoff: eco3
	$(MAKE) --no-print-directory handoff $(ECO3_VARS)
	$(call eco3_lef_compare,$(ECO3_START),$(ECO3_DIR)/handoff)

# The start's timing models with the ECO's other views must fail the views
# check, since the ready outputs' paths changed: ECO 1's and the grade's
# released models cannot be handed off with ECO 3.
eco3_start_models = rm -rf $(3) && mkdir -p $(3) && \
                    for view in seqx.gds seqx.lef seqx.v seqx.spef $(HANDOFF_MODES:%=seqx_%.sdc); do \
                      ln -s $(abspath $(2))/$$view $(3)/$$view; done && \
                    for view in $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=seqx_$(mode)_%.lib)); do \
                      ln -s $(abspath $(1))/$$view $(3)/$$view; done

.PHONY: eco3-views-fault
eco3-views-fault: eco-handoff eco3-handoff
	$(call eco3_start_models,$(ECO_DIR)/handoff,$(ECO3_DIR)/handoff,$(ECO3_DIR)/start_models)
	if $(MAKE) --no-print-directory views-check $(ECO3_VARS) HANDOFF_DIR=$(ECO3_DIR)/start_models > $(ECO3_DIR)/start_models.log 2>&1; \
	then echo "ECO 1's models passed the views check on ECO 3's layout"; exit 1; fi
	grep -E ' (seq_ready|dict_ready) ' $(ECO3_DIR)/start_models.log
	grep '^VIEWS FAIL' $(ECO3_DIR)/start_models.log

# The new cells and their wires over the start's placement, whole and
# around the edit
.PHONY: eco3-map
eco3-map:
	$(PYTHON) scripts/eco_cells_map.py $(ECO3_START)/6_final.def $(ECO3_DIR)/layout/6_final.def \
	    doc/images/$(DESIGN)_$(ECO3)_cells.png --lef $(SC_LEF) $(MACRO_LEF)
	$(PYTHON) scripts/eco_cells_map.py $(ECO3_START)/6_final.def $(ECO3_DIR)/layout/6_final.def \
	    doc/images/$(DESIGN)_$(ECO3)_cells_zoom.png --area edit --lef $(SC_LEF) $(MACRO_LEF)

.PHONY: eco3-ir-maps
eco3-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(ECO3_VARS)

# -----------------------------------------------------------------------------
# seqx_1g2-eco3 on the grade's final database
# -----------------------------------------------------------------------------

GRADE_ECO3       := $(GRADE)_$(ECO3)
GRADE_ECO3_DIR   := build/$(GRADE_ECO3)
GRADE_ECO3_SOURCE := $(GRADE_ECO3_DIR)/source
GRADE_ECO3_PATCHES := $(GRADE_PATCHES) $(ECO3_FIX)
GRADE_ECO3_CONFIG := signoff/$(GRADE_ECO3).toml
GRADE_ECO3_NAME  := $(GRADE)-$(ECO3)
GRADE_ECO3_START := $(GRADE_DIR)/layout
GRADE_ECO3_CELLS := signoff/$(GRADE_ECO3)_cells.toml
GRADE_ECO3_BEFORE := $(GRADE_ECO3_DIR)_before

GRADE_ECO3_VARS   = BUILD_DIR=$(GRADE_ECO3_DIR) SIGNOFF_CONFIG='$(GRADE_ECO3_CONFIG)' LIMITS_FILE=signoff/$(GRADE).limits.toml \
                    RTL_FILES='$$(sort $$(wildcard $(GRADE_ECO3_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(GRADE_ECO3_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(GRADE_ECO3_SOURCE)/tb \
                    BENCH_DESIGN=$(GRADE_ECO3_SOURCE)/design.json \
                    BENCH_PERIOD=$(GRADE_PERIOD_NS) BIST_PERIOD_NS=$(GRADE_PERIOD_NS) FLOW_SDC=$(GRADE_SDC_DIR)/flow.sdc \
                    MODE_SDC_DIR=$(GRADE_SDC_DIR) FLOW_DIR=$(GRADE_FLOW_DIR) CLOCK_REPORT_SDC=$(GRADE_SDC_DIR)/func.sdc \
                    GRID_IMAGE_HIDE=M1,M2,M3,M4,M7,M8,M9 \
                    ECO_START=$(abspath $(GRADE_ECO3_START))/6_final.odb ECO_SOURCE=$(GRADE_ECO3_SOURCE) \
                    ECO_INPUTS='flow/lib/logic_eco.tcl $(GRADE_FLOW_DIR)/eco3_settings.tcl' \
                    $(call eco3_vars,$(GRADE_ECO3),$(GRADE_ECO3_NAME))

.PHONY: grade-eco3-source
grade-eco3-source:
	@$(call source_copy,$(GRADE_ECO3_SOURCE),$(GRADE_ECO3_PATCHES),$(GRADE_DESIGN))

.PHONY: grade-eco3
grade-eco3: grade grade-eco3-source
	$(MAKE) --no-print-directory gds $(GRADE_ECO3_VARS)

# The race run on the grade's released function at 0.833 ns, at RTL, must
# fail, and so must the gate-level check of the grade's netlists.
GRADE_ECO3_BEFORE_VARS = BUILD_DIR=$(GRADE_ECO3_BEFORE) \
                    RTL_FILES='$$(sort $$(wildcard $(GRADE_ECO3_BEFORE)/source/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(GRADE_ECO3_BEFORE)/source/tb/*.sv))' \
                    BENCH_INCLUDE=$(GRADE_ECO3_BEFORE)/source/tb

.PHONY: grade-eco3-before-rtl
grade-eco3-before-rtl:
	@$(call source_copy,$(GRADE_ECO3_BEFORE)/source,$(GRADE_PATCHES) $(ECO2_TESTS),$(GRADE_DESIGN))
	$(MAKE) --no-print-directory $(GRADE_ECO3_BEFORE)/bench/obj/V$(BENCH_TOP) $(GRADE_ECO3_BEFORE_VARS)
	$(GRADE_ECO3_BEFORE)/bench/obj/V$(BENCH_TOP) +test=bist_race +period_ns=$(GRADE_PERIOD_NS) $(VERILATOR_RUN) \
	    > $(GRADE_ECO3_BEFORE)/bist_race.log 2>&1 || true
	grep '^bist_race: .*: \(hang\|wrong data\)' $(GRADE_ECO3_BEFORE)/bist_race.log | cut -c1-160
	@if grep '^BENCH FAIL: bist_race: ' $(GRADE_ECO3_BEFORE)/bist_race.log && ! grep -q '^BENCH PASS' $(GRADE_ECO3_BEFORE)/bist_race.log; \
	then echo "race on the grade's function at $(GRADE_PERIOD_NS) ns: fails, as it must"; \
	else echo "race on the grade's function at $(GRADE_PERIOD_NS) ns: the test did not fail"; exit 1; fi

.PHONY: grade-eco3-before
grade-eco3-before: grade-eco3-before-rtl
	@$(call eco3_need,$(GRADE_ECO3_START))
	$(call eco3_race_before,$(GRADE_ECO3_CONFIG),$(GRADE_ECO3_BEFORE),$(GRADE_DIR),$(GRADE_ECO3_NAME))

# The race run on the grade's ECO 3 copy, for CI
.PHONY: grade-eco3-race
grade-eco3-race: grade-eco3-source
	$(SIGNOFF) run $(GRADE_ECO3_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(GRADE_ECO3_NAME)-race
	grep '^bist_race: ' $(SIGNOFF_OUT)/$(GRADE_ECO3_NAME)-race/bench/run.test=interlock.log

# ECO 2's term mutants in copies of the grade's ECO 3 source, run at
# 0.833 ns: the race run must fail on every one.
.PHONY: grade-eco3-term-mutants
grade-eco3-term-mutants: grade-eco3-source
	@status=0; for mutant in $(ECO2_MUTANTS); do \
	  name=$${mutant%%:*}; term=$${mutant#*:}; folder=$(GRADE_ECO3_DIR)_mutant_$$name; \
	  rm -rf $$folder && mkdir -p $$folder/source && cp -r $(GRADE_ECO3_SOURCE)/rtl $(GRADE_ECO3_SOURCE)/tb $$folder/source/; \
	  escaped=$$(printf '%s' "$$term" | sed 's/&/\\&/g'); \
	  sed -i "s/^\( *\.transfer_ready *\)(seq_ready | dict_ready)/\1($$escaped)/" $$folder/source/rtl/seqx.sv; \
	  if cmp -s $$folder/source/rtl/seqx.sv $(GRADE_ECO3_SOURCE)/rtl/seqx.sv; then echo "mutant $$name: no change made"; exit 1; fi; \
	  $(MAKE) --no-print-directory $$folder/bench/obj/V$(BENCH_TOP) BUILD_DIR=$$folder \
	      RTL_FILES="$$(echo $$folder/source/rtl/*.sv)" BENCH_FILES="$$(echo $$folder/source/tb/*.sv)" \
	      BENCH_INCLUDE=$$folder/source/tb > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	  $$folder/bench/obj/V$(BENCH_TOP) +test=bist_race +period_ns=$(GRADE_PERIOD_NS) $(VERILATOR_RUN) > $$folder/bist_race.log 2>&1 || true; \
	  if grep -q '^BENCH FAIL: bist_race: ' $$folder/bist_race.log; \
	  then echo "mutant $$name ($$term): caught, $$(grep -o '[0-9]* of [0-9]* trials failed' $$folder/bist_race.log | head -n 1)"; \
	  else echo "mutant $$name ($$term): survived"; status=1; fi; \
	done; exit $$status

.PHONY: grade-eco3-bench
grade-eco3-bench: grade-eco3-source
	$(MAKE) --no-print-directory bench $(GRADE_ECO3_VARS)

.PHONY: grade-eco3-function
grade-eco3-function: grade-eco3-source
	$(SIGNOFF) run $(GRADE_ECO3_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(GRADE_ECO3_NAME)-function

.PHONY: grade-eco3-equiv
grade-eco3-equiv: grade-eco3
	$(MAKE) --no-print-directory equiv $(GRADE_ECO3_VARS) PLACED_NETLIST=$(GRADE_ECO3_DIR)/layout/6_final.v

.PHONY: grade-eco3-cells grade-eco3-cells-check
grade-eco3-cells: grade-eco3
	$(PYTHON) scripts/eco_cells.py $(GRADE_ECO3_DIR)/$(ECO3_RECORD) --exceptions --name $(GRADE_ECO3_CONFIG) --target $@ \
	    > $(GRADE_ECO3_CELLS)

grade-eco3-cells-check:
	$(PYTHON) scripts/eco_cells.py $(GRADE_ECO3_DIR)/$(ECO3_RECORD) --exceptions --name $(GRADE_ECO3_CONFIG) \
	    --target grade-eco3-cells > $(GRADE_ECO3_DIR)/cells.toml
	cmp $(GRADE_ECO3_DIR)/cells.toml $(GRADE_ECO3_CELLS) || { echo "$(GRADE_ECO3_CELLS) is out of date: make grade-eco3-cells"; exit 1; }

.PHONY: grade-eco3-spacers
grade-eco3-spacers:
	$(PYTHON) scripts/eco_cells.py $(GRADE_ECO3_DIR)/$(ECO3_RECORD) --spacers $(ECO3_SPACER_ARGS) | tee $(GRADE_ECO3_DIR)/spacers.txt

.PHONY: grade-eco3-masks
grade-eco3-masks:
	$(PYTHON) scripts/gds_layers.py $(GRADE_ECO3_START)/6_final.gds $(GRADE_ECO3_DIR)/layout/6_final.gds \
	    --cells $(GRADE_ECO3_DIR)/$(ECO3_RECORD) --base-distance $(ECO3_BASE_UM) $(ECO3_NOT_MASK) \
	    --report $(GRADE_ECO3_DIR)/masks.rst

.PHONY: grade-eco3-floorplan-check
grade-eco3-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(GRADE_ECO3_DIR)/layout/6_final.def --settings $(GRADE_FLOW_DIR)/settings.tcl

GRADE_ECO3_OWN_CHECKS := grade-eco3-before grade-eco3-cells-check grade-eco3-spacers grade-eco3-masks port-gates slvt-share \
                    grade-eco3-floorplan-check scan-shift reset-x bist-gate clock-report ir-report

.PHONY: grade-eco3-own-checks
grade-eco3-own-checks:
	$(MAKE) --no-print-directory own-checks $(GRADE_ECO3_VARS) OWN_CHECKS="$(GRADE_ECO3_OWN_CHECKS)" \
	    RESET_NETLIST=$(GRADE_ECO3_DIR)/layout/6_final.v PORT_GATE_NETLIST=$(GRADE_ECO3_DIR)/layout/6_final.v

.PHONY: grade-eco3-signoff
grade-eco3-signoff: grade-eco3 grade-eco3-cells-check grade-bumps-check power-views
	status=0; $(SIGNOFF) run $(GRADE_ECO3_CONFIG) || status=1; \
	$(MAKE) --no-print-directory grade-eco3-own-checks || status=1; \
	exit $$status

.PHONY: grade-eco3-signoff-release
grade-eco3-signoff-release:
	$(SIGNOFF) run $(GRADE_ECO3_CONFIG) --release

.PHONY: grade-eco3-handoff
grade-eco3-handoff: grade-eco3
	$(MAKE) --no-print-directory handoff $(GRADE_ECO3_VARS)
	$(call eco3_lef_compare,$(GRADE_ECO3_START),$(GRADE_ECO3_DIR)/handoff)

.PHONY: grade-eco3-views-fault
grade-eco3-views-fault: grade-handoff grade-eco3-handoff
	$(call eco3_start_models,$(GRADE_DIR)/handoff,$(GRADE_ECO3_DIR)/handoff,$(GRADE_ECO3_DIR)/start_models)
	if $(MAKE) --no-print-directory views-check $(GRADE_ECO3_VARS) HANDOFF_DIR=$(GRADE_ECO3_DIR)/start_models \
	    > $(GRADE_ECO3_DIR)/start_models.log 2>&1; \
	then echo "the grade's models passed the views check on its ECO 3 layout"; exit 1; fi
	grep -E ' (seq_ready|dict_ready) ' $(GRADE_ECO3_DIR)/start_models.log
	grep '^VIEWS FAIL' $(GRADE_ECO3_DIR)/start_models.log

.PHONY: grade-eco3-map
grade-eco3-map:
	$(PYTHON) scripts/eco_cells_map.py $(GRADE_ECO3_START)/6_final.def $(GRADE_ECO3_DIR)/layout/6_final.def \
	    doc/images/$(GRADE_ECO3)_cells.png --lef $(SC_LEF) $(MACRO_LEF)
	$(PYTHON) scripts/eco_cells_map.py $(GRADE_ECO3_START)/6_final.def $(GRADE_ECO3_DIR)/layout/6_final.def \
	    doc/images/$(GRADE_ECO3)_cells_zoom.png --area edit --lef $(SC_LEF) $(MACRO_LEF)

.PHONY: grade-eco3-ir-maps
grade-eco3-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(GRADE_ECO3_VARS)

# =============================================================================
# Release 1.6: new layouts of the three hand-offs
# =============================================================================

# Each hand-off is laid out again from its RTL with the literal overrun and
# snapshot fixes of eco/rev2/ on top of its released function: the 1.0 GHz
# block (seqx-rev2) and the derivative (seqx_portrait-rev2) on ECO 1's and
# ECO 2's patches, the grade (seqx_1g2-rev2) on its own and ECO 2's. The
# grade's pass loop and literal stage differ, so it takes its own overrun
# fix from grade/seqx_1g2/rev2/. Every layout runs the full flow of its
# configuration, with no ECO stage.
REV2             := rev2
REV2_FIX         := $(sort $(wildcard eco/$(REV2)/*.patch))
REV2_TESTS       := $(sort $(wildcard eco/$(REV2)/*_test.patch))
GRADE_REV2_FIX   := $(filter-out eco/$(REV2)/f1_literal_overrun.patch,$(REV2_FIX)) \
                    $(sort $(wildcard grade/$(GRADE)/$(REV2)/*.patch))

# The released functions that the fixes go on
REV2_BASE        := $(ECO_PATCHES) $(ECO3_FIX)
GRADE_REV2_BASE  := $(GRADE_PATCHES) $(ECO3_FIX)

# The runs that show each fault: the overrun run and the snapshot run, with
# the test patches alone on a released function, must fail.
REV2_FAULT_RUNS  := lit_overrun snapshot_bracket

# What a release and the sign-off target build before their checks
RELEASE_BUILD    := rev2 rev2-bumps-check grade-rev2 grade-rev2-bumps-check portrait-rev2 portrait-rev2-bumps-check \
                    power-views gds portrait

# $(call rev2_before,BASE_PATCHES,DESIGN_OPTIONS,FOLDER,PERIOD): the test
# patches alone on a released function; passes only when every fault run
# fails
rev2_before       = $(call source_copy,$(3)/source,$(1) $(REV2_TESTS),$(2)) && \
                    $(MAKE) --no-print-directory $(3)/bench/obj/V$(BENCH_TOP) BUILD_DIR=$(3) \
                        RTL_FILES="$$(echo $(3)/source/rtl/*.sv)" BENCH_FILES="$$(echo $(3)/source/tb/*.sv)" \
                        BENCH_INCLUDE=$(3)/source/tb > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }; \
                    status=0; for run in $(REV2_FAULT_RUNS); do \
                      $(3)/bench/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(4) $(VERILATOR_RUN) > $(3)/$$run.log 2>&1 || true; \
                      if grep -q '^BENCH PASS' $(3)/$$run.log; then \
                        echo "$$run on the released function at $(4) ns: passed, but must fail"; status=1; \
                      else echo "$$run on the released function at $(4) ns: fails, as it must:"; \
                        grep -m 1 'BENCH FAIL' $(3)/$$run.log | cut -c1-200; fi; \
                    done; exit $$status

# $(call rev2_after,FOLDER,PERIOD): the fault runs on a fixed copy's bench,
# which must both pass
rev2_after        = status=0; for run in $(REV2_FAULT_RUNS); do \
                      $(1)/bench/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(2) $(VERILATOR_RUN) > $(1)/bench/$$run.log 2>&1 || true; \
                      if grep -q '^BENCH PASS' $(1)/bench/$$run.log; then \
                        echo "$$run on the fixed function at $(2) ns: passes"; \
                      else echo "$$run on the fixed function at $(2) ns: fails, but must pass:"; status=1; \
                        grep -m 1 'BENCH FAIL' $(1)/bench/$$run.log | cut -c1-200; fi; \
                      grep -h -E '^(lit_overrun|snapshot_bracket): ' $(1)/bench/$$run.log | cut -c1-200 | head -n 12; \
                    done; exit $$status

# -----------------------------------------------------------------------------
# seqx-rev2: the 1.0 GHz hand-off
# -----------------------------------------------------------------------------

REV2_DIR         := build/$(DESIGN)_$(REV2)
REV2_SOURCE      := $(REV2_DIR)/source
REV2_PATCHES     := $(REV2_BASE) $(REV2_FIX)
REV2_CONFIG      := signoff/$(DESIGN)_$(REV2).toml
REV2_NAME        := $(DESIGN)-$(REV2)

REV2_VARS         = BUILD_DIR=$(REV2_DIR) SIGNOFF_CONFIG='$(REV2_CONFIG)' \
                    RTL_FILES='$$(sort $$(wildcard $(REV2_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(REV2_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(REV2_SOURCE)/tb \
                    BENCH_DESIGN=$(REV2_SOURCE)/design.json \
                    IMAGE_PREFIX=$(DESIGN)_$(REV2)_ \
                    IR_RUN=$(SIGNOFF_OUT)/$(REV2_NAME) IR_MAP_RUN=$(SIGNOFF_OUT)/$(REV2_NAME) \
                    IR_TABLES_DIR=doc/ir_report/$(DESIGN)_$(REV2) IR_IMAGE_PREFIX=$(DESIGN)_$(REV2)_

.PHONY: rev2-source
rev2-source:
	@$(call source_copy,$(REV2_SOURCE),$(REV2_PATCHES),)

REV2_STAGES      := synth floorplan pdn scan place cts route finish gds images

.PHONY: $(addprefix rev2-,$(REV2_STAGES))
$(addprefix rev2-,$(REV2_STAGES)): rev2-%: rev2-source
	$(MAKE) --no-print-directory $* $(REV2_VARS)

.PHONY: rev2
rev2: rev2-gds

.PHONY: rev2-before
rev2-before:
	@$(call rev2_before,$(REV2_BASE),,$(REV2_DIR)_before,$(BENCH_PERIOD))

.PHONY: rev2-bench
rev2-bench: rev2-source
	$(MAKE) --no-print-directory bench $(REV2_VARS)

.PHONY: rev2-after
rev2-after: rev2-source
	$(MAKE) --no-print-directory $(REV2_DIR)/bench/obj/V$(BENCH_TOP) $(REV2_VARS)
	@$(call rev2_after,$(REV2_DIR),$(BENCH_PERIOD))

.PHONY: rev2-function
rev2-function: rev2-source
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(REV2_NAME)-function

# The placed netlist, for CI, and the final one against the patched RTL
.PHONY: rev2-equiv-place rev2-equiv
rev2-equiv-place: rev2-place
	$(MAKE) --no-print-directory equiv $(REV2_VARS) EQUIV_DIR=$(REV2_DIR)/equiv_place

rev2-equiv: rev2
	$(MAKE) --no-print-directory equiv $(REV2_VARS) PLACED_NETLIST=$(REV2_DIR)/layout/6_final.v

.PHONY: rev2-early
rev2-early: rev2-place power-views
	$(SIGNOFF) run $(REV2_CONFIG) --early $(REV2_DIR)/layout/4_place.def

.PHONY: rev2-floorplan-check
rev2-floorplan-check: rev2-place
	$(MAKE) --no-print-directory floorplan-check $(REV2_VARS)

.PHONY: rev2-bumps-check
rev2-bumps-check: rev2-pdn
	$(MAKE) --no-print-directory bumps-check $(REV2_VARS)

REV2_OWN_CHECKS  := rev2-before slvt-share floorplan-check scan-shift reset-x bist-gate clock-report ir-report

.PHONY: rev2-own-checks
rev2-own-checks:
	$(MAKE) --no-print-directory own-checks $(REV2_VARS) OWN_CHECKS="$(REV2_OWN_CHECKS)" \
	    RESET_NETLIST=$(REV2_DIR)/layout/6_final.v

.PHONY: rev2-signoff rev2-signoff-release
rev2-signoff: rev2 rev2-bumps-check power-views gds
	status=0; $(SIGNOFF) run $(REV2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory rev2-own-checks || status=1; \
	exit $$status

rev2-signoff-release:
	$(SIGNOFF) run $(REV2_CONFIG) --release

.PHONY: rev2-handoff
rev2-handoff: rev2
	$(MAKE) --no-print-directory handoff $(REV2_VARS)


.PHONY: rev2-ir-maps
rev2-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(REV2_VARS)

# -----------------------------------------------------------------------------
# seqx_1g2-rev2: the 1.2 GHz grade
# -----------------------------------------------------------------------------

GRADE_REV2       := $(GRADE)_$(REV2)
GRADE_REV2_DIR   := build/$(GRADE_REV2)
GRADE_REV2_SOURCE := $(GRADE_REV2_DIR)/source
GRADE_REV2_PATCHES := $(GRADE_REV2_BASE) $(GRADE_REV2_FIX)
GRADE_REV2_CONFIG := signoff/$(GRADE_REV2).toml
GRADE_REV2_NAME  := $(GRADE)-$(REV2)

# The grade takes the outline, pins and macro places of the 1.0 GHz
# hand-off's floorplan.
GRADE_REV2_VARS   = BUILD_DIR=$(GRADE_REV2_DIR) SIGNOFF_CONFIG='$(GRADE_REV2_CONFIG)' LIMITS_FILE=signoff/$(GRADE).limits.toml \
                    RTL_FILES='$$(sort $$(wildcard $(GRADE_REV2_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(GRADE_REV2_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(GRADE_REV2_SOURCE)/tb \
                    BENCH_DESIGN=$(GRADE_REV2_SOURCE)/design.json \
                    BENCH_PERIOD=$(GRADE_PERIOD_NS) BIST_PERIOD_NS=$(GRADE_PERIOD_NS) FLOW_SDC=$(GRADE_SDC_DIR)/flow.sdc \
                    MODE_SDC_DIR=$(GRADE_SDC_DIR) FLOW_DIR=$(GRADE_FLOW_DIR) \
                    IMAGE_PREFIX=$(GRADE_REV2)_ GRID_IMAGE_HIDE=M1,M2,M3,M4,M7,M8,M9 CLOCK_REPORT_SDC=$(GRADE_SDC_DIR)/func.sdc \
                    FLOORPLAN_REFERENCE=$(REV2_DIR)/layout/1_floorplan.def FLOW_OVERRIDES=flow/$(GRADE_REV2)/settings.tcl \
                    IR_RUN=$(SIGNOFF_OUT)/$(GRADE_REV2_NAME) IR_MAP_RUN=$(SIGNOFF_OUT)/$(GRADE_REV2_NAME) \
                    IR_TABLES_DIR=doc/ir_report/$(GRADE_REV2) IR_IMAGE_PREFIX=$(GRADE_REV2)_

.PHONY: grade-rev2-source
grade-rev2-source:
	@$(call source_copy,$(GRADE_REV2_SOURCE),$(GRADE_REV2_PATCHES),$(GRADE_DESIGN))

.PHONY: $(addprefix grade-rev2-,$(REV2_STAGES))
$(addprefix grade-rev2-,$(REV2_STAGES)): grade-rev2-%: grade-rev2-source
	$(MAKE) --no-print-directory rev2-floorplan
	$(MAKE) --no-print-directory $* $(GRADE_REV2_VARS)

.PHONY: grade-rev2
grade-rev2: grade-rev2-gds

.PHONY: grade-rev2-before
grade-rev2-before:
	@$(call rev2_before,$(GRADE_REV2_BASE),$(GRADE_DESIGN),$(GRADE_REV2_DIR)_before,$(GRADE_PERIOD_NS))

.PHONY: grade-rev2-bench
grade-rev2-bench: grade-rev2-source
	$(MAKE) --no-print-directory bench $(GRADE_REV2_VARS)

.PHONY: grade-rev2-after
grade-rev2-after: grade-rev2-source
	$(MAKE) --no-print-directory $(GRADE_REV2_DIR)/bench/obj/V$(BENCH_TOP) $(GRADE_REV2_VARS)
	@$(call rev2_after,$(GRADE_REV2_DIR),$(GRADE_PERIOD_NS))

.PHONY: grade-rev2-function
grade-rev2-function: grade-rev2-source
	$(SIGNOFF) run $(GRADE_REV2_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(GRADE_REV2_NAME)-function

.PHONY: grade-rev2-port-gates
grade-rev2-port-gates: grade-rev2-synth
	$(MAKE) --no-print-directory port-gates $(GRADE_REV2_VARS)

.PHONY: grade-rev2-equiv
grade-rev2-equiv: grade-rev2
	$(MAKE) --no-print-directory equiv $(GRADE_REV2_VARS) PLACED_NETLIST=$(GRADE_REV2_DIR)/layout/6_final.v

.PHONY: grade-rev2-bumps-check
grade-rev2-bumps-check: grade-rev2-pdn
	$(MAKE) --no-print-directory bumps-check $(GRADE_REV2_VARS)

GRADE_REV2_OWN_CHECKS := grade-rev2-before port-gates slvt-share floorplan-check scan-shift reset-x bist-gate clock-report \
                    ir-report

.PHONY: grade-rev2-own-checks
grade-rev2-own-checks:
	$(MAKE) --no-print-directory own-checks $(GRADE_REV2_VARS) OWN_CHECKS="$(GRADE_REV2_OWN_CHECKS)" \
	    RESET_NETLIST=$(GRADE_REV2_DIR)/layout/6_final.v PORT_GATE_NETLIST=$(GRADE_REV2_DIR)/layout/6_final.v

.PHONY: grade-rev2-signoff grade-rev2-signoff-release
grade-rev2-signoff: grade-rev2 grade-rev2-bumps-check power-views gds
	status=0; $(SIGNOFF) run $(GRADE_REV2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory grade-rev2-own-checks || status=1; \
	exit $$status

grade-rev2-signoff-release:
	$(SIGNOFF) run $(GRADE_REV2_CONFIG) --release

.PHONY: grade-rev2-handoff
grade-rev2-handoff: grade-rev2
	$(MAKE) --no-print-directory handoff $(GRADE_REV2_VARS)


.PHONY: grade-rev2-ir-maps
grade-rev2-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(GRADE_REV2_VARS)

# -----------------------------------------------------------------------------
# seqx_portrait-rev2: the derivative
# -----------------------------------------------------------------------------

PORTRAIT_REV2    := $(PORTRAIT)_$(REV2)
PORTRAIT_REV2_DIR := build/$(PORTRAIT_REV2)
PORTRAIT_REV2_SOURCE := $(PORTRAIT_REV2_DIR)/source
PORTRAIT_REV2_PATCHES := $(ECO2_PATCHES) $(REV2_FIX)
PORTRAIT_REV2_CONFIG := signoff/$(PORTRAIT_REV2).toml
PORTRAIT_REV2_NAME := $(PORTRAIT)-$(REV2)

PORTRAIT_REV2_VARS = BUILD_DIR=$(PORTRAIT_REV2_DIR) SIGNOFF_CONFIG='$(PORTRAIT_REV2_CONFIG)' \
                    LIMITS_FILE=signoff/$(PORTRAIT).limits.toml \
                    RTL_FILES='$$(sort $$(wildcard $(PORTRAIT_REV2_SOURCE)/rtl/*.sv))' \
                    BENCH_FILES='$$(sort $$(wildcard $(PORTRAIT_REV2_SOURCE)/tb/*.sv))' BENCH_INCLUDE=$(PORTRAIT_REV2_SOURCE)/tb \
                    BENCH_DESIGN=$(PORTRAIT_REV2_SOURCE)/design.json \
                    FLOW_DIR=$(PORTRAIT_FLOW_DIR) BUMP_LIST=$(PORTRAIT_BUMPS) M7_EXTRA_BAND='$(PORTRAIT_EXTRA_BAND)' \
                    FLOW_OVERRIDES=flow/$(PORTRAIT_REV2)/settings.tcl IMAGE_PREFIX=$(PORTRAIT_REV2)_ \
                    IR_RUN=$(SIGNOFF_OUT)/$(PORTRAIT_REV2_NAME) IR_MAP_RUN=$(SIGNOFF_OUT)/$(PORTRAIT_REV2_NAME) \
                    IR_TABLES_DIR=doc/ir_report/$(PORTRAIT_REV2) IR_IMAGE_PREFIX=$(PORTRAIT_REV2)_

.PHONY: portrait-rev2-source
portrait-rev2-source:
	@$(call source_copy,$(PORTRAIT_REV2_SOURCE),$(PORTRAIT_REV2_PATCHES),$(PORTRAIT_DESIGN))

.PHONY: $(addprefix portrait-rev2-,$(REV2_STAGES))
$(addprefix portrait-rev2-,$(REV2_STAGES)): portrait-rev2-%: portrait-rev2-source
	$(MAKE) --no-print-directory $* $(PORTRAIT_REV2_VARS)

.PHONY: portrait-rev2
portrait-rev2: portrait-rev2-gds

.PHONY: portrait-rev2-bench
portrait-rev2-bench: portrait-rev2-source
	$(MAKE) --no-print-directory bench $(PORTRAIT_REV2_VARS)

.PHONY: portrait-rev2-function
portrait-rev2-function: portrait-rev2-source
	$(SIGNOFF) run $(PORTRAIT_REV2_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/$(PORTRAIT_REV2_NAME)-function

.PHONY: portrait-rev2-equiv
portrait-rev2-equiv: portrait-rev2
	$(MAKE) --no-print-directory equiv $(PORTRAIT_REV2_VARS) PLACED_NETLIST=$(PORTRAIT_REV2_DIR)/layout/6_final.v

.PHONY: portrait-rev2-bumps-check
portrait-rev2-bumps-check: portrait-rev2-pdn
	$(MAKE) --no-print-directory bumps-check $(PORTRAIT_REV2_VARS)

.PHONY: portrait-rev2-floorplan-check
portrait-rev2-floorplan-check: portrait-rev2-place
	$(MAKE) --no-print-directory floorplan-check $(PORTRAIT_REV2_VARS)

# The derivative's layout checks on faulty copies of its placed layout
.PHONY: portrait-rev2-check-faults
portrait-rev2-check-faults: portrait-rev2-place
	$(PYTHON) tests/spares/spare_cases.py $(PORTRAIT_REV2_DIR)/layout/3_scan.def --final $(PORTRAIT_REV2_DIR)/layout/4_place.def \
	    --settings $(PORTRAIT_FLOW_DIR)/settings.tcl
	$(PYTHON) tests/floorplan/m7_band_cases.py $(PORTRAIT_REV2_DIR)/layout/4_place.def --settings $(PORTRAIT_FLOW_DIR)/settings.tcl
	$(PYTHON) tests/views/extra_band_cases.py $(PORTRAIT_REV2_DIR)/layout/4_place.def --band-period $(M7_BAND_PERIOD) \
	    --band $(M7_BAND) --extra-band $(PORTRAIT_EXTRA_BAND)

PORTRAIT_REV2_OWN_CHECKS := rev2-before slvt-share floorplan-check spare-check scan-shift reset-x bist-gate clock-report ir-report

.PHONY: portrait-rev2-own-checks
portrait-rev2-own-checks:
	$(MAKE) --no-print-directory own-checks $(PORTRAIT_REV2_VARS) OWN_CHECKS="$(PORTRAIT_REV2_OWN_CHECKS)" \
	    RESET_NETLIST=$(PORTRAIT_REV2_DIR)/layout/6_final.v

.PHONY: portrait-rev2-signoff portrait-rev2-signoff-release
portrait-rev2-signoff: portrait-rev2 portrait-rev2-bumps-check power-views portrait
	status=0; $(SIGNOFF) run $(PORTRAIT_REV2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory portrait-rev2-own-checks || status=1; \
	exit $$status

portrait-rev2-signoff-release:
	$(SIGNOFF) run $(PORTRAIT_REV2_CONFIG) --release

.PHONY: portrait-rev2-handoff
portrait-rev2-handoff: portrait-rev2
	$(MAKE) --no-print-directory handoff $(PORTRAIT_REV2_VARS)


.PHONY: portrait-rev2-views-probe
portrait-rev2-views-probe:
	$(MAKE) --no-print-directory views-probe $(PORTRAIT_REV2_VARS)

.PHONY: portrait-rev2-ir-maps
portrait-rev2-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(PORTRAIT_REV2_VARS)

# =============================================================================
# Release
# =============================================================================

# From a clean checkout: no uncommitted change, no untracked file that a
# wildcard could pick up, and an empty build folder. The layout is built from
# the RTL, then each step below runs, even after one fails, and any failure
# fails the release.
RELEASE_STEPS    := rev2-signoff-release rev2-own-checks rev2-equiv rev2-handoff \
                    grade-rev2-signoff-release grade-rev2-own-checks grade-rev2-equiv grade-rev2-handoff \
                    portrait-rev2-signoff-release portrait-rev2-own-checks portrait-rev2-equiv portrait-rev2-handoff

.PHONY: release
release:
	@[ -z "$$(git status --porcelain)" ] \
	  || { git status --short; echo "release: commit or remove these files first"; exit 1; }
	$(MAKE) --no-print-directory clean
	status=0; \
	$(MAKE) --no-print-directory $(RELEASE_BUILD) || { echo "release: build failed"; status=1; }; \
	for step in $(RELEASE_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "release: $$step failed"; status=1; }; \
	done; \
	echo "release: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) at $$(git rev-parse --short HEAD)"; exit $$status

# The release bars: nothing may stand open in the pending lists.
.PHONY: signoff-release
signoff-release:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release

.PHONY: eco-signoff-release
eco-signoff-release:
	$(SIGNOFF) run $(ECO_CONFIG) --release

.PHONY: validate
validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR) $(ECO_DIR) $(GRADE_DIR) $(PORTRAIT_DIR) $(ECO2_DIR) $(ECO2_BEFORE) \
	    $(ECO3_DIR) $(ECO3_BEFORE) $(GRADE_ECO3_DIR) $(GRADE_ECO3_BEFORE) \
	    $(REV2_DIR) $(REV2_DIR)_before $(GRADE_REV2_DIR) $(GRADE_REV2_DIR)_before $(PORTRAIT_REV2_DIR) $(SIGNOFF_OUT)
