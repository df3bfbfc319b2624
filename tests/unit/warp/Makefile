# warp unit testbench (Icarus Verilog, kit SRAM models)

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/warp
RANDOM  ?= 60
SEED    ?= 1
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS  := $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v
WARP    := $(ROOT)/rtl/warp.v $(wildcard $(ROOT)/rtl/warp_*.v) $(ROOT)/rtl/clock_gate.v
WRAPPER := $(ROOT)/rtl/sram_256x48.v $(ROOT)/rtl/sram_256x32.v
IVERILOG := iverilog -g2012 -DFUNCTIONAL

.PHONY: all scenes merge clean

all: merge scenes

$(BUILD)/tb_warp.vvp: tb_warp.v $(WARP) $(WRAPPER)
	mkdir -p $(BUILD)
	$(IVERILOG) -o $@ -s tb_warp tb_warp.v $(WARP) $(WRAPPER) $(MODELS) 2> $(BUILD)/tb_warp.compile.log || (cat $(BUILD)/tb_warp.compile.log; false)

$(BUILD)/tb_warp_merge.vvp: tb_warp_merge.v $(WARP) $(WRAPPER)
	mkdir -p $(BUILD)
	$(IVERILOG) -o $@ -s tb_warp_merge tb_warp_merge.v $(ROOT)/rtl/warp_merge.v $(ROOT)/rtl/warp_write_queue.v $(ROOT)/rtl/sram_256x48.v $(MODELS) 2> $(BUILD)/tb_warp_merge.compile.log || (cat $(BUILD)/tb_warp_merge.compile.log; false)

$(BUILD)/scenes/scenes.txt: warp_scenes.py
	python3 warp_scenes.py $(BUILD)/scenes --random $(RANDOM) --seed $(SEED)

merge: $(BUILD)/tb_warp_merge.vvp
	./check.sh $(BUILD)/merge.log vvp -n $(BUILD)/tb_warp_merge.vvp

scenes: $(BUILD)/tb_warp.vvp $(BUILD)/scenes/scenes.txt
	@status=0; \
	for scene in $$(cat $(BUILD)/scenes/scenes.txt); do \
		./check.sh $(BUILD)/$$scene.log vvp -n $(BUILD)/tb_warp.vvp +scene=$$scene +dir=$(BUILD)/scenes || status=1; \
	done; \
	grep -h "pass 1 cycles" $(BUILD)/*.log | awk '{print $$2, $$6}' > $(BUILD)/cycles.txt; \
	exit $$status

clean:
	rm -rf $(BUILD)/scenes $(BUILD)/*.vvp $(BUILD)/*.log $(BUILD)/cycles.txt
