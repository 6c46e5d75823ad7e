# ===========================================================================
# handoff.mk - hand-off views of a routed revision
# ===========================================================================

# REVISION=base reads the routed base in PNR_DIR, and any other revision
# reads the folder that its ECO writes (REVISION=issue_rule reads
# build/eco/issue_rule). HANDOFF_FROM names another folder.
REVISION        ?= base
HANDOFF_FROM    ?= $(if $(filter base,$(REVISION)),$(PNR_DIR),build/eco/$(REVISION))
HANDOFF_DIR     := build/handoff/$(REVISION)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_ENV     := HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_VIEWS   := elnath_tmu.gds elnath_tmu.lef elnath_tmu.v \
                   $(foreach corner,$(HANDOFF_CORNERS),elnath_tmu_$(corner).lib elnath_tmu_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),elnath_tmu_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-force

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@cat $(HANDOFF_DIR)/reports/arrival_*.rpt
	@ls -l $^

# ---------------------------------------------------------------------------
# Revision stamp
# ---------------------------------------------------------------------------
# The revision folder is read as it stands and not rebuilt from here, so
# its files are stamped by content instead of being prerequisites. A missing
# file stops the target.
HANDOFF_INPUTS  := 6_final.odb 6_final.gds 6_final.spef

$(HANDOFF_DIR)/revision.sha256: handoff-force
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports
	@cd $(HANDOFF_FROM) && sha256sum $(HANDOFF_INPUTS) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/elnath_tmu.gds: $(HANDOFF_DIR)/revision.sha256
	cp $(HANDOFF_FROM)/6_final.gds $@

$(HANDOFF_DIR)/elnath_tmu.lef: $(HANDOFF_DIR)/revision.sha256 $(PNR_SCRIPTS)/handoff_views.tcl
	$(HANDOFF_ENV) $(OPENROAD) $(PNR_SCRIPTS)/handoff_views.tcl > $(HANDOFF_DIR)/logs/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/views.log; exit 1; }

$(HANDOFF_DIR)/elnath_tmu.v: $(HANDOFF_DIR)/elnath_tmu.lef ;

# ASAP7 ships one set of extraction rules, so every corner takes the SPEF
# that the final stage (or the ECO) extracted with it
$(HANDOFF_DIR)/elnath_tmu_%.spef: $(HANDOFF_DIR)/revision.sha256
	cp $(HANDOFF_FROM)/6_final.spef $@

# One session for each mode and corner
HANDOFF_TIMING  := $(HANDOFF_DIR)/revision.sha256 constraints/elnath_tmu_common.sdc $(PNR_COMMON) \
                   $(PNR_SCRIPTS)/handoff_timing.tcl $(PNR_SCRIPTS)/handoff_sdc.tcl

define handoff_session
	$(HANDOFF_ENV) HANDOFF_MODE=$(1) ANALYSIS_CORNERS=$(2) $(OPENROAD) $(PNR_SCRIPTS)/handoff_timing.tcl \
	  > $(HANDOFF_DIR)/logs/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$(2).log; exit 1; }
endef

$(HANDOFF_DIR)/elnath_tmu_func_%.sdc: constraints/elnath_tmu_func.sdc $(HANDOFF_TIMING)
	$(call handoff_session,func,$*)

$(HANDOFF_DIR)/elnath_tmu_shift_%.sdc: constraints/elnath_tmu_shift.sdc $(HANDOFF_TIMING)
	$(call handoff_session,shift,$*)

$(HANDOFF_DIR)/elnath_tmu_%.lib: $(HANDOFF_DIR)/elnath_tmu_func_%.sdc ;
