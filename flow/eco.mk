# ===========================================================================
# eco.mk - issue-rule respin on the routed base
# ===========================================================================

ECO_DIR      := build/eco/issue_rule
ECO_CONFIG   := signoff/elnath_tmu_issue_rule.toml
ECO_BASE_ODB ?= $(PNR_DIR)/6_final.odb
ECO_SOURCE   ?= .

.PHONY: eco-issue-rule-rtl eco-issue-rule-bench eco-issue-rule-synth eco-issue-rule \
        eco-issue-rule-equiv eco-issue-rule-rewired

# ---------------------------------------------------------------------------
# Patched RTL and bench
# ---------------------------------------------------------------------------

# The patch also holds the bench's expectations that the rule changes
$(ECO_DIR)/rtl/tmu_missq.sv: $(wildcard $(ECO_SOURCE)/rtl/*.sv $(ECO_SOURCE)/tb/*.sv) eco/issue_rule.patch
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < eco/issue_rule.patch

eco-issue-rule-rtl: $(ECO_DIR)/rtl/tmu_missq.sv

eco-issue-rule-bench: $(ECO_DIR)/rtl/tmu_missq.sv
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/issue_rule_bench

# The reference netlist for the equivalence check. It is synthesized by the
# same ORFS script as the base, so that registers keep the base's names and
# state encodings.
$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/rtl/tmu_missq.sv flow/config.mk flow/synth.mk
	$(ORFS) WORK_HOME=$(abspath $(ECO_DIR))/work FLOW_VARIANT=issue_rule \
	  VERILOG_FILES="$(abspath $(ECO_DIR))/rtl/tmu_pkg.sv $(filter-out %/tmu_pkg.sv,$(sort $(wildcard $(abspath $(ECO_DIR))/rtl/*.sv)))" \
	  synth
	mkdir -p $(dir $@)
	cp $(ECO_DIR)/work/results/asap7/elnath_tmu/issue_rule/1_2_yosys.v $@

eco-issue-rule-synth: $(ECO_DIR)/synth/1_synth.v

# ---------------------------------------------------------------------------
# Spare-gate ECO and its equivalence
# ---------------------------------------------------------------------------

# The final stage writes its database together with the GDS
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.gds ;

$(ECO_DIR)/6_final.odb: $(ECO_BASE_ODB) $(PNR_SCRIPTS)/eco_issue_rule.tcl $(PNR_SCRIPTS)/eco_route.tcl $(PNR_COMMON)
	@mkdir -p $(ECO_DIR)/logs
	$(PNR_ENV) ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_DIR=$(abspath $(ECO_DIR)) \
	  $(OPENROAD) $(PNR_SCRIPTS)/eco_issue_rule.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco.log; exit 1; }
	@grep '^ECO' $(ECO_DIR)/logs/eco.log
	@sed -n '/^worst slack/,/^tns/p' $(ECO_DIR)/reports/eco_final.rpt

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(abspath $(ECO_DIR))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=elnath_tmu \
	  -rd in_def=$(abspath $(ECO_DIR))/6_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ECO_DIR))/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

eco-issue-rule: $(ECO_DIR)/6_final.gds

# The ECO netlist must equal the patched RTL and differ from the base RTL
eco-issue-rule-equiv: $(ECO_DIR)/6_final.odb $(ECO_DIR)/synth/1_synth.v $(SYNTH_RESULTS)/base/1_synth.v
	signoff run $(ECO_CONFIG) --only equiv --out build/signoff/issue_rule_equiv
	bash scripts/eco_equiv.sh --out $(ECO_DIR)/equiv $(ECO_DIR)/6_final.odb $(ECO_DIR)/synth/1_synth.v
	bash scripts/eco_equiv.sh --differ --out $(ECO_DIR)/equiv_base $(ECO_DIR)/6_final.odb \
	  $(SYNTH_RESULTS)/base/1_synth.v

# The rewired database before its detailed route, and its equivalence
eco-issue-rule-rewired: $(ECO_BASE_ODB) $(ECO_DIR)/synth/1_synth.v $(SYNTH_RESULTS)/base/1_synth.v
	@mkdir -p $(ECO_DIR)/logs
	$(PNR_ENV) ECO_REWIRE_ONLY=1 ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_DIR=$(abspath $(ECO_DIR)) \
	  $(OPENROAD) $(PNR_SCRIPTS)/eco_issue_rule.tcl > $(ECO_DIR)/logs/eco_rewired.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco_rewired.log; exit 1; }
	@grep '^ECO' $(ECO_DIR)/logs/eco_rewired.log
	signoff run $(ECO_CONFIG) -D stage=6_rewired --only equiv --out build/signoff/issue_rule_rewired_equiv
	bash scripts/eco_equiv.sh --out $(ECO_DIR)/equiv_rewired $(ECO_DIR)/6_rewired.odb $(ECO_DIR)/synth/1_synth.v
	bash scripts/eco_equiv.sh --differ --out $(ECO_DIR)/equiv_rewired_base $(ECO_DIR)/6_rewired.odb \
	  $(SYNTH_RESULTS)/base/1_synth.v
