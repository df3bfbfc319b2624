NETLIST ?= build/synth/kokyu_fst.v
FLOW_SDC ?= constraints/flow.sdc
# every SDC reads the shared clocks, budgets and exceptions
SDC_COMMON := constraints/common.sdc
MODE_SDCS := $(SDC_COMMON) constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
GROUPS ?= build/synth/groups.txt
PNR_DIR ?= build/kokyu_fst
RUNS_DIR ?= runs

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
CELL_LIB ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS ?= $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# sign-off times the standard cells with the platform's Liberty
SIGNOFF_CELL_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST ?= $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
KIT_GDS ?= $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
ROUTE_THREADS ?= 6

OPENROAD ?= openroad -exit -no_init
KLAYOUT ?= klayout

PNR_ENV = BUILD_DIR=$(PNR_DIR) NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) GROUPS=$(GROUPS) \
	TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" MACRO_LEFS="$(MACRO_LEFS)" \
	CELL_LIB="$(CELL_LIB)" MACRO_LIBS="$(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	CELL_LIB_FAST="$(CELL_LIB_FAST)" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST)" THREADS=$(ROUTE_THREADS) \
	KIT_GDS="$(KIT_GDS)"

.PHONY: floorplan pdn place cts route eco touch fix final picture picture-final check-floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco.odb
touch: $(PNR_DIR)/5_touch.odb
fix: $(PNR_DIR)/5_fix.odb
final: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds

# a constraint that matches nothing fails the stage
define unmatched
	@if grep -E 'STA-0(36[0-9]|47[0-9])' $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# each stage is redone when the content of its inputs changes
$(PNR_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl flow/bands.tcl $(NETLIST) $(SDC_COMMON) $(FLOW_SDC),$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_LIB))

$(PNR_DIR)/pdn.sha256: $(PNR_DIR)/floorplan.sha256 FORCE
	$(call stamp,flow/pdn.tcl $(PNR_DIR)/floorplan.sha256,)

$(PNR_DIR)/place.sha256: $(PNR_DIR)/pdn.sha256 FORCE
	$(call stamp,flow/place.tcl flow/scan.tcl flow/ties.tcl $(SDC_COMMON) $(FLOW_SDC) $(PNR_DIR)/pdn.sha256,$(CELL_LIB) $(MACRO_LIBS) $(PLATFORM_DIR))

$(PNR_DIR)/tree.sha256: $(PNR_DIR)/place.sha256 FORCE
	$(call stamp,flow/cts.tcl $(SDC_COMMON) $(FLOW_SDC) $(PNR_DIR)/place.sha256,$(ROUTE_THREADS))

$(PNR_DIR)/balance.sha256: $(PNR_DIR)/tree.sha256 FORCE
	$(call stamp,flow/cts_balance.tcl flow/clock_procs.tcl $(SDC_COMMON) constraints/shift.sdc $(PNR_DIR)/tree.sha256,$(ROUTE_THREADS))

$(PNR_DIR)/func.sha256: $(PNR_DIR)/balance.sha256 FORCE
	$(call stamp,flow/cts_func.tcl flow/clock_procs.tcl $(SDC_COMMON) constraints/func.sdc $(PNR_DIR)/balance.sha256,$(ROUTE_THREADS))

$(PNR_DIR)/cts.sha256: $(PNR_DIR)/func.sha256 FORCE
	$(call stamp,flow/cts_repair.tcl $(FLOW_SDC) $(MODE_SDCS) $(PNR_DIR)/func.sha256,$(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(ROUTE_THREADS))

$(PNR_DIR)/route.sha256: $(PNR_DIR)/cts.sha256 FORCE
	$(call stamp,flow/route.tcl $(PNR_DIR)/cts.sha256,$(ROUTE_THREADS))

$(PNR_DIR)/detail.sha256: $(PNR_DIR)/route.sha256 FORCE
	$(call stamp,flow/detail.tcl $(PNR_DIR)/route.sha256,$(ROUTE_THREADS))

# the last setup repair starts from the touch-up's routed design
$(PNR_DIR)/fix.sha256: $(PNR_DIR)/touch.sha256 FORCE
	$(call stamp,flow/eco_fix.tcl flow/eco_procs.tcl flow/extract.tcl $(MODE_SDCS) $(PNR_DIR)/touch.sha256,$(CELL_LIB) $(MACRO_LIBS) $(ROUTE_THREADS))

# the final stage starts from the last setup repair's routed design
$(PNR_DIR)/final.sha256: $(PNR_DIR)/fix.sha256 FORCE
	$(call stamp,flow/final.tcl flow/final_report.tcl flow/extract.tcl flow/gds.py $(MODE_SDCS) $(PNR_DIR)/fix.sha256,$(SIGNOFF_CELL_LIB))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha256 $(NETLIST)
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl
	$(call unmatched,$(PNR_DIR)/1_floorplan.log)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/pdn.sha256 $(PNR_DIR)/1_floorplan.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/2_pdn.log flow/pdn.tcl

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/place.sha256 $(PNR_DIR)/2_pdn.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/3_place.log flow/place.tcl
	$(call unmatched,$(PNR_DIR)/3_place.log)

$(PNR_DIR)/4_1_tree.odb: $(PNR_DIR)/tree.sha256 $(PNR_DIR)/3_place.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/4_1_tree.log flow/cts.tcl
	$(call unmatched,$(PNR_DIR)/4_1_tree.log)

$(PNR_DIR)/4_2_balance.odb: $(PNR_DIR)/balance.sha256 $(PNR_DIR)/4_1_tree.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/4_2_balance.log flow/cts_balance.tcl
	$(call unmatched,$(PNR_DIR)/4_2_balance.log)

$(PNR_DIR)/4_2_func.odb: $(PNR_DIR)/func.sha256 $(PNR_DIR)/4_2_balance.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/4_2_func.log flow/cts_func.tcl
	$(call unmatched,$(PNR_DIR)/4_2_func.log)

$(PNR_DIR)/4_3_setup.odb: $(PNR_DIR)/cts.sha256 $(PNR_DIR)/4_2_func.odb
	$(PNR_ENV) REPAIR_STEP=setup $(OPENROAD) -log $(PNR_DIR)/4_3_setup.log flow/cts_repair.tcl
	$(call unmatched,$(PNR_DIR)/4_3_setup.log)

$(PNR_DIR)/4_4_hold_shift.odb: $(PNR_DIR)/4_3_setup.odb
	$(PNR_ENV) REPAIR_STEP=shift $(OPENROAD) -log $(PNR_DIR)/4_4_hold_shift.log flow/cts_repair.tcl
	$(call unmatched,$(PNR_DIR)/4_4_hold_shift.log)

$(PNR_DIR)/4_4_hold_capture.odb: $(PNR_DIR)/4_4_hold_shift.odb
	$(PNR_ENV) REPAIR_STEP=capture $(OPENROAD) -log $(PNR_DIR)/4_4_hold_capture.log flow/cts_repair.tcl
	$(call unmatched,$(PNR_DIR)/4_4_hold_capture.log)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_4_hold_capture.odb
	$(PNR_ENV) REPAIR_STEP=func $(OPENROAD) -log $(PNR_DIR)/4_cts.log flow/cts_repair.tcl
	$(call unmatched,$(PNR_DIR)/4_cts.log)

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/route.sha256 $(PNR_DIR)/4_cts.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/5_1_grt.log flow/route.tcl

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/detail.sha256 $(PNR_DIR)/5_1_grt.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/5_route.log flow/detail.tcl

# ECO: a session of structural fixes, a functional-mode session that lists
# the nets that the scan-mode sessions must leave alone, one session a
# mode and corner that edits the routed design, and one detailed route
# (flow/eco.tcl, flow/eco_route.tcl).
ECO_STEPS := structure skew capture_slow capture_fast shift_slow shift_fast func

$(PNR_DIR)/eco.sha256: $(PNR_DIR)/detail.sha256 FORCE
	$(call stamp,flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl $(MODE_SDCS) $(PNR_DIR)/detail.sha256,$(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(ROUTE_THREADS))

$(PNR_DIR)/eco_route.sha256: $(PNR_DIR)/eco.sha256 FORCE
	$(call stamp,flow/eco_route.tcl flow/extract.tcl $(PNR_DIR)/eco.sha256,$(ROUTE_THREADS))

$(PNR_DIR)/5_eco_structure.odb: $(PNR_DIR)/eco.sha256 $(PNR_DIR)/5_route.odb

$(PNR_DIR)/5_eco_skew.odb: $(PNR_DIR)/5_eco_structure.odb

$(PNR_DIR)/5_eco_guard.txt: $(PNR_DIR)/5_eco_skew.odb
	$(PNR_ENV) ECO_STEP=guard $(OPENROAD) -log $(PNR_DIR)/5_eco_guard.log flow/eco.tcl
	$(call unmatched,$(PNR_DIR)/5_eco_guard.log)

$(PNR_DIR)/5_eco_capture_slow.odb: $(PNR_DIR)/5_eco_guard.txt
$(PNR_DIR)/5_eco_capture_fast.odb: $(PNR_DIR)/5_eco_capture_slow.odb
$(PNR_DIR)/5_eco_shift_slow.odb: $(PNR_DIR)/5_eco_capture_fast.odb
$(PNR_DIR)/5_eco_shift_fast.odb: $(PNR_DIR)/5_eco_shift_slow.odb
$(PNR_DIR)/5_eco_func.odb: $(PNR_DIR)/5_eco_shift_fast.odb

$(foreach step,$(ECO_STEPS),$(PNR_DIR)/5_eco_$(step).odb): $(PNR_DIR)/5_eco_%.odb:
	$(PNR_ENV) ECO_STEP=$* $(OPENROAD) -log $(PNR_DIR)/5_eco_$*.log flow/eco.tcl
	$(call unmatched,$(PNR_DIR)/5_eco_$*.log)

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/eco_route.sha256 $(PNR_DIR)/5_eco_func.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/5_eco_route.log flow/eco_route.tcl

# Touch-up of the first round's routed design: shift skew on the routed
# tree, sizing for setup, hold cells in functional mode and in each scan
# mode, and a route of the changed nets alone (flow/eco_touch.tcl).
$(PNR_DIR)/touch.sha256: $(PNR_DIR)/eco_route.sha256 FORCE
	$(call stamp,flow/eco_touch.tcl flow/eco_procs.tcl flow/clock_procs.tcl flow/extract.tcl $(MODE_SDCS) $(PNR_DIR)/eco_route.sha256,$(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(ROUTE_THREADS))

$(PNR_DIR)/5_touch_skew.odb: $(PNR_DIR)/touch.sha256 $(PNR_DIR)/5_eco.odb
$(PNR_DIR)/5_touch_setup.odb: $(PNR_DIR)/5_touch_skew.odb
$(PNR_DIR)/5_touch_func.odb: $(PNR_DIR)/5_touch_setup.odb
$(PNR_DIR)/5_touch_shift.odb: $(PNR_DIR)/5_touch_func.odb
$(PNR_DIR)/5_touch_capture.odb: $(PNR_DIR)/5_touch_shift.odb

$(foreach step,skew setup func shift capture,$(PNR_DIR)/5_touch_$(step).odb): $(PNR_DIR)/5_touch_%.odb:
	$(PNR_ENV) TOUCH_STEP=$* $(OPENROAD) -log $(PNR_DIR)/5_touch_$*.log flow/eco_touch.tcl
	$(call unmatched,$(PNR_DIR)/5_touch_$*.log)

$(PNR_DIR)/5_touch.odb: $(PNR_DIR)/5_touch_capture.odb
	$(PNR_ENV) TOUCH_STEP=route $(OPENROAD) -log $(PNR_DIR)/5_touch_route.log flow/eco_touch.tcl

$(PNR_DIR)/5_fix.odb: $(PNR_DIR)/fix.sha256 $(PNR_DIR)/5_touch.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/5_fix.log flow/eco_fix.tcl
	$(call unmatched,$(PNR_DIR)/5_fix.log)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/final.sha256 $(PNR_DIR)/5_fix.odb
	$(PNR_ENV) $(OPENROAD) -log $(PNR_DIR)/6_final.log flow/final.tcl
	$(PNR_ENV) SIGNOFF_CELL_LIB=$(SIGNOFF_CELL_LIB) $(OPENROAD) -log $(PNR_DIR)/6_final_report.log flow/final_report.tcl
	@grep -h '^worst slack' $(PNR_DIR)/6_final.log | sed 's/^/final, kit Liberty: /'
	@grep -h '^worst slack' $(PNR_DIR)/6_final_report.log | sed "s/^/final, sign-off's Liberty: /"

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb
	$(PNR_ENV) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/6_final.def -rd out=$@ \
		> $(PNR_DIR)/6_gds.log 2>&1 || { tail -20 $(PNR_DIR)/6_gds.log; exit 1; }

check-floorplan: $(PNR_DIR)/3_place.odb
	$(PNR_ENV) DATABASE=$(PNR_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

picture: $(PNR_DIR)/3_place.odb
	@mkdir -p $(RUNS_DIR)
	LAYOUT=$(PNR_DIR)/3_place.odb PICTURE=$(RUNS_DIR)/kokyu_fst_place.png RESOLUTION=4 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/picture.log; exit 1; }

picture-final: $(PNR_DIR)/6_final.odb
	@mkdir -p $(RUNS_DIR)
	LAYOUT=$(PNR_DIR)/6_final.odb PICTURE=$(RUNS_DIR)/kokyu_fst_route.png RESOLUTION=4 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture_final.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/picture_final.log; exit 1; }
