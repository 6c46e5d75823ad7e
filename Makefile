# ===========================================================================
# Makefile - Elnath-TMU build, test and sign-off targets
# ===========================================================================

SHELL   := /bin/bash
NUM_CORES ?= 4
PYTHON  ?= python3
CONFIG  := signoff/elnath_tmu.toml
RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: help lint cases check-cases model-test model bench function early \
        check-floorplan check-floorplan-bad check-layout check-layout-bad \
        check-clocks check-clocks-bad \
        scan-shift scan-shift-bad check-resets fourstate check-eco-drc bench-scan-en-bad ci signoff

help:
	@echo "targets: lint cases check-cases model-test model bench function"
	@echo "         synth synth-units floorplan pdn place ci-place early"
	@echo "         check-floorplan check-clocks check-resets ci"
	@echo "         handoff gds-compare gds-compare-bad spare-map"

include flow/synth.mk
include flow/pnr.mk
include flow/eco.mk
include flow/handoff.mk

# ---------------------------------------------------------------------------
# RTL and model
# ---------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module elnath_tmu $(RTL) \
	  tb/macros/*.v tb/cells/*.v 2>&1 | tee build/lint.log | grep -c '%Warning' || true
	! grep -q '%Error' build/lint.log

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal what the generator writes now
check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	for case in build/cases/*; do diff -r $$case tests/cases/$${case##*/} || exit 1; done

model-test:
	$(PYTHON) -m pytest model -q -p no:cacheprovider

# Murphi models of the miss protocol (about five minutes, outside CI)
model:
	bash model/murphi/run.sh

# ---------------------------------------------------------------------------
# Sign-off groups used while working
# ---------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# The bench's scan_en check (tb/elnath_tmu_tb.sv), which stands behind the
# layout SDC's setup false path from scan_en: the basic run must pass, and
# the same run with scan_en raised for one cycle at the functional period
# must fail on that check. The bench is built with Verilator and the
# macros' and clock gates' models in tb/.
BENCH_SCAN_EN := build/bench_scan_en
BENCH_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

bench-scan-en-bad:
	@mkdir -p $(BENCH_SCAN_EN)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(BENCH_SCAN_EN)/obj --cc --main --exe --build -j $(NUM_CORES) \
	  --prefix Vbench --top-module elnath_tmu_tb -o bench -O1 \
	  tb/macros/*.v tb/cells/*.v $(RTL) $(BENCH_FILES) > $(BENCH_SCAN_EN)/build.log 2>&1 \
	  || { tail -20 $(BENCH_SCAN_EN)/build.log; exit 1; }
	$(BENCH_SCAN_EN)/obj/bench +test=basic > $(BENCH_SCAN_EN)/good.log 2>&1 || { tail -20 $(BENCH_SCAN_EN)/good.log; exit 1; }
	grep -qx 'BENCH PASS' $(BENCH_SCAN_EN)/good.log
	$(BENCH_SCAN_EN)/obj/bench +test=basic +scan_en_pulse=300 > $(BENCH_SCAN_EN)/bad.log 2>&1 || true
	grep -q '^BENCH FAIL scan_en changed to 1 with clk_core at a period of' $(BENCH_SCAN_EN)/bad.log
	! grep -qx 'BENCH PASS' $(BENCH_SCAN_EN)/bad.log
	@echo "bench-scan-en-bad: the basic run passes, and fails on scan_en raised at the functional period"

early: $(PNR_DIR)/3_1_place_global.odb
	signoff run $(CONFIG) --early $(PNR_DIR)/3_1_place_global.odb --out build/signoff/early

check-floorplan: $(PNR_DIR)/3_3_place_detail.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR_DIR)/2_1_floorplan.def --placed $(PNR_DIR)/3_3_place_detail.def

# The check script must fail on each deliberately bad input
check-floorplan-bad: $(PNR_DIR)/2_1_floorplan.odb
	! $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR_DIR)/2_1_floorplan.def --placed tests/cases/floorplan_bad/placed.def
	! $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR_DIR)/2_1_floorplan.def --placed tests/cases/floorplan_soft/placed.def

# Keep-out wiring, SLVT share and spares on the routed design, with the
# floorplan, pin and macro checks on the same DEF
check-layout: $(PNR_DIR)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR_DIR)/2_1_floorplan.def --placed $<; floorplan=$$?; \
	$(PYTHON) scripts/check_layout.py --def $<; \
	test $$floorplan -eq 0 -a $$? -eq 0

# Each bad excerpt must fail its own check, and the clean one must pass
define layout_bad
	@mkdir -p build/layout_bad
	$(PYTHON) scripts/check_layout.py --def tests/cases/layout/$(1).def > build/layout_bad/$(1).log; \
	  status=$$?; cat build/layout_bad/$(1).log; \
	  test $$status -ne 0 && grep -q '^FAIL  $(2)' build/layout_bad/$(1).log
endef

check-layout-bad:
	rm -rf build/layout_cases
	$(PYTHON) scripts/layout_cases.py --out build/layout_cases
	diff -r build/layout_cases tests/cases/layout
	$(PYTHON) scripts/check_layout.py --def tests/cases/layout/good.def
	$(call layout_bad,keepout,keep-out wiring)
	$(call layout_bad,slvt,slvt share)
	$(call layout_bad,spare_share,spare share)
	$(call layout_bad,spare_group,spare groups)
	$(call layout_bad,spare_clock,spare groups)
	$(call layout_bad,spare_reach,spare reach)
	$(call layout_bad,missing,read layout)

# Clock tree limits of the specification on the routed design, at SS with
# its extracted parasitics
check-clocks: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef
	@mkdir -p build/clocks
	ANALYSIS_CORNERS=ss SDC_FILE=$(FUNC_SDC) CLOCK_DB=$< CLOCK_SPEF=$(word 2,$^) CLOCK_CSV=build/clocks/6_final.csv \
	  $(OPENROAD) $(PNR_SCRIPTS)/clock_report.tcl > build/clocks/6_final.log 2>&1 \
	  || { tail -20 build/clocks/6_final.log; exit 1; }
	$(PYTHON) scripts/check_clocks.py build/clocks/6_final.csv

# Each bad report must fail its own item, and the clean one must pass
define clocks_bad
	@mkdir -p build/clocks_bad
	$(PYTHON) scripts/check_clocks.py tests/cases/clocks/$(1).csv > build/clocks_bad/$(1).log; \
	  status=$$?; cat build/clocks_bad/$(1).log; \
	  test $$status -ne 0 && grep -q '^FAIL  $(2)' build/clocks_bad/$(1).log
endef

check-clocks-bad:
	$(PYTHON) scripts/check_clocks.py tests/cases/clocks/good.csv
	$(call clocks_bad,root,root)
	$(call clocks_bad,skew_core,skew clk_core)
	$(call clocks_bad,skew_ring,skew clk_ring)
	$(call clocks_bad,sram_late,sram clocks)
	$(call clocks_bad,sram_setup,sram setup)
	$(call clocks_bad,hold_buffers,hold buffers)
	$(call clocks_bad,insertion,insertion)
	$(call clocks_bad,all_hold_buffers,all hold buffers)
	$(call clocks_bad,missing,read)
	$(call clocks_bad,unreadable,read)
	$(call clocks_bad,empty,read)

# Shift through every chain of the stitched netlist. The faults break chains
# 3 and 6, and the bad run must fail on exactly those.
scan-shift: $(PNR_DIR)/3_3_scan.odb $(PNR_DIR)/3_3_scan_chains.json
	bash scripts/scan_shift.sh --out build/scan_shift $^

scan-shift-bad: $(PNR_DIR)/3_3_scan.odb $(PNR_DIR)/3_3_scan_chains.json
	bash scripts/scan_shift.sh --faults tests/cases/scan_bad/faults.txt --out build/scan_shift_bad $^

# No asynchronous set or reset pin in use, and each reset pin reaches only
# the first flop of its synchronizer; the bad netlist must fail
RESET_SYNCS := --reset rst_core_n=u_core_reset_sync --reset rst_ring_n=u_ring_reset_sync

check-resets: $(SYNTH_RESULTS)/base/1_synth.v
	$(PYTHON) scripts/check_resets.py $(RESET_SYNCS) $<
	! $(PYTHON) scripts/check_resets.py $(RESET_SYNCS) tests/cases/reset_bad/netlist.v

# The route ECO's reader of the router's DRC report, on good and bad
# reports (tests/cases/eco_drc), its round driver on made-up lists, and the
# respin's incremental-route driver on made-up router stops
check-eco-drc:
	tclsh scripts/test_drc_report.tcl
	bash scripts/test_eco_rounds.sh
	bash scripts/test_eco_route_incr.sh

# Four-state simulation of the synthesized netlist in Icarus; the bad run
# never asserts the resets and must fail
fourstate: $(SYNTH_RESULTS)/base/1_synth.v
	bash scripts/fourstate.sh --out build/fourstate $<
	bash scripts/fourstate.sh --bad --out build/fourstate/bad $<

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# From a clean checkout to GDS, then the command and the project's own
# checks, then the respin on the routed base and its own sign-off. Every
# part runs (-k keeps a failing check from stopping the rest), and the
# target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
signoff: $(PNR_DIR)/6_final.gds
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-layout check-layout-bad check-clocks check-clocks-bad || status=1; \
	bash scripts/scan_shift.sh --out build/scan_shift_final \
	  $(PNR_DIR)/6_final.odb $(PNR_DIR)/3_3_scan_chains.json || status=1; \
	$(MAKE) --no-print-directory -k scan-shift-bad check-floorplan-bad check-resets fourstate || status=1; \
	$(MAKE) --no-print-directory respin-signoff || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: model-test check-cases function ci-place early check-floorplan-bad check-layout-bad \
    check-clocks-bad check-resets fourstate check-eco-drc m1-hold-case bench-scan-en-bad
