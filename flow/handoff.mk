# ===========================================================================
# handoff.mk - hand-off views of a routed revision
# ===========================================================================

# REVISION=base reads the routed base in PNR_DIR, and any other revision
# reads the folder that its ECO writes (REVISION=respin reads
# build/eco/respin). HANDOFF_FROM names another folder.
REVISION        ?= base
HANDOFF_FROM    ?= $(if $(filter base,$(REVISION)),$(PNR_DIR),build/eco/$(REVISION))
HANDOFF_DIR     := build/handoff/$(REVISION)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_ENV     := HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_VIEWS   := elnath_tmu.odb elnath_tmu.gds elnath_tmu.lef elnath_tmu.v elnath_tmu_scan_chains.json \
                   $(foreach corner,$(HANDOFF_CORNERS),elnath_tmu_$(corner).lib elnath_tmu_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),elnath_tmu_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-revision handoff-force

# Both revisions, the base first; REVISION=... with handoff-revision builds one
handoff:
	$(MAKE) --no-print-directory handoff-revision REVISION=base
	$(MAKE) --no-print-directory handoff-revision REVISION=respin

handoff-revision: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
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

$(HANDOFF_DIR)/elnath_tmu.odb: $(HANDOFF_DIR)/revision.sha256
	cp $(HANDOFF_FROM)/6_final.odb $@

$(HANDOFF_DIR)/elnath_tmu.gds: $(HANDOFF_DIR)/revision.sha256
	cp $(HANDOFF_FROM)/6_final.gds $@

$(HANDOFF_DIR)/elnath_tmu.lef: $(HANDOFF_DIR)/revision.sha256 $(PNR_SCRIPTS)/handoff_views.tcl
	$(HANDOFF_ENV) $(OPENROAD) $(PNR_SCRIPTS)/handoff_views.tcl > $(HANDOFF_DIR)/logs/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/views.log; exit 1; }

$(HANDOFF_DIR)/elnath_tmu.v: $(HANDOFF_DIR)/elnath_tmu.lef ;

# A metal-only respin keeps the base's chains
$(HANDOFF_DIR)/elnath_tmu_scan_chains.json: $(HANDOFF_DIR)/revision.sha256
	cp $(PNR_DIR)/3_3_scan_chains.json $@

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

# ---------------------------------------------------------------------------
# Layer comparison
# ---------------------------------------------------------------------------
# The respin may differ from the base only in V1 and above, and no cell may
# move. GDS_RESPIN names another revision's GDS.
GDS_BASE        ?= $(PNR_DIR)/6_final.gds
GDS_RESPIN      ?= $(RESPIN_FINAL)/6_final.gds
GDS_TECH        := $(PLATFORM_DIR)/KLayout/asap7.lyt
COMPARE_DIR     := build/gds_compare
GDS_COMPARE     := $(PYTHON_EXE) scripts/gds_compare.py --tech $(GDS_TECH)

.PHONY: gds-compare gds-compare-bad spare-map via-overhang via-overhang-bad

gds-compare:
	@mkdir -p $(COMPARE_DIR)
	$(GDS_COMPARE) $(GDS_BASE) $(GDS_RESPIN) | tee $(COMPARE_DIR)/respin.txt; exit $${PIPESTATUS[0]}

# Each case must end with its status (0 pass, 1 fail, 2 could not run) and
# its first FAIL or PASS line
define gds_case
	$(GDS_COMPARE) $(GDS_BASE) $(2) > $(COMPARE_DIR)/$(1).txt; \
	  status=$$?; cat $(COMPARE_DIR)/$(1).txt; \
	  test $$status -eq $(3) && grep -q '^$(4)' $(COMPARE_DIR)/$(1).txt
endef

# The base against itself and against a copy with one M2 shape moved must
# pass, and against each bad copy fail
gds-compare-bad:
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON_EXE) scripts/gds_fault.py move $(GDS_BASE) $(COMPARE_DIR)/bad_move.gds
	$(PYTHON_EXE) scripts/gds_fault.py m1 $(GDS_BASE) $(COMPARE_DIR)/bad_m1.gds
	$(PYTHON_EXE) scripts/gds_fault.py m2 $(GDS_BASE) $(COMPARE_DIR)/good_m2.gds
	$(call gds_case,same,$(GDS_BASE),0,PASS  below V1)
	$(call gds_case,good_m2,$(COMPARE_DIR)/good_m2.gds,0,PASS  below V1 .* 1 layers from V1 up differ)
	$(call gds_case,bad_move,$(COMPARE_DIR)/bad_move.gds,1,FAIL  placement)
	$(call gds_case,bad_m1,$(COMPARE_DIR)/bad_m1.gds,1,FAIL  below V1   M1 19/0)
	! grep -q '^FAIL  placement' $(COMPARE_DIR)/bad_m1.txt

# ---------------------------------------------------------------------------
# Spare map
# ---------------------------------------------------------------------------
# Every respin under build/eco counts, by its final database or, before its
# detailed route, by the rewired one
SPARE_LABEL     ?= $(PNR_DIR)
spare_respin     = $(firstword $(wildcard $(1)/6_final.odb $(1)/6_rewired.odb))
SPARE_RESPINS   ?= $(foreach dir,$(wildcard build/eco/*),\
                     $(if $(call spare_respin,$(dir)),$(notdir $(dir))=$(call spare_respin,$(dir))))

spare-map:
	@mkdir -p build/spare_map
	SPARE_BASE=$(PNR_DIR)/6_final.odb SPARE_LABEL="$(SPARE_LABEL)" SPARE_RESPINS="$(strip $(SPARE_RESPINS))" \
	  SPARE_DOC=doc/spare_map.rst SPARE_SHAPES=build/spare_map/shapes.csv SPARE_PICTURE=spare_map.png \
	  $(OPENROAD) $(PNR_SCRIPTS)/spare_map.tcl > build/spare_map/spare_map.log 2>&1 \
	  || { tail -20 build/spare_map/spare_map.log; exit 1; }
	@tail -1 build/spare_map/spare_map.log
	$(PYTHON_EXE) scripts/spare_map_png.py build/spare_map/shapes.csv doc/spare_map.png

# ---------------------------------------------------------------------------
# VIA12 enclosures beyond the cells' M1 (a measurement, scripts/via_overhang.py)
# ---------------------------------------------------------------------------
via-overhang:
	$(PYTHON_EXE) scripts/via_overhang.py $(GDS_BASE)
	test ! -f $(GDS_RESPIN) || $(PYTHON_EXE) scripts/via_overhang.py $(GDS_RESPIN)

# A layout with one empty top cell must stop the script with status 2
via-overhang-bad:
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON_EXE) -c "import klayout.db as db; l = db.Layout(); l.create_cell('empty'); \
	  l.write('$(COMPARE_DIR)/no_via.gds')"
	$(PYTHON_EXE) scripts/via_overhang.py $(COMPARE_DIR)/no_via.gds > $(COMPARE_DIR)/no_via.txt; \
	  status=$$?; cat $(COMPARE_DIR)/no_via.txt; test $$status -eq 2 && grep -q '^FAIL  read' $(COMPARE_DIR)/no_via.txt
