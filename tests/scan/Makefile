ROOT     := $(abspath ../..)
NETLIST  ?= $(ROOT)/build/kokyu_fst/6_final.v
BUILD    ?= $(ROOT)/build/scansim
RUN      := $(BUILD)/$(basename $(notdir $(NETLIST)))
THREADS  ?= 3
SEED     ?= 1
SCAN_DESCRIPTION ?= $(ROOT)/build/kokyu_fst/views/kokyu_fst_scan.txt
DESCRIPTION := $(RUN)/description
# C++ optimization of the model, empty for Verilator's own (-Os)
CXX_OPT  ?=

KIT_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS    := $(KIT_REF)/sg13g2_stdcell/verilog
MACROS   := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

.DELETE_ON_ERROR:
.PHONY: all chains description cross-check shift scan_en reset description-fault description-fault-shift database-fault

all: cross-check shift scan_en reset

# chains traced from scan_out back to scan_in
chains: $(RUN)/chains.txt

$(RUN)/chains.txt: $(NETLIST) chains.tcl
	@mkdir -p $(RUN)
	tclsh chains.tcl $(NETLIST) $@ $(RUN)/flops.txt > $(RUN)/chains.log; status=$$?; cat $(RUN)/chains.log; exit $$status

# scan flop outputs of the netlist for the testbench
$(RUN)/flop_probes.vh: $(NETLIST) probes.tcl
	@mkdir -p $(RUN)
	tclsh probes.tcl $(NETLIST) $@

# The hand-off chain description drives the testbench. It is converted into
# the chain lengths and flop positions that scan_tb.v reads.
description: $(DESCRIPTION)/chains.txt

$(DESCRIPTION)/chains.txt: $(SCAN_DESCRIPTION) description.tcl $(RUN)/flop_probes.vh
	tclsh description.tcl $(SCAN_DESCRIPTION) $(RUN)/flop_probes.vh $(@D)

# the description against the chains traced from the netlist
cross-check: $(RUN)/chains.txt $(DESCRIPTION)/chains.txt
	tclsh cross_check.tcl $(RUN) $(DESCRIPTION)

# Verilator connects the delayed signals of $setuphold but not those of
# $recrem, so every flop would stay in reset. The cell models are copied with
# each $recrem written as a $setuphold of the same two signals.
$(BUILD)/cells/sg13g2_stdcell.v: $(CELLS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/\$$recrem \((posedge|negedge) (\w+), (posedge|negedge) (\w+), ([^,]+), ([^,]+), notifier,,, (\w+), (\w+)\);/$$setuphold (\3 \4, \1 \2, \5, \6, notifier,,, \8, \7);/' $< > $@
	@if grep -q '\$$recrem' $@; then echo "$@: a \$$recrem is left"; exit 1; fi

$(RUN)/verilator/scan_tb: scan_tb.v $(NETLIST) $(BUILD)/cells/sg13g2_stdcell.v $(RUN)/flop_probes.vh
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) \
		$(if $(CXX_OPT),-MAKEFLAGS "OPT_FAST=$(CXX_OPT) OPT_SLOW=$(CXX_OPT) OPT_GLOBAL=$(CXX_OPT)") \
		--top-module scan_tb -Mdir $(@D) -o scan_tb -I$(RUN) $(NETLIST) $(CELLS)/sg13g2_udp.v \
		$(BUILD)/cells/sg13g2_stdcell.v $(SRAM_MODELS) scan_tb.v > $(RUN)/verilator.log 2>&1 \
		|| { tail -30 $(RUN)/verilator.log; exit 1; }

# shift through every chain at once; a run passes only on its PASS line
shift: $(RUN)/verilator/scan_tb $(DESCRIPTION)/chains.txt
	timeout 600 $< +test=shift +seed=$(SEED) +chains=$(DESCRIPTION)/chains.txt +positions=$(DESCRIPTION)/positions.txt \
		> $(RUN)/shift.log 2>&1; \
	grep -E '^(chain|PASS|FAIL)' $(RUN)/shift.log; \
	grep -q '^PASS scan shift' $(RUN)/shift.log && ! grep -q 'FAIL' $(RUN)/shift.log

# scan_en at every offset, against a run that always moves it mid-period
scan_en: $(RUN)/verilator/scan_tb $(DESCRIPTION)/chains.txt
	for run in sweep fixed; do \
	  timeout 600 $< +test=scan_en +seed=$(SEED) +chains=$(DESCRIPTION)/chains.txt +positions=$(DESCRIPTION)/positions.txt \
	    +out=$(RUN)/scan_en_$$run.txt \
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

# damaged descriptions
# A copy with two flops of chain 5 swapped must fail the cross-check in
# chain 5 alone, and a copy without one flop of chain 7 must fail the
# conversion.
FAULT := $(RUN)/fault
SWAP_FLOPS := awk '/^chain /{c=$$2} c==5 && $$1==100 {held=$$0; next} \
	c==5 && $$1==101 {split(held, h, " "); print "100", $$2, $$3, $$4; print "101", h[2], h[3], h[4]; next} {print}'
DROP_FLOP := awk '/^chain 7 /{c=7} c==7 && $$1==200 {c=-1; next} {print}'

description-fault: $(SCAN_DESCRIPTION) $(RUN)/chains.txt $(RUN)/flop_probes.vh description.tcl cross_check.tcl
	@mkdir -p $(FAULT)
	$(SWAP_FLOPS) $(SCAN_DESCRIPTION) > $(FAULT)/swapped.txt
	$(DROP_FLOP) $(SCAN_DESCRIPTION) > $(FAULT)/dropped.txt
	@for copy in swapped dropped; do \
	  if cmp -s $(SCAN_DESCRIPTION) $(FAULT)/$$copy.txt; then echo "FAIL description-fault: $$copy copy not damaged"; exit 1; fi; \
	done
	tclsh description.tcl $(FAULT)/swapped.txt $(RUN)/flop_probes.vh $(FAULT)/swapped
	@if tclsh cross_check.tcl $(RUN) $(FAULT)/swapped > $(FAULT)/swapped.log; then \
	  echo "FAIL description-fault: the cross-check passed two swapped flops"; exit 1; fi; \
	grep -E 'FAIL|first difference' $(FAULT)/swapped.log; \
	if ! grep -q '^chain  5  FAIL' $(FAULT)/swapped.log || [ $$(grep -c '^chain .*FAIL' $(FAULT)/swapped.log) -ne 1 ]; then \
	  echo "FAIL description-fault: the cross-check did not find chain 5 alone"; exit 1; fi
	@if tclsh description.tcl $(FAULT)/dropped.txt $(RUN)/flop_probes.vh $(FAULT)/dropped > $(FAULT)/dropped.log; then \
	  echo "FAIL description-fault: a chain one flop short was converted"; exit 1; fi; \
	cat $(FAULT)/dropped.log
	@echo "PASS description-fault: both damaged copies fail"

# the shift test on the swapped copy must fail in chain 5 alone
description-fault-shift: $(RUN)/verilator/scan_tb description-fault
	@timeout 600 $< +test=shift +seed=$(SEED) +chains=$(FAULT)/swapped/chains.txt +positions=$(FAULT)/swapped/positions.txt \
		> $(FAULT)/shift.log 2>&1; \
	grep -E '^(chain|PASS|FAIL)' $(FAULT)/shift.log | grep -E 'FAIL|PASS'; \
	if grep -q '^PASS' $(FAULT)/shift.log; then echo "FAIL description-fault-shift: the shift test passed two swapped flops"; exit 1; fi; \
	if ! grep -q '^chain  5 .*out of place.*FAIL$$' $(FAULT)/shift.log || [ $$(grep -c '^chain .*FAIL' $(FAULT)/shift.log) -ne 1 ]; then \
	  echo "FAIL description-fault-shift: the shift test did not find chain 5 alone"; exit 1; fi; \
	echo "PASS description-fault-shift: the shift test fails on two swapped flops"

# damaged databases, one fault a session, each to stop the description script
DATABASE ?= $(ROOT)/build/kokyu_fst/6_final.odb
OPENROAD ?= openroad -exit -no_init
DATABASE_FAULTS := fork twice clock end count

database-fault: $(SCAN_DESCRIPTION) database_fault.tcl
	@mkdir -p $(FAULT)
	@failed=0; \
	for case in $(DATABASE_FAULTS); do \
	  rm -f $(FAULT)/database_$$case.txt; \
	  DATABASE=$(DATABASE) REFERENCE_DESCRIPTION=$(SCAN_DESCRIPTION) FAULT_CASE=$$case SCAN_DESCRIPTION=$(FAULT)/database_$$case.txt \
	    VIEWS_SCAN=$(ROOT)/flow/views_scan.tcl $(OPENROAD) database_fault.tcl > $(FAULT)/database_$$case.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)' $(FAULT)/database_$$case.log || { echo "FAIL database-fault $$case: no result"; failed=1; }; \
	  if [ -e $(FAULT)/database_$$case.txt ]; then echo "FAIL database-fault $$case: a description was written"; failed=1; fi; \
	done; \
	exit $$failed
