ROOT     := $(abspath ../..)
NETLIST  ?= $(ROOT)/build/kokyu_fst/6_final.v
BUILD    ?= $(ROOT)/build/scansim
RUN      := $(BUILD)/$(basename $(notdir $(NETLIST)))
THREADS  ?= 3
SEED     ?= 1

KIT_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS    := $(KIT_REF)/sg13g2_stdcell/verilog
MACROS   := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

.DELETE_ON_ERROR:
.PHONY: all chains shift scan_en reset

all: shift scan_en reset

# chains traced from scan_out back to scan_in
chains: $(RUN)/chains.txt

$(RUN)/chains.txt: $(NETLIST) chains.tcl
	@mkdir -p $(RUN)
	tclsh chains.tcl $(NETLIST) $@ $(RUN)/flops.txt > $(RUN)/chains.log; status=$$?; cat $(RUN)/chains.log; exit $$status

# Verilator connects the delayed signals of $setuphold but not those of
# $recrem, so every flop would stay in reset. The cell models are copied with
# each $recrem written as a $setuphold of the same two signals.
$(BUILD)/cells/sg13g2_stdcell.v: $(CELLS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/\$$recrem \((posedge|negedge) (\w+), (posedge|negedge) (\w+), ([^,]+), ([^,]+), notifier,,, (\w+), (\w+)\);/$$setuphold (\3 \4, \1 \2, \5, \6, notifier,,, \8, \7);/' $< > $@
	@if grep -q '\$$recrem' $@; then echo "$@: a \$$recrem is left"; exit 1; fi

$(RUN)/verilator/scan_tb: scan_tb.v $(NETLIST) $(BUILD)/cells/sg13g2_stdcell.v
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) \
		--top-module scan_tb -Mdir $(@D) -o scan_tb $(NETLIST) $(CELLS)/sg13g2_udp.v \
		$(BUILD)/cells/sg13g2_stdcell.v $(SRAM_MODELS) scan_tb.v > $(RUN)/verilator.log 2>&1 \
		|| { tail -30 $(RUN)/verilator.log; exit 1; }

# shift through every chain at once; a run passes only on its PASS line
shift: $(RUN)/verilator/scan_tb $(RUN)/chains.txt
	timeout 600 $< +test=shift +seed=$(SEED) +chains=$(RUN)/chains.txt > $(RUN)/shift.log 2>&1; \
	grep -E '^(chain|PASS|FAIL)' $(RUN)/shift.log; \
	grep -q '^PASS scan shift' $(RUN)/shift.log && ! grep -q 'FAIL' $(RUN)/shift.log

# scan_en at every offset, against a run that always moves it mid-period
scan_en: $(RUN)/verilator/scan_tb $(RUN)/chains.txt
	for run in sweep fixed; do \
	  timeout 600 $< +test=scan_en +seed=$(SEED) +chains=$(RUN)/chains.txt +out=$(RUN)/scan_en_$$run.txt \
	    $$([ $$run = fixed ] && echo +fixed) > $(RUN)/scan_en_$$run.log 2>&1; \
	  grep -E '^(offset|scan_en|PASS|FAIL)' $(RUN)/scan_en_$$run.log | sed "s/^/$$run: /"; \
	  grep -q '^PASS scan_en' $(RUN)/scan_en_$$run.log && ! grep -q 'FAIL' $(RUN)/scan_en_$$run.log || exit 1; \
	done
	@if cmp $(RUN)/scan_en_sweep.txt $(RUN)/scan_en_fixed.txt; then \
	  echo "PASS scan_en: $$(wc -l < $(RUN)/scan_en_sweep.txt) periods of scan_out equal at every offset"; \
	else echo "FAIL scan_en: scan_out differs from the run at a fixed offset"; exit 1; fi

# four-state reset in Icarus
$(RUN)/reset/flop_delays.vh: $(NETLIST) flop_delays.tcl
	tclsh flop_delays.tcl $(NETLIST) $(RUN)/reset

$(RUN)/reset/reset_tb.vvp: reset_tb.v $(NETLIST) $(RUN)/reset/flop_delays.vh
	iverilog -g2012 -gspecify -DFUNCTIONAL -Wno-timescale -I $(RUN)/reset -s reset_tb -o $@ reset_tb.v $(NETLIST) \
		$(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v $(SRAM_MODELS) 2> $(RUN)/reset/compile.log \
		|| { grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' $(RUN)/reset/compile.log | tail -20; exit 1; }

reset: $(RUN)/reset/reset_tb.vvp
	timeout 600 vvp -n $< > $(RUN)/reset.log 2>&1; \
	grep -E '^(resets|meas_ready|bound_valid|hreadyout|hresp|irq|scan_out|control|PASS|FAIL|SDF)' $(RUN)/reset.log; \
	grep -q '^PASS reset' $(RUN)/reset.log && ! grep -q -e 'FAIL' -e 'SDF' $(RUN)/reset.log
