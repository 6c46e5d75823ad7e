# ===========================================================================
# pnr.mk - floorplan, power grid and placement targets
# ===========================================================================

# Included by the top Makefile, so paths count from the project root, where
# the constraints expect to be read.

PNR_DIR       ?= build/pnr
SYNTH_NETLIST ?= build/synth/results/asap7/elnath_tmu/base/1_synth.v
FUNC_SDC      ?= constraints/elnath_tmu_func.sdc
FLOW_SDC      ?= constraints/elnath_tmu_flow.sdc
OPENROAD      ?= openroad -no_init -exit
PYTHON        ?= python3

PNR_SCRIPTS   := flow/scripts
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE    ?= python3

# The layout's views: the cells of the three threshold voltages and the
# SRAMs' abstracts, which have no GDS of their own
GDS_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_LOGS      := $(PNR_DIR)/logs
PNR_SDC       := $(FLOW_SDC) $(FUNC_SDC) constraints/elnath_tmu_common.sdc
PNR_COMMON    := flow/settings.tcl $(PNR_SCRIPTS)/libraries.tcl
# The final stage reads the timing ECO's database: the route ECO repairs the
# last misses of the extracted route and routes again, and the hold swap
# mends the hold misses of that route by swapping hold buffers, without new
# wires. The timing ECO then repairs what is left on that database
# (setup, hold, among them the hold misses on paths with no hold buffer to
# swap, and the slew of the scan-enable tree) and routes the changed nets.
# FINAL_FROM=5_4_hold takes the hold swap's database as it stands, and
# the hold swap then fails on a hold miss left; FINAL_FROM=5_3_eco the route ECO's, FINAL_FROM=5_2_route the
# detailed route.
FINAL_FROM    ?= 5_5_timing
PNR_ENV       := FINAL_FROM=$(FINAL_FROM) PNR_DIR=$(abspath $(PNR_DIR)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
                 SDC_FILE=$(FLOW_SDC)

.PHONY: floorplan pdn place scan cts groute route route-eco hold-swap timing-eco final ci-place pnr-force

floorplan: $(PNR_DIR)/2_1_floorplan.odb
pdn: $(PNR_DIR)/2_2_pdn.odb
place: $(PNR_DIR)/3_3_place_detail.odb
scan: $(PNR_DIR)/3_3_scan.odb
cts: $(PNR_DIR)/4_1_cts.odb
groute: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
route-eco: $(PNR_DIR)/5_3_eco.odb
hold-swap: $(PNR_DIR)/5_4_hold.odb
timing-eco: $(PNR_DIR)/5_5_timing.odb
final: $(PNR_DIR)/6_final.gds

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# Each stamp holds the checksums of a stage's inputs and is rewritten only
# when one of them changes, so a touched but unchanged file reruns nothing.
define pnr_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out pnr-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PNR_DIR)/floorplan.sha256: $(SYNTH_NETLIST) $(PNR_SDC) $(PNR_COMMON) \
                             $(PNR_SCRIPTS)/floorplan.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/pdn.sha256: $(PNR_DIR)/2_1_floorplan.odb $(PNR_COMMON) $(PNR_SCRIPTS)/pdn.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/place.sha256: $(PNR_DIR)/2_2_pdn.odb $(PNR_SDC) $(PNR_COMMON) \
                         $(PNR_SCRIPTS)/place.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/spares.sha256: $(PNR_DIR)/3_1_place_global.odb $(PNR_COMMON) \
                          $(PNR_SCRIPTS)/spares.tcl $(PNR_SCRIPTS)/reach.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/scan.sha256: $(PNR_DIR)/3_2_spares.odb $(PNR_COMMON) $(PNR_SCRIPTS)/scan.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/detail.sha256: $(PNR_DIR)/3_3_scan.odb $(PNR_SDC) $(PNR_COMMON) \
                          $(PNR_SCRIPTS)/place_detail.tcl $(PNR_SCRIPTS)/reach.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/cts.sha256: $(PNR_DIR)/3_3_place_detail.odb $(PNR_SDC) $(PNR_COMMON) \
                       $(PNR_SCRIPTS)/cts.tcl $(PNR_SCRIPTS)/clock_gates.tcl $(PNR_SCRIPTS)/clock_balance.tcl \
                       $(PNR_SCRIPTS)/port_balance.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/grt.sha256: $(PNR_DIR)/4_1_cts.odb $(PNR_SDC) $(PNR_COMMON) \
                       $(PNR_SCRIPTS)/global_route.tcl $(PNR_SCRIPTS)/port_balance.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/route.sha256: $(PNR_DIR)/5_1_grt.odb $(PNR_COMMON) \
                         $(PNR_SCRIPTS)/detail_route.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/extract.sha256: $(PNR_DIR)/5_2_route.odb $(PNR_COMMON) \
                           $(PNR_SCRIPTS)/extract_route.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/eco.sha256: $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/5_2_route.spef $(PNR_SDC) $(PNR_COMMON) \
                       $(PNR_SCRIPTS)/route_eco.tcl $(PNR_SCRIPTS)/port_balance.tcl \
                       $(PNR_SCRIPTS)/port_balance_routed.tcl flow/route_eco_settings.tcl pnr-force
	$(pnr_stamp)

# V1 cuts of the cells' layouts, which the route ECO gives the router as
# blockages where the LEF does not list them (eco_route.tcl)
$(PNR_DIR)/cell_v1_cuts.tcl: scripts/cell_cuts.py $(GDS_CELLS)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/cell_cuts.py $@ $(GDS_CELLS)

$(PNR_DIR)/eco_detail.sha256: $(PNR_DIR)/5_3_eco_repair.odb $(PNR_DIR)/cell_v1_cuts.tcl $(PNR_COMMON) \
                              $(PNR_SCRIPTS)/route_eco_detail.tcl $(PNR_SCRIPTS)/eco_route.tcl \
                              $(PNR_SCRIPTS)/eco_route_round.tcl $(PNR_SCRIPTS)/eco_route_check.tcl \
                              $(PNR_SCRIPTS)/eco_rounds.sh flow/route_eco_settings.tcl pnr-force
	$(pnr_stamp)

# The hold swap fails on a hold miss left only where the final stage takes
# its database (FINAL_FROM=5_4_hold), so FINAL_FROM is part of its stamp.
$(PNR_DIR)/hold.sha256: $(PNR_DIR)/5_3_eco.odb $(PNR_SDC) $(PNR_COMMON) \
                        $(PNR_SCRIPTS)/hold_swap.tcl flow/hold_swap_settings.tcl pnr-force
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out pnr-force,$^); echo "FINAL_FROM $(FINAL_FROM)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/timing.sha256: $(PNR_DIR)/5_4_hold.odb $(PNR_DIR)/cell_v1_cuts.tcl $(PNR_SDC) $(PNR_COMMON) \
                          $(PNR_SCRIPTS)/timing_eco.tcl $(PNR_SCRIPTS)/extract_hold.tcl $(PNR_SCRIPTS)/eco_route.tcl \
                          $(PNR_SCRIPTS)/setup_swap.tcl $(PNR_SCRIPTS)/swap_vias.tcl \
                          $(PNR_SCRIPTS)/eco_route_incr.tcl $(PNR_SCRIPTS)/eco_route_incr.sh \
                          flow/timing_eco_settings.tcl flow/respin_settings.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/final.sha256: $(PNR_DIR)/$(FINAL_FROM).odb $(PNR_SDC) $(PNR_COMMON) \
                         $(PNR_SCRIPTS)/final.tcl $(PNR_SCRIPTS)/port_balance.tcl pnr-force
	$(pnr_stamp)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Each stage is one OpenROAD session that reads the database of the stage
# before it.
define pnr_stage
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) ANALYSIS_CORNERS="$(or $(3),ss)" $(OPENROAD) $(PNR_SCRIPTS)/$(1).tcl > $(PNR_LOGS)/$(2).log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/$(2).log; exit 1; }
endef

$(PNR_DIR)/2_1_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call pnr_stage,floorplan,2_1_floorplan)

$(PNR_DIR)/2_2_pdn.odb: $(PNR_DIR)/pdn.sha256
	$(call pnr_stage,pdn,2_2_pdn)

$(PNR_DIR)/3_1_place_global.odb: $(PNR_DIR)/place.sha256
	$(call pnr_stage,place,3_1_place_global)

$(PNR_DIR)/3_2_spares.odb: $(PNR_DIR)/spares.sha256
	$(call pnr_stage,spares,3_2_spares)

$(PNR_DIR)/3_3_scan.odb: $(PNR_DIR)/scan.sha256
	$(call pnr_stage,scan,3_3_scan)
	@cat $(PNR_DIR)/reports/scan_chains.rpt

$(PNR_DIR)/3_3_scan_chains.json: $(PNR_DIR)/3_3_scan.odb ;

$(PNR_DIR)/3_3_place_detail.odb: $(PNR_DIR)/detail.sha256
	$(call pnr_stage,place_detail,3_3_place_detail)
	@cat $(PNR_DIR)/reports/3_3_spares.rpt
	@sed -n '/^worst slack/,/^wns/p' $(PNR_DIR)/reports/3_3_place_detail.rpt

$(PNR_DIR)/4_1_cts.odb: $(PNR_DIR)/cts.sha256
	$(call pnr_stage,cts,4_1_cts,ss ff)
	@sed -n '/^worst slack/,/^tns/p' $(PNR_DIR)/reports/4_1_cts.rpt

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/grt.sha256
	$(call pnr_stage,global_route,5_1_grt,ss ff)
	@sed -n '/^worst slack/,/^tns/p' $(PNR_DIR)/reports/5_1_grt.rpt

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/route.sha256
	$(call pnr_stage,detail_route,5_2_route,ss)

$(PNR_DIR)/5_2_route.spef: $(PNR_DIR)/extract.sha256
	$(call pnr_stage,extract_route,5_2_extract,ss)

$(PNR_DIR)/5_3_eco_repair.odb: $(PNR_DIR)/eco.sha256
	$(call pnr_stage,route_eco,5_3_eco_repair,ss ff)
	@sed -n '/^worst slack/,/^tns/p' $(PNR_DIR)/reports/5_3_eco.rpt

# The first round routes the changed nets; each round is checked, and the
# nets at the markers are routed again, each session on its own. With
# eco_full_route the stage routes the whole design and writes the
# database itself.
ECO_ROUND_SETTINGS = echo 'source flow/route_eco_settings.tcl; \
  puts "$$eco_drc_rounds $$eco_route_passes $$eco_route_threads"' | tclsh

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/eco_detail.sha256
	rm -f $@ $(PNR_DIR)/5_3_eco_round*.odb*
	$(call pnr_stage,route_eco_detail,5_3_eco,ss)
	@grep '^ECO' $(PNR_LOGS)/5_3_eco.log
	test -f $@ || { set -- $$($(ECO_ROUND_SETTINGS)) && \
	  $(PNR_SCRIPTS)/eco_rounds.sh $(PNR_DIR)/5_3_eco_round0.odb $(PNR_DIR)/5_3_eco_repair.odb $@ $$1 \
	    $(PNR_DIR)/5_3_eco_repair.odb $(PNR_DIR)/reports/5_3_eco $$2 $$3 0; }

# Hold misses of the route ECO's route, mended by hold-buffer swaps at SS,
# TT and FF (flow/hold_swap_settings.tcl); sign-off's worst hold in
# release-04 was at TT. A miss left is reported on the stage's "left" line
# and repaired by the timing ECO stage that follows (hold_swap.tcl).
$(PNR_DIR)/5_4_hold.odb: $(PNR_DIR)/hold.sha256
	$(call pnr_stage,hold_swap,5_4_hold,ss tt ff)
	@grep -E '^(before|after|round|left)' $(PNR_DIR)/reports/5_4_hold.rpt

# Last setup, hold and slew misses of the hold swap's database, repaired
# in one session (timing_eco.tcl); the changed nets are then routed by
# eco_route_incr.sh without the M1 hold, in sessions of their own, as a
# respin step's are in its incremental mode. The setup misses left after
# that route get SLVT masters on their paths, without new wires
# (setup_swap.tcl), which writes the stage's database.
TIMING_ATTEMPTS = echo 'source flow/timing_eco_settings.tcl; puts $$timing_eco_route_attempts' | tclsh

$(PNR_DIR)/5_5_timing.odb: $(PNR_DIR)/timing.sha256
	rm -rf $@ $(PNR_DIR)/5_5_timing $(PNR_DIR)/5_4_hold.spef
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) $(OPENROAD) $(PNR_SCRIPTS)/extract_hold.tcl > $(PNR_LOGS)/5_5_extract.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/5_5_extract.log; exit 1; }
	$(call pnr_stage,timing_eco,5_5_timing,ss ff)
	@sed -n '/^Before/,/^nets routed/p' $(PNR_DIR)/reports/5_5_timing.rpt | grep -E '^(Before|After|worst|tns|cells|nets)'
	$(PNR_ENV) ECO_M1_HOLD=0 $(PNR_SCRIPTS)/eco_route_incr.sh $(abspath $(PNR_DIR))/5_5_timing timing \
	  $$($(TIMING_ATTEMPTS)) > $(PNR_LOGS)/5_5_timing_route.log 2>&1 \
	  || { cat $(PNR_LOGS)/5_5_timing_route.log; exit 1; }
	cat $(PNR_LOGS)/5_5_timing_route.log
	sed -n '/^worst slack/,/^tns/p' $(PNR_DIR)/5_5_timing/reports/eco_timing.rpt
	$(PNR_ENV) ANALYSIS_CORNERS="ss ff" $(OPENROAD) $(PNR_SCRIPTS)/setup_swap.tcl > $(PNR_LOGS)/5_5_setup_swap.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/5_5_setup_swap.log; exit 1; }
	@grep -E '^(before|after|round)' $(PNR_DIR)/reports/5_5_setup_swap.rpt

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/final.sha256
	$(call pnr_stage,final,6_final,ss ff)
	@sed -n '/^worst slack/,/^tns/p' $(PNR_DIR)/reports/6_final.rpt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(PNR_DIR)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(abspath $(PNR_DIR))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=elnath_tmu \
	  -rd in_def=$(abspath $(PNR_DIR))/6_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(PNR_DIR))/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PNR_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/6_gds.log; exit 1; }

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
# Global placement, the scan swap and the spares, then the checks on
# constraints, macros and supplies, then the floorplan and scan targets on
# the trial legalization that the first check writes.
ci-place: $(PNR_DIR)/3_2_spares.odb
	$(PNR_ENV) $(OPENROAD) $(PNR_SCRIPTS)/check_place.tcl
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR_DIR)/2_1_floorplan.def --placed $(PNR_DIR)/3_2_check.def
