VIEWS_DATABASE ?= $(PNR_DIR)/6_final.odb
VIEWS_DIR ?= $(PNR_DIR)/views
VIEWS_WORK ?= $(PNR_DIR)/views_work

CELL_LIB_TYP ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP ?= $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

VIEWS_CORNERS := slow typ fast
VIEWS_LIBS_slow = $(CELL_LIB) $(MACRO_LIBS)
VIEWS_LIBS_typ = $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
VIEWS_LIBS_fast = $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)

VIEWS_PHYSICAL := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt $(VIEWS_DIR)/$(DESIGN).v
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDC := $(foreach mode,func shift capture,$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_SCAN := $(VIEWS_DIR)/$(DESIGN)_scan.txt
VIEWS_FILES := $(VIEWS_PHYSICAL) $(VIEWS_SPEF) $(VIEWS_TIMING) $(VIEWS_SDC) $(VIEWS_SCAN)

# one session per corner, each on one thread
VIEWS_ENV = DESIGN=$(DESIGN) DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1

.PHONY: views views-sdc-fault

# abstract, pin order and netlist
$(VIEWS_WORK)/views.sha256: FORCE
	$(call stamp,flow/views.tcl,$(PLATFORM_DIR))

$(VIEWS_PHYSICAL) &: $(VIEWS_WORK)/views.sha256 $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_PHYSICAL)
	$(VIEWS_ENV) $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/views.log; rm -f $(VIEWS_PHYSICAL); exit 1; }
	@grep -E '^(pin order|abstract):' $(VIEWS_WORK)/views.log

# parasitics of each corner, as sign-off extracted them
# The views are timed on the sign-off command's extraction, so they follow
# that command (make signoff-command).
VIEWS_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)

define views_spef
$(VIEWS_DIR)/$(DESIGN)_$(1).spef: $(VIEWS_SIGNOFF_DIR)/parasitics/$(2).spef
	@mkdir -p $(VIEWS_DIR)
	cp $$< $$@
endef
$(eval $(call views_spef,slow,slow_1p08V_125C))
$(eval $(call views_spef,typ,typ_1p20V_25C))
$(eval $(call views_spef,fast,fast_1p32V_m40C))

$(VIEWS_SIGNOFF_DIR)/parasitics/%.spef:
	@echo "FAIL $@ is missing: the views read sign-off's parasitics (make signoff-command)"; exit 1

# scan chains as traced in the database
$(VIEWS_WORK)/scan.sha256: FORCE
	$(call stamp,flow/views_scan.tcl,)

$(VIEWS_SCAN): $(VIEWS_WORK)/scan.sha256 $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)
	DATABASE=$(VIEWS_DATABASE) SCAN_DESCRIPTION=$@ $(OPENROAD) flow/views_scan.tcl > $(VIEWS_WORK)/scan.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/scan.log; exit 1; }
	@grep -E '^scan description:' $(VIEWS_WORK)/scan.log

# timing models of the functional mode
# The models are written from the functional constraints without the port
# driving cell, so that their arcs start at the pins.
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	@if [ $$(grep -c '^ *set_driving_cell .*kokyu_pin_model\|kokyu_pin_model' constraints/common.sdc) -lt 1 ]; then \
	  echo "constraints/common.sdc: no ::kokyu_pin_model switch for the driving cell"; exit 1; fi
	printf 'set ::kokyu_pin_model 1\nsource constraints/func.sdc\n' > $@

# stamps of each corner
.PRECIOUS: $(VIEWS_WORK)/timing_%.sha256

$(VIEWS_WORK)/timing_%.sha256: FORCE
	$(call stamp,flow/views_timing.tcl flow/liberty_revision.tcl,$(VIEWS_LIBS_$*))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/timing_%.sha256 $(VIEWS_WORK)/func_model.sdc $(VIEWS_DATABASE) $(VIEWS_DIR)/$(DESIGN)_%.spef
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) CORNER=$* LIBS="$(VIEWS_LIBS_$*)" MODEL_SDC=$(VIEWS_WORK)/func_model.sdc SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef \
		$(OPENROAD) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	@grep -E '^worst slack' $(VIEWS_WORK)/timing_$*.log | sed 's/^/$*: /'
	$(call unmatched,$(VIEWS_WORK)/timing_$*.log)

# constraints of each mode, as plain SDC
# The budgets are written from the mode SDC on the final layout at the slow
# corner, on sign-off's slow parasitics. Their reference pins are the
# registers nearest each clock's mean arrival at the slow and the fast
# corner; the fast arrivals come from a session of their own.
VIEWS_SDC_HELPER := /opt/signoff/sdc.tcl

.PRECIOUS: $(VIEWS_WORK)/arrivals_%_fast.txt

$(VIEWS_WORK)/sdc.sha256: FORCE
	$(call stamp,flow/views_sdc.tcl $(MODE_SDCS) $(VIEWS_SDC_HELPER),$(VIEWS_LIBS_slow) $(VIEWS_LIBS_fast))

$(VIEWS_WORK)/arrivals_%_fast.txt: $(VIEWS_WORK)/sdc.sha256 $(VIEWS_DIR)/$(DESIGN)_fast.spef $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) MODE=$* LIBS="$(VIEWS_LIBS_fast)" SPEF=$(VIEWS_DIR)/$(DESIGN)_fast.spef VIEWS_WORK=$(VIEWS_WORK) ARRIVALS_OUT=$@ \
		$(OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/arrivals_$*_fast.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/arrivals_$*_fast.log; rm -f $@; exit 1; }
	@grep -E '^arrivals:' $(VIEWS_WORK)/arrivals_$*_fast.log | sed 's/^/$*: /'
	$(call unmatched,$(VIEWS_WORK)/arrivals_$*_fast.log)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_WORK)/sdc.sha256 $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DATABASE) $(VIEWS_WORK)/arrivals_%_fast.txt
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) MODE=$* LIBS="$(VIEWS_LIBS_slow)" SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef VIEWS_WORK=$(VIEWS_WORK) \
		ARRIVALS_IN=$(VIEWS_WORK)/arrivals_$*_fast.txt \
		$(OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	@grep -E '^(worst slack|reference pin|hand-off constraints)' $(VIEWS_WORK)/sdc_$*.log | sed 's/^/$*: /'
	$(call unmatched,$(VIEWS_WORK)/sdc_$*.log)

# The hand-off SDC of each mode is timed by OpenSTA alone with the hand-off
# netlist and sign-off's SPEF, beside the mode SDC, at the slow and the fast
# corner, one corner a session and two checks at a time.
VIEWS_SDC_CHECK_CORNERS := slow fast
VIEWS_SDC_CHECK_ENV = DESIGN=$(DESIGN) NETLIST=$(VIEWS_DIR)/$(DESIGN).v DATABASE=$(VIEWS_DATABASE)
VIEWS_SDC_CHECK_INPUTS := $(VIEWS_DIR)/$(DESIGN).v $(foreach corner,$(VIEWS_SDC_CHECK_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
	flow/views_sdc_check.tcl flow/views_sdc_slack.tcl flow/liberty_revision.tcl

$(VIEWS_WORK)/sdc_check.txt: $(VIEWS_SDC) $(VIEWS_SDC_CHECK_INPUTS)
	@rm -f $@.new
	@failed=0; \
	for mode in func shift capture; do \
	  for corner in $(VIEWS_SDC_CHECK_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$(VIEWS_LIBS_slow)"; else libs="$(VIEWS_LIBS_fast)"; fi; \
	    $(VIEWS_SDC_CHECK_ENV) LIBS="$$libs" SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	      tclsh flow/views_sdc_check.tcl $$mode $$corner $(VIEWS_DIR)/$(DESIGN)_$$mode.sdc $(VIEWS_WORK)/sdc_check \
	      > $(VIEWS_WORK)/sdc_check_$${mode}_$$corner.txt 2>&1 & \
	  done; \
	  wait; \
	  for corner in $(VIEWS_SDC_CHECK_CORNERS); do \
	    result=$(VIEWS_WORK)/sdc_check_$${mode}_$$corner.txt; \
	    cat $$result >> $@.new; \
	    if ! grep -q "^$$mode $$corner PASS" $$result || grep -q FAIL $$result; then failed=1; fi; \
	  done; \
	done; \
	cat $@.new; \
	[ $$failed -eq 0 ] && mv $@.new $@

# The check must fail on a copy of the shift SDC without its first
# generated clock.
VIEWS_SDC_FAULT := $(VIEWS_WORK)/sdc_fault/$(DESIGN)_shift.sdc

views-sdc-fault: $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(VIEWS_SDC_CHECK_INPUTS)
	@mkdir -p $(dir $(VIEWS_SDC_FAULT))
	@awk '!removed && /^create_generated_clock / { removed = 1; print "removed: " $$0 > "/dev/stderr"; next } { print }' \
		$< > $(VIEWS_SDC_FAULT)
	@if cmp -s $< $(VIEWS_SDC_FAULT); then echo "FAIL no generated clock in $<"; exit 1; fi
	@if $(VIEWS_SDC_CHECK_ENV) LIBS="$(VIEWS_LIBS_slow)" SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef \
	  tclsh flow/views_sdc_check.tcl shift slow $(VIEWS_SDC_FAULT) $(VIEWS_WORK)/sdc_fault; then \
	  echo "FAIL the check passes $(VIEWS_SDC_FAULT)"; exit 1; \
	else echo "PASS the check fails on $(VIEWS_SDC_FAULT)"; fi

# insertion delay at the port registers
# One rule a corner, each running one session a mode, so the corners can
# run side by side, on sign-off's parasitics.
LATENCY_FILE := $(VIEWS_DIR)/$(DESIGN)_latency.txt
LATENCY_MODES := func shift capture
LATENCY_CLOCKS_func := clk hclk
LATENCY_CLOCKS_shift := shift_clk0 shift_clk1 shift_clk2 shift_clk3
LATENCY_CLOCKS_capture := capture_clk
LATENCY_SPEF_slow ?= $(VIEWS_DIR)/$(DESIGN)_slow.spef
LATENCY_SPEF_typ ?= $(VIEWS_DIR)/$(DESIGN)_typ.spef
LATENCY_SPEF_fast ?= $(VIEWS_DIR)/$(DESIGN)_fast.spef

.PHONY: views-latency

$(VIEWS_WORK)/latency_%.txt: flow/views_latency.tcl $(VIEWS_DATABASE) $(MODE_SDCS) $(VIEWS_DIR)/$(DESIGN)_%.spef
	@mkdir -p $(VIEWS_WORK)
	@rm -f $@.new
	@if [ ! -s "$(LATENCY_SPEF_$*)" ]; then echo "FAIL no parasitics for the $* corner: $(LATENCY_SPEF_$*)"; exit 1; fi
	@for mode in $(LATENCY_MODES); do \
	  case $$mode in func) clocks="$(LATENCY_CLOCKS_func)";; shift) clocks="$(LATENCY_CLOCKS_shift)";; \
	    capture) clocks="$(LATENCY_CLOCKS_capture)";; esac; \
	  log=$(VIEWS_WORK)/latency_$*_$$mode.log; \
	  $(VIEWS_ENV) CORNER=$* MODE=$$mode CLOCKS="$$clocks" LIBS="$(VIEWS_LIBS_$*)" SPEF=$(LATENCY_SPEF_$*) \
	    OUTPUT=$(VIEWS_WORK)/latency_$*_$$mode.txt $(OPENROAD) flow/views_latency.tcl > $$log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $$log || tail -5 $$log; exit 1; }; \
	  cat $(VIEWS_WORK)/latency_$*_$$mode.txt >> $@.new; \
	done
	@mv $@.new $@

$(LATENCY_FILE): $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/latency_$(corner).txt)
	@mkdir -p $(VIEWS_DIR)
	@missing=0; \
	for corner in $(VIEWS_CORNERS); do \
	  for clock in $(foreach mode,$(LATENCY_MODES),$(LATENCY_CLOCKS_$(mode))); do \
	    if ! awk -v clock=$$clock -v corner=$$corner '$$1 == clock && $$2 == corner && NF == 9 { found = 1 } END { exit !found }' \
	        $(VIEWS_WORK)/latency_$$corner.txt; then \
	      echo "FAIL $$clock has no row at the $$corner corner"; missing=1; fi; \
	  done; \
	done; \
	[ $$missing -eq 0 ]
	@{ echo "# written by make views-latency (flow/views_latency.tcl) from $(VIEWS_DATABASE)"; \
	   echo "# clock latency at the registers on port paths, midway between early and late arrival, ns"; \
	   printf '%-12s %-5s %-8s %6s %7s %7s %7s %6s %7s\n' clock corner mode ports min mean max flops mean; \
	   cat $^; } > $@

views-latency: $(LATENCY_FILE)
	@cat $(LATENCY_FILE)

# every view, read back and checked
views: $(VIEWS_FILES) $(VIEWS_WORK)/sdc_check.txt $(LATENCY_FILE)
	@missing=0; \
	for file in $(VIEWS_FILES); do \
	  if [ -s $$file ]; then printf '%10d %s\n' $$(stat -c %s $$file) $$file; \
	  else echo "FAIL $$file is missing or empty"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ]
	tclsh flow/views_check.tcl $(VIEWS_TIMING)
	@cat $(VIEWS_WORK)/sdc_check.txt $(LATENCY_FILE)
