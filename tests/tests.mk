# -----------------------------------------------------------------------------
# tests.mk : scan, reset, BIST, drop and clock tree checks
# -----------------------------------------------------------------------------

include tools/sim.mk

CHECKS_DIR       ?= $(BUILD_DIR)/checks
FINAL_NETLIST    := $(LAYOUT_DIR)/6_final.v
CHECK_TIMEOUT    := timeout --foreground 3600

# $(call run_bench,FILE_LIST,TOP,OPTIONS,LOG,WORD): runs a bench, shows its
# WORD lines, and passes on exit 0 with WORD PASS as the last line
run_bench         = $(CHECK_TIMEOUT) $(call sim_run,$(1),$(2),$(3)) > $(4) 2>&1 && status=0 || status=$$?; \
                    grep '^$(5) ' $(4) || true; last=$$(tail -n 1 $(4)); \
                    if [ $$status -ne 0 ] || [ "$$last" != "$(5) PASS" ]; then \
                      echo "$(4): failed, exit $$status"; exit 1; fi

# =============================================================================
# Cell models
# =============================================================================

# Run-time copy of the kit's cell models, renamed for the LVT and SLVT cells
# of the netlists. Flop and latch outputs get 10 ps, because with zero delay a
# flop behind a clock gate or a tree buffer takes its neighbour's new value in
# the same time step.
KIT_MODEL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODEL_FILES  := $(filter-out %/dff.v,$(sort $(wildcard $(KIT_MODEL_DIR)/*.v)))
CELL_MODELS      := $(CHECKS_DIR)/cells/kit_cells.v

$(CELL_MODELS): $(KIT_MODEL_FILES) tests/tests.mk
	@[ -n "$(KIT_MODEL_FILES)" ] || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	mkdir -p $(dir $@)
	for flavor in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	      -e 's/\bbuf (\(QN\?\), \(int_fwire_IQN\?\));/buf #0.01 (\1, \2);/' $(KIT_MODEL_FILES); \
	done > $@.new
	mv $@.new $@

# =============================================================================
# Scan shift
# =============================================================================

SCAN_DIR         := $(CHECKS_DIR)/scan
SCAN_BENCH       := tests/scan/seqx_scan_tb.sv
SCAN_NETLIST     ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
SCAN_CHAINS      := clk:15 apb_pclk:1

# Every chain traced in the netlist, then shifted with a random stream that
# must leave each scan output after exactly the chain's length
.PHONY: scan-shift
scan-shift: $(CELL_MODELS)
	@[ -f $(SCAN_NETLIST) ] || { echo "no netlist $(SCAN_NETLIST): make place"; exit 1; }
	mkdir -p $(SCAN_DIR)
	@echo "scan chains of $(SCAN_NETLIST)"
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --include $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' $(CELL_MODELS) $(MODEL_FILES) $(SCAN_NETLIST) $(SCAN_BENCH) > $(SCAN_DIR)/scan.f
	@$(call run_bench,$(SCAN_DIR)/scan.f,seqx_scan_tb,$(SIM_GATE_OPTIONS) $(call sim_include,$(SCAN_DIR)),$(SCAN_DIR)/scan.log,SCAN)

# =============================================================================
# Reset
# =============================================================================

RESET_DIR        := $(CHECKS_DIR)/reset
RESET_BENCH      := tests/reset/seqx_reset_tb.sv
RESET_RTL_FILES  ?= $(RTL_FILES)
RESET_NETLIST    ?= $(SYNTH_NETLIST)

# No control output may be unknown with tck stopped and trst_n low, on the
# RTL and on the synthesized netlist.
.PHONY: reset-x
reset-x: $(CELL_MODELS)
	@[ -f $(RESET_NETLIST) ] || { echo "no netlist $(RESET_NETLIST): make synth"; exit 1; }
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(CELL_MODELS) $(MODEL_FILES) $(RESET_RTL_FILES) $(RESET_BENCH) > $(RESET_DIR)/rtl.f
	printf '%s\n' $(CELL_MODELS) $(MODEL_FILES) $(RESET_NETLIST) $(RESET_BENCH) > $(RESET_DIR)/netlist.f
	@echo "reset on the RTL"
	@$(call run_bench,$(RESET_DIR)/rtl.f,seqx_reset_tb,,$(RESET_DIR)/rtl.log,RESET)
	@echo "reset on $(RESET_NETLIST)"
	@$(call run_bench,$(RESET_DIR)/netlist.f,seqx_reset_tb,$(SIM_GATE_OPTIONS),$(RESET_DIR)/netlist.log,RESET)

# =============================================================================
# Memory BIST
# =============================================================================

BIST_DIR         := $(CHECKS_DIR)/bist
BIST_BENCH       := tests/bist/seqx_bist_tb.sv
BIST_WRAPPERS    := tests/bist/seqx_faulty_macros.sv
BIST_NETLIST     ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(SYNTH_NETLIST))

# Faults as macro path, read data bit, stuck value and expected fail bits
# (window bank 2 is fail bit 2, literal bank 1 is fail bit 7)
BIST_PERIOD_NS   ?= 1.0

BIST_FAULTS      := u_window.g_schedule[2].,77,0,004 u_literal_buffer.g_bank[1].,5,1,080

# Renamed run-time copies of the macro models, for the wrappers that record
# each access and hold one read data bit stuck where a fault names the macro
BIST_MODELS      := $(foreach macro,$(MACROS),$(BIST_DIR)/faulty/$(macro)_model.sv)

$(BIST_DIR)/faulty/%_model.sv: rtl/models/%.sv
	mkdir -p $(dir $@)
	sed "s/^module $*\b/module $*_model/" $< > $@.new
	grep -q "^module $*_model\b" $@.new || { echo "$<: no module $*"; exit 1; }
	mv $@.new $@

# $(call bist_faults,FILE_LIST,OPTIONS,LOG_PREFIX): one run for each fault,
# which must fail exactly its own macro
bist_faults       = number=0; for fault in $(BIST_FAULTS); do \
                      IFS=, read -r macro bit value expect <<< "$$fault"; number=$$((number + 1)); \
                      echo "BIST with $$macro bit $$bit stuck at $$value"; \
                      $(call run_bench,$(1),seqx_bist_tb,$(2) +period_ns=$(BIST_PERIOD_NS) "+fault_macro=$$macro" \
                          +fault_bit=$$bit +fault_value=$$value +expect_fail=$$expect,$(3)_$$number.log,BIST); \
                    done

# March C- through the TAP on the RTL, a clean run and the faulty runs. Each
# run must read and write every word of all ten macros five times, and fail
# exactly the faulty macro.
.PHONY: bist-rtl
bist-rtl: $(CELL_MODELS) $(BIST_MODELS)
	mkdir -p $(BIST_DIR)/rtl
	printf '%s\n' $(CELL_MODELS) $(BIST_MODELS) $(BIST_WRAPPERS) $(RTL_FILES) $(BIST_BENCH) > $(BIST_DIR)/rtl/bist.f
	@echo "BIST on the RTL"
	@$(call run_bench,$(BIST_DIR)/rtl/bist.f,seqx_bist_tb,+period_ns=$(BIST_PERIOD_NS),$(BIST_DIR)/rtl/clean.log,BIST)
	@$(call bist_faults,$(BIST_DIR)/rtl/bist.f,,$(BIST_DIR)/rtl/fault)

# The same on the netlist
.PHONY: bist-gate
bist-gate: $(CELL_MODELS) $(BIST_MODELS) bist-rtl
	@[ -f $(BIST_NETLIST) ] || { echo "no netlist $(BIST_NETLIST): make synth"; exit 1; }
	printf '%s\n' $(CELL_MODELS) $(BIST_MODELS) $(BIST_WRAPPERS) $(BIST_NETLIST) $(BIST_BENCH) > $(BIST_DIR)/bist.f
	@echo "BIST on $(BIST_NETLIST)"
	@$(call run_bench,$(BIST_DIR)/bist.f,seqx_bist_tb,$(SIM_GATE_OPTIONS) +period_ns=$(BIST_PERIOD_NS),$(BIST_DIR)/clean.log,BIST)
	@$(call bist_faults,$(BIST_DIR)/bist.f,$(SIM_GATE_OPTIONS),$(BIST_DIR)/fault)

# =============================================================================
# Clock tree
# =============================================================================

CLOCK_DIR           := $(CHECKS_DIR)/clock
# Set, not defaulted, since the variables are exported: a recursive call for
# another build would otherwise inherit the caller's layout.
CLOCK_REPORT_DEF    := $(LAYOUT_DIR)/6_final.def
CLOCK_REPORT_SPEF   := $(LAYOUT_DIR)/6_final.spef
CLOCK_REPORT_SDC    ?= constraints/func.sdc
CLOCK_REPORT_CLOCKS := clk apb_pclk tck
CLOCK_REPORT_MACROS := $(MACROS)
export CLOCK_REPORT_DEF CLOCK_REPORT_SPEF CLOCK_REPORT_SDC CLOCK_REPORT_CLOCKS CLOCK_REPORT_MACROS

# Insertion delay and skew of every clock at its registers, with the
# macros' clock pins apart, from the routed layout and its parasitics
.PHONY: clock-report
clock-report:
	mkdir -p $(CLOCK_DIR)
	$(OPENROAD) $(OPENROAD_FLAGS) flow/lib/clock_report.tcl > $(CLOCK_DIR)/clock_report.log 2>&1 \
	    && status=0 || status=$$?; \
	{ sed -n '/^Clock /,$$p' $(CLOCK_DIR)/clock_report.log | grep . || grep -E '^(CLOCKS|\[ERROR)' $(CLOCK_DIR)/clock_report.log; } || true; \
	last=$$(tail -n 1 $(CLOCK_DIR)/clock_report.log); \
	if [ $$status -ne 0 ] || [ "$$last" != "CLOCKS PASS" ]; then \
	  echo "$(CLOCK_DIR)/clock_report.log: failed, exit $$status"; exit 1; fi

# =============================================================================
# Static drop
# =============================================================================

IR_RUN           ?= $(SIGNOFF_OUT)/$(DESIGN)
IR_SUPPLY_V      := 0.7
IR_LOAD_SCALE    := 1.25
IR_LIMIT_PCT     := 3

# Each rail's worst drop from the sign-off run, scaled to 1.25 times peak
# power, against the specification's 3% of the supply
.PHONY: ir-report
ir-report:
	$(PYTHON) scripts/ir_report.py $(IR_RUN) --power VDD --ground VSS \
	    --supply $(IR_SUPPLY_V) --scale $(IR_LOAD_SCALE) --limit $(IR_LIMIT_PCT)
