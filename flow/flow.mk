# ============================================================================
# flow.mk  Implementation flow from RTL to GDS and views
# ============================================================================

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

DESIGN          := todi_itdb
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR         := $(PLATFORM_DIR)/lef

BUILD           := build/$(DESIGN)
STAMPS          := $(BUILD)/stamps
REPORTS         := $(BUILD)/reports
LOGS            := $(BUILD)/logs

THREADS         := 4
# Detailed routing runs alone on the machine; its result is repeatable at a
# fixed thread count, so the count is part of the stage's stamp.
ROUTE_THREADS   := 12
ROUTE_END_ITERATION := 20
# Detailed routes again after the ECO that stop with DRT-1231 (flow/eco.tcl)
ECO_ROUTE_RETRIES := 6
PYTHON          := python3
OPENROAD        := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PY     := openroad -no_init -exit -threads $(THREADS) -python
YOSYS           := yosys

# RTL in design order, as the design description lists it
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

MACROS          := fakeram7_64x256 fakeram7_64x28
MACRO_LIBS      := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS      := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS       := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Liberty of one flavour at one corner
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

FLAVOURS        := LVT RVT SLVT
SLOW_LIBS       := $(foreach flavour,$(FLAVOURS),$(call cell_libs,$(flavour),SS))
FAST_LIBS       := $(foreach flavour,$(FLAVOURS),$(call cell_libs,$(flavour),FF))
TYPICAL_LIBS    := $(foreach flavour,$(FLAVOURS),$(call cell_libs,$(flavour),TT))

SDC_FUNC        := constraints/todi_itdb_func.sdc
SDC_SHIFT       := constraints/todi_itdb_shift.sdc

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Synthesis
MAP_FLAVOURS    := LVT
CLOCK_PERIOD_PS := 1250
SYNTH_DRIVER    := BUFx2_ASAP7_75t_L
ABC_LOAD_FF     := 5

# Floorplan
CORE_UTILIZATION := 48
ASPECT_RATIO    := 2
SIGNAL_LAYERS   := M2-M7

# Placement
PLACE_CORNERS   := slow
PLACE_DENSITY   := 0.62
SCAN_CHAINS     := 16
AXI_SCAN_CHAINS := 1

# Clock trees and repair
CORNERS         := slow fast
CLOCK_LAYERS    := M5-M7
CLOCK_SLEW_PS   := 45
# Sign-off's clock slew limit at TT, held at SS ahead of detailed routing
CLOCK_SLEW_LIMIT_PS := 60
CLOCK_CLUSTER_SIZE := 16
CLOCK_CLUSTER_DIAMETER := 20
CLOCK_GATE_FANOUT := 1
CLOCK_GATE_DIAMETER := 25
CLOCK_TREE_FANOUT := 6
CLOCK_TREE_DIAMETER := 40
CLOCK_TRUNK_STEP_UM := 40
CLOCK_LEVEL_TOLERANCE_PS := 4
# Clock gates whose registers join the tree one level up. The fill buffer
# takes the node response, and its input hold is set by the derate of the
# whole insertion. The drain input register stays on the main tree, because
# it alone writes the line SRAMs' data.
CLOCK_EARLY_GATES := u_node_port.u_fill_gate.u_icg
# The early branch's registers are balanced to lead the others by E at SS.
# The fill registers launch into the counter-cache SRAMs' write data, whose
# address comes from the main tree, so one clock pin leads both groups
# inside the clock report's 30 ps band only if E is well under 30 ps
CLOCK_EARLY_LEAD_PS := 24
CLOCK_EARLY_LEAD_FAST_PS := 16
# The branch balance weighs the FF error by the ratio of the clock report's
# spread bounds, 60 ps at SS over 40 ps at FF
BALANCE_FAST_WEIGHT := 1.5
# SRAM branches aim 67 ps ahead of their launching registers at SS, inside
# the clock report's 60 +/- 15 ps, because the FF lead that the macro input
# hold needs follows at little more than half of it
CLOCK_MACRO_LEAD_PS := 67
# The SRAM aim keeps this far above the band's lower edge at SS: from the
# tree stage to the extracted wires, the early-branch write-data groups lost
# 5.3 ps of lead against their clock pin and the address groups 0.8 ps
CLOCK_MACRO_GUARD_PS := 5
# The clock report's SRAM band at SS (centre and tolerance), which every pin
# group of a macro must meet; set in the clock report's settings
CLOCK_MACRO_BAND = $(MACRO_LEAD_SLOW_PS) $(MACRO_LEAD_TOLERANCE_PS)
SETUP_MARGIN_PS := 10
HOLD_MARGIN_PS  := 10
# Detailed routing starts only from global-route timing within these
ROUTE_SETUP_LIMIT_PS := 20
ROUTE_HOLD_LIMIT_PS := 10
# ... and from a clk spread this far under the clock report's bounds: from
# global route to the extracted wires of route_release the spread grew by
# 11.5 ps at SS and 6.7 ps at FF
ROUTE_SPREAD_GAP_SLOW_PS := 11
ROUTE_SPREAD_GAP_FAST_PS := 6
# ... and from SRAM leads at SS up to this far over the band: the routed
# estimate of run mend_early put the clk registers 11.4 ps later than the
# tree stage's placement estimate, and its SRAM clock pins -1.7 to +12.5 ps,
# while in route_balance the final pin-group leads (50.8 to 71.4 ps) lay
# where the tree stage had put them (55.3 to 69.7 ps)
ROUTE_LEAD_GAP_PS := 10
# ... with at most this many signal pins over the Liberty slew limit, which
# the ECO stage then splits on the extracted wires; in mend_early two pins of
# one scan flop's output net lay 2 to 7 ps over on the routed estimate
ROUTE_SLEW_PINS := 10
# Repair after global routing aims this far under the Liberty limits, in percent
SLEW_MARGIN     := 20
CAP_MARGIN      := 10

# Engineering change. With 0 the stage times the routed database and
# reports what it misses; with 1 it also repairs that by incremental
# placement and routing, which costs a second detailed route, run at the
# routing thread count. It times the extracted layout at every corner that
# sign-off checks.
ECO_REPAIR      := 1
ECO_CORNERS     := slow typical fast

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings. It is rewritten
# only when that hash changes, so dates alone never redo a stage.
stamp = $(PYTHON) flow/stamp.py $(1) $(2) -- $(3)

.PHONY: FORCE
FORCE:

export FLOW_HOME DESIGN

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

APPROVED        := $(BUILD)/cells/approved.txt
DONT_USE        := $(BUILD)/cells/dont_use.txt

$(STAMPS)/cells.sha: FORCE
	@$(call stamp,$@,scripts/approved_cells.py $(SLOW_LIBS),)

$(APPROVED) $(DONT_USE) &: $(STAMPS)/cells.sha
	@mkdir -p $(dir $(APPROVED)) $(REPORTS) $(LOGS)
	@$(PYTHON) scripts/approved_cells.py --approved $(APPROVED) --dont-use $(DONT_USE) $(SLOW_LIBS)

.PHONY: cells
cells: $(APPROVED)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SETTINGS  := $(MAP_FLAVOURS) $(CLOCK_PERIOD_PS) $(SYNTH_DRIVER) $(ABC_LOAD_FF)

$(STAMPS)/synth.sha: $(DONT_USE) FORCE
	@$(call stamp,$@,flow/synth.tcl $(RTL_FILES) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_SETTINGS) $(RTL_FILES))

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	@echo "synthesis: $@"
	@mkdir -p $(REPORTS) $(LOGS)
	@RESULT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) RTL_FILES="$(RTL_FILES)" \
	DONT_USE=$(DONT_USE) CELL_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	MAP_LIBS="$(foreach flavour,$(MAP_FLAVOURS),$(call cell_libs,$(flavour),SS))" \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) DRIVER_CELL=$(SYNTH_DRIVER) ABC_LOAD_FF=$(ABC_LOAD_FF) \
	TIEHI_CELL="TIEHIx1_ASAP7_75t_L H" TIELO_CELL="TIELOx1_ASAP7_75t_L L" BUFFER_CELL="BUFx2_ASAP7_75t_L A Y" \
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@$(PYTHON) scripts/audit_cells.py --approved $(APPROVED) --dont-use $(DONT_USE) \
	  $(addprefix --macro ,$(MACROS)) $@ > $(REPORTS)/synth_audit.txt || (cat $(REPORTS)/synth_audit.txt; exit 1)
	@cat $(REPORTS)/synth_audit.txt

.PHONY: synth
synth: $(BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

LEFS            := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(ASPECT_RATIO) $(SIGNAL_LAYERS)

$(STAMPS)/floorplan.sha: $(BUILD)/synth.v FORCE
	@$(call stamp,$@,flow/floorplan.py $(BUILD)/synth.v $(LEFS) $(SLOW_LIBS) $(MACRO_LIBS),$(FLOORPLAN_SETTINGS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	@echo "floorplan: $@"
	@NETLIST=$(BUILD)/synth.v LEFS="$(LEFS)" LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" RESULT=$@ \
	CORE_UTILIZATION=$(CORE_UTILIZATION) \
	ASPECT_RATIO=$(ASPECT_RATIO) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
	$(OPENROAD_PY) flow/floorplan.py > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)
	@grep '^floorplan:' $(LOGS)/floorplan.log

.PHONY: floorplan
floorplan: $(BUILD)/1_floorplan.odb

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

$(STAMPS)/pdn.sha: $(BUILD)/1_floorplan.odb FORCE
	@$(call stamp,$@,flow/pdn.tcl $(BUILD)/1_floorplan.odb,)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sha
	@echo "pdn: $@"
	@INPUT=$(BUILD)/1_floorplan.odb RESULT=$@ \
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; exit 1)

.PHONY: pdn
pdn: $(BUILD)/2_pdn.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_ENV = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
            SDC=$(SDC_FUNC) DONT_USE=$(DONT_USE) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
            PLACE_DENSITY=$(PLACE_DENSITY) REPORT_DIR=$(REPORTS) CORNERS="$(PLACE_CORNERS)"
PLACE_INPUTS = flow/load.tcl $(SDC_FUNC) $(DONT_USE)

$(STAMPS)/global_place.sha: $(BUILD)/2_pdn.odb FORCE
	@$(call stamp,$@,flow/global_place.tcl $(PLACE_INPUTS) $(BUILD)/2_pdn.odb,$(PLACE_DENSITY) $(PLACE_CORNERS))

$(BUILD)/3_1_global.odb: $(STAMPS)/global_place.sha
	@echo "global placement: $@"
	@$(PLACE_ENV) INPUT=$(BUILD)/2_pdn.odb RESULT=$@ \
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || (tail -20 $(LOGS)/global_place.log; exit 1)

$(STAMPS)/scan.sha: $(BUILD)/3_1_global.odb FORCE
	@$(call stamp,$@,flow/scan.py flow/netlist_edits.py $(BUILD)/3_1_global.odb,$(SCAN_CHAINS) $(AXI_SCAN_CHAINS))

$(BUILD)/3_2_scan.odb: $(STAMPS)/scan.sha
	@echo "scan: $@"
	@INPUT=$(BUILD)/3_1_global.odb RESULT=$@ REPORT=$(REPORTS)/scan_chains.txt \
	SCAN_CHAINS=$(SCAN_CHAINS) AXI_SCAN_CHAINS=$(AXI_SCAN_CHAINS) \
	$(OPENROAD_PY) flow/scan.py > $(LOGS)/scan.log 2>&1 || (tail -20 $(LOGS)/scan.log; exit 1)
	@grep '^scan:' $(LOGS)/scan.log

$(STAMPS)/place.sha: $(BUILD)/3_2_scan.odb FORCE
	@$(call stamp,$@,flow/place.tcl flow/report_timing.tcl $(PLACE_INPUTS) $(BUILD)/3_2_scan.odb,$(PLACE_CORNERS))

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	@echo "placement: $@"
	@$(PLACE_ENV) INPUT=$(BUILD)/3_2_scan.odb RESULT=$@ RESULT_DEF=$(BUILD)/3_place.def \
	RESULT_VERILOG=$(BUILD)/3_place.v STAGE=place \
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@INPUT=$@ IMAGE=$(REPORTS)/place.png \
	$(OPENROAD_PY) flow/place_image.py > $(LOGS)/place_image.log 2>&1
	@$(PYTHON) scripts/audit_cells.py --approved $(APPROVED) --dont-use $(DONT_USE) \
	  $(addprefix --macro ,$(MACROS)) $(BUILD)/3_place.def > $(REPORTS)/place_audit.txt \
	  || (cat $(REPORTS)/place_audit.txt; exit 1)
	@cat $(REPORTS)/place_summary.txt

.PHONY: global_place scan place
global_place: $(BUILD)/3_1_global.odb
scan: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------

STAGE_ENV = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
            SDC=$(SDC_FUNC) DONT_USE=$(DONT_USE) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
            CLOCK_LAYERS=$(CLOCK_LAYERS) REPORT_DIR=$(REPORTS) CORNERS="$(CORNERS)"
STAGE_INPUTS = flow/load.tcl flow/hold.tcl flow/clock_lib.tcl flow/report_timing.tcl $(SDC_FUNC) $(DONT_USE)

CLOCK_SETTINGS  := $(CLOCK_SLEW_PS) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(CLOCK_GATE_FANOUT) \
                   $(CLOCK_GATE_DIAMETER) $(CLOCK_TREE_FANOUT) $(CLOCK_TREE_DIAMETER) $(CLOCK_TRUNK_STEP_UM) \
                   $(CLOCK_LEVEL_TOLERANCE_PS) $(CLOCK_MACRO_LEAD_PS) $(CLOCK_EARLY_GATES) \
                   $(CLOCK_EARLY_LEAD_PS) $(CLOCK_EARLY_LEAD_FAST_PS) $(BALANCE_FAST_WEIGHT) $(CLOCK_MACRO_GUARD_PS)

$(STAMPS)/cts.sha: $(BUILD)/3_place.odb FORCE
	@$(call stamp,$@,flow/cts.tcl $(STAGE_INPUTS) $(BUILD)/3_place.odb,$(CORNERS) $(CLOCK_SETTINGS) $(CLOCK_MACRO_BAND))

$(BUILD)/4_1_cts.odb: $(STAMPS)/cts.sha
	@echo "clock trees: $@"
	@$(STAGE_ENV) INPUT=$(BUILD)/3_place.odb RESULT=$@ CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) \
	CLOCK_CLUSTER_SIZE=$(CLOCK_CLUSTER_SIZE) CLOCK_CLUSTER_DIAMETER=$(CLOCK_CLUSTER_DIAMETER) \
	CLOCK_GATE_FANOUT=$(CLOCK_GATE_FANOUT) CLOCK_GATE_DIAMETER=$(CLOCK_GATE_DIAMETER) \
	CLOCK_TREE_FANOUT=$(CLOCK_TREE_FANOUT) CLOCK_TREE_DIAMETER=$(CLOCK_TREE_DIAMETER) CLOCK_TRUNK_STEP_UM=$(CLOCK_TRUNK_STEP_UM) \
	CLOCK_LEVEL_TOLERANCE_PS=$(CLOCK_LEVEL_TOLERANCE_PS) MACRO_LEAD_PS=$(CLOCK_MACRO_LEAD_PS) \
	MACRO_BAND_PS="$(CLOCK_MACRO_BAND)" CLOCK_EARLY_GATES="$(CLOCK_EARLY_GATES)" \
	CLOCK_EARLY_LEAD_PS=$(CLOCK_EARLY_LEAD_PS) CLOCK_EARLY_LEAD_FAST_PS=$(CLOCK_EARLY_LEAD_FAST_PS) \
	BALANCE_FAST_WEIGHT=$(BALANCE_FAST_WEIGHT) MACRO_GUARD_PS=$(CLOCK_MACRO_GUARD_PS) \
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	@grep '^cts:' $(LOGS)/cts.log

$(STAMPS)/scan_order.sha: $(BUILD)/4_1_cts.odb FORCE
	@$(call stamp,$@,flow/scan_order.py flow/netlist_edits.py $(BUILD)/4_1_cts.odb,$(SCAN_CHAINS) $(CLOCK_EARLY_GATES))

$(BUILD)/4_2_scan_order.odb: $(STAMPS)/scan_order.sha
	@echo "scan order: $@"
	@INPUT=$(BUILD)/4_1_cts.odb RESULT=$@ REPORT=$(REPORTS)/scan_order.txt SCAN_CHAINS=$(SCAN_CHAINS) \
	CLOCK_EARLY_GATES="$(CLOCK_EARLY_GATES)" \
	$(OPENROAD_PY) flow/scan_order.py > $(LOGS)/scan_order.log 2>&1 || (tail -20 $(LOGS)/scan_order.log; exit 1)
	@grep '^scan_order:' $(LOGS)/scan_order.log

REPAIR_SETTINGS := $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(CORNERS)

$(STAMPS)/cts_repair.sha: $(BUILD)/4_2_scan_order.odb FORCE
	@$(call stamp,$@,flow/cts_repair.tcl $(STAGE_INPUTS) $(BUILD)/4_2_scan_order.odb,$(REPAIR_SETTINGS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts_repair.sha
	@echo "timing repair: $@"
	@$(STAGE_ENV) INPUT=$(BUILD)/4_2_scan_order.odb RESULT=$@ STAGE=cts \
	SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	$(OPENROAD) flow/cts_repair.tcl > $(LOGS)/cts_repair.log 2>&1 || (tail -20 $(LOGS)/cts_repair.log; exit 1)
	@cat $(REPORTS)/cts_summary.txt
	@INPUT=$@ REPORT=$(REPORTS)/hold_buffers_cts.txt $(OPENROAD_PY) flow/hold_buffers.py 2>&1 | grep '^hold_buffers:' 

.PHONY: cts
cts: $(BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_GATE_SETTINGS := $(CLOCK_EARLY_GATES) $(CLOCK_SLEW_LIMIT_PS) $(CLOCK_SPREAD_SLOW_PS) $(CLOCK_SPREAD_FAST_PS) \
                       $(MACRO_LEAD_SLOW_PS) $(MACRO_LEAD_TOLERANCE_PS) $(ROUTE_SETUP_LIMIT_PS) $(ROUTE_HOLD_LIMIT_PS) \
                       $(ROUTE_SPREAD_GAP_SLOW_PS) $(ROUTE_SPREAD_GAP_FAST_PS) $(ROUTE_LEAD_GAP_PS) $(ROUTE_SLEW_PINS)

$(STAMPS)/global_route.sha: $(BUILD)/4_cts.odb FORCE
	@$(call stamp,$@,flow/global_route.tcl $(STAGE_INPUTS) $(BUILD)/4_cts.odb,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(REPAIR_SETTINGS) $(SLEW_MARGIN) $(CAP_MARGIN) $(ROUTE_GATE_SETTINGS))

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route.sha
	@echo "global route: $@"
	@$(STAGE_ENV) INPUT=$(BUILD)/4_cts.odb RESULT=$@ STAGE=global_route \
	SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) \
	CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) CLOCK_EARLY_GATES="$(CLOCK_EARLY_GATES)" \
	CLOCK_SPREAD_SS_PS=$$(($(CLOCK_SPREAD_SLOW_PS) - $(ROUTE_SPREAD_GAP_SLOW_PS))) \
	CLOCK_SPREAD_FF_PS=$$(($(CLOCK_SPREAD_FAST_PS) - $(ROUTE_SPREAD_GAP_FAST_PS))) \
	MACRO_LEAD_PS=$(MACRO_LEAD_SLOW_PS) MACRO_LEAD_TOLERANCE_PS=$(MACRO_LEAD_TOLERANCE_PS) \
	ROUTE_LEAD_GAP_PS=$(ROUTE_LEAD_GAP_PS) ROUTE_SLEW_PINS=$(ROUTE_SLEW_PINS) \
	ROUTE_SETUP_LIMIT_PS=$(ROUTE_SETUP_LIMIT_PS) ROUTE_HOLD_LIMIT_PS=$(ROUTE_HOLD_LIMIT_PS) \
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; exit 1)
	@grep -E 'GRT-0096|Total .*Overflow|Total' $(LOGS)/global_route.log | tail -12
	@cat $(REPORTS)/global_route_summary.txt
	@cat $(REPORTS)/global_route_clock.txt

$(STAMPS)/detail_route.sha: $(BUILD)/5_1_grt.odb FORCE
	@$(call stamp,$@,flow/detail_route.tcl $(BUILD)/5_1_grt.odb,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) threads=$(ROUTE_THREADS) iterations=$(ROUTE_END_ITERATION))

$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route.sha
	@echo "detailed route: $@"
	@INPUT=$(BUILD)/5_1_grt.odb RESULT=$@ REPORT_DIR=$(REPORTS) \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) END_ITERATION=$(ROUTE_END_ITERATION) \
	openroad -no_init -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl > $(LOGS)/detail_route.log 2>&1 || (tail -20 $(LOGS)/detail_route.log; exit 1)
	@grep -E 'DRT-0199|Number of violations' $(LOGS)/detail_route.log | tail -3

# Plain fillers of the platform, in every flavour
FILL_CELLS      := $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

$(STAMPS)/fill.sha: $(BUILD)/5_2_route.odb FORCE
	@$(call stamp,$@,flow/fill.tcl $(BUILD)/5_2_route.odb,$(FILL_CELLS))

$(BUILD)/5_3_fill.odb: $(STAMPS)/fill.sha
	@echo "fill: $@"
	@INPUT=$(BUILD)/5_2_route.odb RESULT=$@ FILL_CELLS="$(FILL_CELLS)" \
	$(OPENROAD) flow/fill.tcl > $(LOGS)/fill.log 2>&1 || (tail -20 $(LOGS)/fill.log; exit 1)

.PHONY: route
route: $(BUILD)/5_3_fill.odb

# ----------------------------------------------------------------------------
# Engineering change on the routed database
# ----------------------------------------------------------------------------

RCX_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules

corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter typical,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))

# Parasitics of the filled database, one file a corner
ECO_SPEFS       := $(foreach corner,$(ECO_CORNERS),$(BUILD)/eco/5_3_fill_$(corner).spef)

$(BUILD)/eco/5_3_fill_%.spef: $(BUILD)/5_3_fill.odb
	@echo "extraction: $@"
	@mkdir -p $(dir $@)
	@INPUT=$< CORNER=$* CELL_LIBS="$(call corner_libs,$*)" MACRO_LIBS="$(MACRO_LIBS)" \
	RCX_RULES=$(RCX_RULES) SPEF=$@ \
	$(OPENROAD) flow/extract.tcl > $(LOGS)/eco_extract_$*.log 2>&1 || (tail -20 $(LOGS)/eco_extract_$*.log; exit 1)

$(STAMPS)/eco.sha: $(BUILD)/5_3_fill.odb $(ECO_SPEFS) FORCE
	@$(call stamp,$@,flow/eco.tcl $(STAGE_INPUTS) $(BUILD)/5_3_fill.odb $(ECO_SPEFS),$(REPAIR_SETTINGS) $(ECO_REPAIR) $(ECO_CORNERS) $(FILL_CELLS) threads=$(ROUTE_THREADS) iterations=$(ROUTE_END_ITERATION) retries=$(ECO_ROUTE_RETRIES))

$(BUILD)/6_eco.odb: $(STAMPS)/eco.sha
	@echo "eco: $@"
	@$(STAGE_ENV) CORNERS="$(ECO_CORNERS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" \
	INPUT=$(BUILD)/5_3_fill.odb RESULT=$@ STAGE=eco SPEF="$(ECO_SPEFS)" ECO_REPAIR=$(ECO_REPAIR) \
	SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	FILL_CELLS="$(FILL_CELLS)" END_ITERATION=$(ROUTE_END_ITERATION) ROUTE_RETRIES=$(ECO_ROUTE_RETRIES) \
	openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; exit 1)
	@grep '^eco:' $(LOGS)/eco.log
	@cat $(REPORTS)/eco_summary.txt

$(STAMPS)/eco_route.sha: $(BUILD)/6_eco.odb FORCE
	@$(call stamp,$@,flow/eco_route.tcl $(BUILD)/6_eco.odb $(REPORTS)/eco_drc.rpt,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(FILL_CELLS) threads=$(ROUTE_THREADS) iterations=$(ROUTE_END_ITERATION) retries=$(ECO_ROUTE_RETRIES))

# Markers that the ECO stage's router left are routed again in a new session
$(BUILD)/6_eco_route.odb: $(STAMPS)/eco_route.sha
	@echo "eco route: $@"
	@INPUT=$(BUILD)/6_eco.odb RESULT=$@ ECO_DRC=$(REPORTS)/eco_drc.rpt REPORT_DIR=$(REPORTS) \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) END_ITERATION=$(ROUTE_END_ITERATION) \
	FILL_CELLS="$(FILL_CELLS)" ROUTE_RETRIES=$(ECO_ROUTE_RETRIES) \
	openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl > $(LOGS)/eco_route.log 2>&1 || (tail -20 $(LOGS)/eco_route.log; exit 1)
	@grep '^eco_route:' $(LOGS)/eco_route.log

.PHONY: eco
eco: $(BUILD)/6_eco_route.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

GDS_FILES       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH    := $(BUILD)/klayout.lyt

$(STAMPS)/final.sha: $(BUILD)/6_eco_route.odb FORCE
	@$(call stamp,$@,flow/final.tcl flow/place_image.py $(BUILD)/6_eco_route.odb,)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/final.sha
	@echo "final: $(BUILD)/final.odb"
	@INPUT=$(BUILD)/6_eco_route.odb RESULT=$(BUILD)/final.odb RESULT_DEF=$(BUILD)/final.def \
	RESULT_VERILOG=$(BUILD)/final.v \
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; exit 1)
	@INPUT=$(BUILD)/final.odb IMAGE=$(REPORTS)/layout.png WIRES=1 \
	$(OPENROAD_PY) flow/place_image.py > $(LOGS)/layout_image.log 2>&1 || tail -5 $(LOGS)/layout_image.log
	@$(PYTHON) scripts/audit_cells.py --approved $(APPROVED) --dont-use $(DONT_USE) \
	  $(addprefix --macro ,$(MACROS)) $(BUILD)/final.def > $(REPORTS)/final_audit.txt \
	  || (cat $(REPORTS)/final_audit.txt; exit 1)
	@cat $(REPORTS)/final_audit.txt
	@INPUT=$(BUILD)/final.odb REPORT=$(REPORTS)/hold_buffers_final.txt $(OPENROAD_PY) flow/hold_buffers.py 2>&1 | grep '^hold_buffers:' 

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside final.def
$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt $(LEFS)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LEFS) --reference-dir $(BUILD) > /dev/null

# The SRAMs have no layout and stay empty cells
$(BUILD)/final.gds: $(BUILD)/final.def $(KLAYOUT_TECH) $(GDS_FILES)
	@echo "gds: $@"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

.PHONY: final
final: $(BUILD)/final.odb $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_VIEWS   := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                   $(HANDOFF)/$(DESIGN)_physical.v \
                   $(foreach corner,slow typical fast,$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
                   $(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@.part && mv $@.part $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v &: $(BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	@INPUT=$< LEF=$(HANDOFF)/$(DESIGN).lef VERILOG=$(HANDOFF)/$(DESIGN).v PHYSICAL_VERILOG=$(HANDOFF)/$(DESIGN)_physical.v \
	$(OPENROAD) flow/handoff_abstract.tcl > $(LOGS)/handoff_abstract.log 2>&1 \
	  || (tail -20 $(LOGS)/handoff_abstract.log; exit 1)

# Timing models take the functional constraints without the port driving cell
$(HANDOFF)/views_func.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@.part && mv $@.part $@

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef &: $(BUILD)/final.odb $(HANDOFF)/views_func.sdc
	@INPUT=$(BUILD)/final.odb CORNER=$* CELL_LIBS="$(call corner_libs,$*)" MACRO_LIBS="$(MACRO_LIBS)" \
	RCX_RULES=$(RCX_RULES) SDC=$(HANDOFF)/views_func.sdc SPEF=$(HANDOFF)/$(DESIGN)_$*.spef LIBERTY=$(HANDOFF)/$(DESIGN)_$*.lib \
	$(OPENROAD) flow/handoff_corner.tcl > $(LOGS)/handoff_$*.log 2>&1 || (tail -20 $(LOGS)/handoff_$*.log; exit 1)

$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/final.odb $(HANDOFF)/$(DESIGN)_slow.spef constraints/todi_itdb_%.sdc
	@INPUT=$(BUILD)/final.odb CELL_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	SPEF=$(HANDOFF)/$(DESIGN)_slow.spef SDC=constraints/todi_itdb_$*.sdc RESULT=$@ \
	$(OPENROAD) flow/handoff_mode.tcl > $(LOGS)/handoff_$*_sdc.log 2>&1 || (tail -20 $(LOGS)/handoff_$*_sdc.log; exit 1)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# The LEF and the SS Liberty are read back by OpenROAD and OpenSTA, and one
# port-to-register path of the Liberty is compared with the flat timing. The
# model leaves out the 5% derate of the flat timing on the clock and data
# paths, so the two may differ by up to 40 ps.
CHECK_PORT      := drain_data[0]
CHECK_LEF       ?= $(HANDOFF)/$(DESIGN).lef

.PHONY: handoff-check
handoff-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF)/check
	@LEFS="$(LEFS)" BLOCK_LEF=$(CHECK_LEF) BLOCK_LIB=$(HANDOFF)/$(DESIGN)_slow.lib \
	CHECK_PORT='$(CHECK_PORT)' WORK_DIR=$(HANDOFF)/check \
	RESULT=$(HANDOFF)/check/model.txt \
	$(OPENROAD) flow/handoff_check.tcl > $(LOGS)/handoff_check.log 2>&1 || (tail -20 $(LOGS)/handoff_check.log; exit 1)
	@INPUT=$(BUILD)/final.odb CELL_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SPEF=$(HANDOFF)/$(DESIGN)_slow.spef \
	SDC=$(HANDOFF)/views_func.sdc CHECK_PORT='$(CHECK_PORT)' RESULT=$(HANDOFF)/check/flat.txt \
	$(OPENROAD) flow/handoff_flat.tcl > $(LOGS)/handoff_flat.log 2>&1 || (tail -20 $(LOGS)/handoff_flat.log; exit 1)
	@grep -h '^handoff_check:' $(LOGS)/handoff_check.log $(LOGS)/handoff_flat.log | tee $(REPORTS)/handoff_check.txt
	@cat $(HANDOFF)/check/model.txt $(HANDOFF)/check/flat.txt | awk ' \
	  { value[$$1] = $$2 } \
	  END { if (!("model_slack_ps" in value) || !("flat_slack_ps" in value) || !("ports" in value) || !("lef_pins" in value)) \
	          { print "handoff_check: a figure is missing"; print "HANDOFF FAIL"; exit 1 } \
	        difference = value["model_slack_ps"] - value["flat_slack_ps"]; if (difference < 0) difference = -difference; \
	        printf "handoff_check: %d LEF pins for %d ports, model and flat slack differ by %.1f ps (limit 40)\n", \
	          value["lef_pins"], value["ports"], difference; \
	        if (difference > 40 || value["lef_pins"] != value["ports"]) { print "HANDOFF FAIL"; exit 1 } \
	        print "HANDOFF PASS" }' > $(HANDOFF)/check/verdict.txt; status=$$?; \
	cat $(HANDOFF)/check/verdict.txt | tee -a $(REPORTS)/handoff_check.txt; exit $$status

# ----------------------------------------------------------------------------
# Checks run in continuous integration
# ----------------------------------------------------------------------------

CI_DB           := $(BUILD)/3_2_scan.odb

# Unconstrained endpoints, unmatched constraints, illegal macros and floating
# supplies, in each mode
.PHONY: ci-flow-checks
ci-flow-checks: $(CI_DB)
	@for mode in func shift; do \
	  $(PLACE_ENV) SDC=constraints/todi_itdb_$$mode.sdc MODE=$$mode INPUT=$(CI_DB) \
	  $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_$$mode.log 2>&1; status=$$?; \
	  grep '^CI ' $(LOGS)/ci_$$mode.log || tail -5 $(LOGS)/ci_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

.PHONY: check-floorplan
check-floorplan: $(CI_DB)
	$(OPENROAD_PY) scripts/check_floorplan.py --floorplan $(BUILD)/1_floorplan.odb --placed $(CI_DB) \
	  --utilization $(CORE_UTILIZATION) --aspect-ratio $(ASPECT_RATIO) \
	  --scan-chains $(SCAN_CHAINS) --signal-layers $(SIGNAL_LAYERS)

.PHONY: check-placed
check-placed: $(BUILD)/3_place.odb
	$(OPENROAD_PY) scripts/check_floorplan.py --floorplan $(BUILD)/1_floorplan.odb \
	  --placed $(BUILD)/3_place.odb --legalized \
	  --utilization $(CORE_UTILIZATION) --aspect-ratio $(ASPECT_RATIO) \
	  --scan-chains $(SCAN_CHAINS) --signal-layers $(SIGNAL_LAYERS)

.PHONY: early
early: $(CI_DB)
	signoff run signoff/$(DESIGN).toml --early $(CI_DB)

.PHONY: ci-flow
ci-flow: ci-flow-checks check-floorplan early

# ----------------------------------------------------------------------------
# Tests of the cell scripts and the floorplan check
# ----------------------------------------------------------------------------

TEST_CASES      := tests/cases
TEST_BUILD      := build/tests

# Each bad input must make its script fail
.PHONY: test-cells
test-cells:
	@mkdir -p $(TEST_BUILD)/cells
	$(PYTHON) scripts/approved_cells.py --approved $(TEST_BUILD)/cells/approved.txt \
	  --dont-use $(TEST_BUILD)/cells/dont_use.txt $(TEST_CASES)/cells/mixed.lib
	diff $(TEST_CASES)/cells/mixed_approved.txt $(TEST_BUILD)/cells/approved.txt
	! $(PYTHON) scripts/approved_cells.py --approved $(TEST_BUILD)/cells/unused.txt \
	  --dont-use $(TEST_BUILD)/cells/unused_dont_use.txt $(TEST_CASES)/cells/unnamed_drive.lib
	! $(PYTHON) scripts/audit_cells.py --approved $(TEST_BUILD)/cells/approved.txt \
	  --dont-use $(TEST_BUILD)/cells/dont_use.txt $(TEST_CASES)/cells/withheld_netlist.v
	! $(PYTHON) scripts/audit_cells.py --approved $(TEST_BUILD)/cells/approved.txt \
	  --dont-use $(TEST_BUILD)/cells/dont_use.txt $(TEST_CASES)/cells/slvt_heavy.def
	@echo "test-cells: every case behaved as expected"

.PHONY: test-check-floorplan
test-check-floorplan: $(CI_DB)
	@mkdir -p $(TEST_BUILD)/floorplan
	INPUT=$(CI_DB) RESULT=$(TEST_BUILD)/floorplan/flipped_tag.odb \
	  $(OPENROAD_PY) $(TEST_CASES)/floorplan/flip_tag.py > $(LOGS)/test_flip_tag.log 2>&1
	! $(OPENROAD_PY) scripts/check_floorplan.py --floorplan $(BUILD)/1_floorplan.odb \
	  --placed $(TEST_BUILD)/floorplan/flipped_tag.odb --utilization $(CORE_UTILIZATION) \
	  --aspect-ratio $(ASPECT_RATIO) --scan-chains $(SCAN_CHAINS) --signal-layers $(SIGNAL_LAYERS)
	@echo "test-check-floorplan: the flipped tag macro was caught"

.PHONY: test-ci-checks
test-ci-checks: $(CI_DB)
	@mkdir -p $(TEST_BUILD)/sdc
	cat $(SDC_FUNC) $(TEST_CASES)/sdc/unmatched_port.sdc > $(TEST_BUILD)/sdc/unmatched.sdc
	! $(PLACE_ENV) SDC=$(TEST_BUILD)/sdc/unmatched.sdc MODE=func INPUT=$(CI_DB) \
	  $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/test_ci_unmatched.log 2>&1
	grep 'CI FAIL: constraint matches nothing' $(LOGS)/test_ci_unmatched.log
	@echo "test-ci-checks: the unmatched port was caught"
