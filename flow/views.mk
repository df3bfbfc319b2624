VIEWS_DATABASE ?= $(PNR_DIR)/6_final.odb
VIEWS_DIR ?= $(PNR_DIR)/views
VIEWS_WORK ?= $(PNR_DIR)/views_work

CELL_LIB_TYP ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP ?= $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

VIEWS_CORNERS := slow typ fast
VIEWS_LIBS_slow = $(CELL_LIB) $(MACRO_LIBS)
VIEWS_LIBS_typ = $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
VIEWS_LIBS_fast = $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)

VIEWS_PHYSICAL := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDC := $(foreach mode,func shift capture,$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_FILES := $(VIEWS_PHYSICAL) $(VIEWS_TIMING) $(VIEWS_SDC)

# one session per corner, each on one thread
VIEWS_ENV = DESIGN=$(DESIGN) DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1

.PHONY: views views-sdc-fault

views: $(VIEWS_FILES) $(VIEWS_WORK)/sdc_check.txt
	@missing=0; \
	for file in $(VIEWS_FILES); do \
	  if [ -s $$file ]; then printf '%10d %s\n' $$(stat -c %s $$file) $$file; \
	  else echo "FAIL $$file is missing or empty"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ]
	tclsh flow/views_check.tcl $(VIEWS_TIMING)
	@cat $(VIEWS_WORK)/sdc_check.txt

# abstract, pin order, netlist and parasitics
$(VIEWS_WORK)/views.sha256: FORCE
	$(call stamp,flow/views.tcl,$(PLATFORM_DIR))

$(VIEWS_PHYSICAL) &: $(VIEWS_WORK)/views.sha256 $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_PHYSICAL)
	$(VIEWS_ENV) $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/views.log; rm -f $(VIEWS_PHYSICAL); exit 1; }
	@grep -E '^(pin order|abstract):' $(VIEWS_WORK)/views.log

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
	$(call stamp,flow/views_timing.tcl flow/extract.tcl,$(VIEWS_LIBS_$*))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/timing_%.sha256 $(VIEWS_WORK)/func_model.sdc $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) CORNER=$* LIBS="$(VIEWS_LIBS_$*)" MODEL_SDC=$(VIEWS_WORK)/func_model.sdc SPEF_PREFIX=$(VIEWS_WORK)/timing_$* \
		$(OPENROAD) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	@grep -E '^worst slack' $(VIEWS_WORK)/timing_$*.log | sed 's/^/$*: /'
	$(call unmatched,$(VIEWS_WORK)/timing_$*.log)

# constraints of each mode, as plain SDC
# The budgets name the register clock pins that the mode SDC picks on the
# final layout at the slow corner, with the parasitics of the slow model.
VIEWS_SDC_HELPER := /opt/signoff/sdc.tcl

$(VIEWS_WORK)/sdc.sha256: FORCE
	$(call stamp,flow/views_sdc.tcl $(MODE_SDCS) $(VIEWS_SDC_HELPER),$(VIEWS_LIBS_slow))

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_WORK)/sdc.sha256 $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) MODE=$* LIBS="$(VIEWS_LIBS_slow)" SPEF=$(VIEWS_WORK)/timing_slow_slow.spef VIEWS_WORK=$(VIEWS_WORK) \
		$(OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	@grep -E '^(worst slack|reference pin|hand-off constraints)' $(VIEWS_WORK)/sdc_$*.log | sed 's/^/$*: /'
	$(call unmatched,$(VIEWS_WORK)/sdc_$*.log)

# The hand-off SDC of each mode is timed by OpenSTA alone with the hand-off
# netlist and the model's SPEF, beside the mode SDC, at the slow and the fast
# corner, one corner a session and two checks at a time.
VIEWS_SDC_CHECK_CORNERS := slow fast
VIEWS_SDC_CHECK_ENV = DESIGN=$(DESIGN) NETLIST=$(VIEWS_DIR)/$(DESIGN).v
VIEWS_SDC_CHECK_INPUTS := $(VIEWS_DIR)/$(DESIGN).v $(foreach corner,$(VIEWS_SDC_CHECK_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	flow/views_sdc_check.tcl flow/views_sdc_slack.tcl

$(VIEWS_WORK)/sdc_check.txt: $(VIEWS_SDC) $(VIEWS_SDC_CHECK_INPUTS)
	@rm -f $@.new
	@failed=0; \
	for mode in func shift capture; do \
	  for corner in $(VIEWS_SDC_CHECK_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$(VIEWS_LIBS_slow)"; else libs="$(VIEWS_LIBS_fast)"; fi; \
	    $(VIEWS_SDC_CHECK_ENV) LIBS="$$libs" SPEF=$(VIEWS_WORK)/timing_$${corner}_$$corner.spef \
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
	@if $(VIEWS_SDC_CHECK_ENV) LIBS="$(VIEWS_LIBS_slow)" SPEF=$(VIEWS_WORK)/timing_slow_slow.spef \
	  tclsh flow/views_sdc_check.tcl shift slow $(VIEWS_SDC_FAULT) $(VIEWS_WORK)/sdc_fault; then \
	  echo "FAIL the check passes $(VIEWS_SDC_FAULT)"; exit 1; \
	else echo "PASS the check fails on $(VIEWS_SDC_FAULT)"; fi
