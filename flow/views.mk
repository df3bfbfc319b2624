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
VIEWS_SCAN := $(VIEWS_DIR)/$(DESIGN)_scan.txt
VIEWS_FILES := $(VIEWS_PHYSICAL) $(VIEWS_TIMING) $(VIEWS_SDC) $(VIEWS_SCAN)

# one session per corner, each on one thread
VIEWS_ENV = DESIGN=$(DESIGN) DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1

.PHONY: views

views: $(VIEWS_FILES)
	@missing=0; \
	for file in $(VIEWS_FILES); do \
	  if [ -s $$file ]; then printf '%10d %s\n' $$(stat -c %s $$file) $$file; \
	  else echo "FAIL $$file is missing or empty"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ]
	tclsh flow/views_check.tcl $(VIEWS_TIMING)

# abstract, pin order, netlist and parasitics
$(VIEWS_WORK)/views.sha256: FORCE
	$(call stamp,flow/views.tcl,$(PLATFORM_DIR))

$(VIEWS_PHYSICAL) &: $(VIEWS_WORK)/views.sha256 $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_PHYSICAL)
	$(VIEWS_ENV) $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/views.log; rm -f $(VIEWS_PHYSICAL); exit 1; }
	@grep -E '^(pin order|abstract):' $(VIEWS_WORK)/views.log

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
	$(call stamp,flow/views_timing.tcl flow/extract.tcl,$(VIEWS_LIBS_$*))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/timing_%.sha256 $(VIEWS_WORK)/func_model.sdc $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) CORNER=$* LIBS="$(VIEWS_LIBS_$*)" MODEL_SDC=$(VIEWS_WORK)/func_model.sdc SPEF_PREFIX=$(VIEWS_WORK)/timing_$* \
		$(OPENROAD) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	@grep -E '^worst slack' $(VIEWS_WORK)/timing_$*.log | sed 's/^/$*: /'
	$(call unmatched,$(VIEWS_WORK)/timing_$*.log)

# constraints of each mode
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
