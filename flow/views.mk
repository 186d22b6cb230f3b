# Colfax-L2C hand-off views

FLOW_VIEWS_OUT := $(FLOW_OUT)/views
FLOW_VIEWS_TOP := $(FLOW_VIEWS_OUT)/colfax_l2c
FLOW_VIEWS_CORNERS := slow typical fast
FLOW_VIEWS_MODES := func shift mbist

# Timing views per corner
FLOW_LIBS_TYPICAL := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FLOW_VIEWS_LIBS_slow := $(FLOW_LIBS_SLOW)
FLOW_VIEWS_LIBS_typical := $(FLOW_LIBS_TYPICAL)
FLOW_VIEWS_LIBS_fast := $(FLOW_LIBS_FAST)

# Extraction rules per corner
# The platform has one rule set, so every corner extracts with it. The kit's
# OpenRCX min, nom and max sets give 2.5 to 3.2 times its capacitance on
# this design, and they stay out until they are correlated.
FLOW_VIEWS_RULES_slow := $(FLOW_PLATFORM)/rcx_patterns.rules
FLOW_VIEWS_RULES_typical := $(FLOW_PLATFORM)/rcx_patterns.rules
FLOW_VIEWS_RULES_fast := $(FLOW_PLATFORM)/rcx_patterns.rules
# Capacitance per corner, as the flow's extraction reads it (flow/extract.tcl)
FLOW_VIEWS_CAP_slow := 1.12
FLOW_VIEWS_CAP_typical := 1.0
FLOW_VIEWS_CAP_fast := 0.88

# Stamp the closing run's results by content
# The views take the final database and GDS that are there. Naming them as
# prerequisites would let make redo every stage before them.
FLOW_VIEWS_STAMP = @test -f $(1) || { echo "views: $(1) is missing; run make gds first"; exit 1; }; \
  mkdir -p $(@D); sha256sum $(1) $(filter-out FLOW_FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: views pinout pinout-test
views: $(FLOW_VIEWS_OUT)/manifest.txt

$(FLOW_VIEWS_OUT)/stamps/database: flow/views.tcl flow/views.py FLOW_FORCE
	$(call FLOW_VIEWS_STAMP,$(FLOW_OUT)/final.odb)

$(FLOW_VIEWS_OUT)/stamps/gds: FLOW_FORCE
	$(call FLOW_VIEWS_STAMP,$(FLOW_OUT)/final.gds)

# GDS with seal ring and fill, as the fill stage wrote it
$(FLOW_VIEWS_TOP).gds: $(FLOW_VIEWS_OUT)/stamps/gds
	cp $(FLOW_OUT)/final.gds $@

# Constraints of each mode in one file
$(FLOW_VIEWS_TOP)_%.sdc: $(FLOW_SDC) flow/views.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/views.py sdc $* $@

# Abstract and netlists
$(FLOW_VIEWS_TOP).lef: $(FLOW_VIEWS_OUT)/stamps/database
	$(FLOW_STAGE) views_abstract env FLOW_VIEWS_CORNER=none $(FLOW_OPENROAD) flow/views.tcl

$(FLOW_VIEWS_TOP).v $(FLOW_VIEWS_TOP)_pg.v: $(FLOW_VIEWS_TOP).lef

# Extracted wires and timing model, one corner a session
FLOW_VIEWS_MODELS := $(foreach corner,$(FLOW_VIEWS_CORNERS),$(FLOW_VIEWS_TOP)_$(corner).lib)
FLOW_VIEWS_WIRES := $(FLOW_VIEWS_MODELS:.lib=.spef)

$(FLOW_VIEWS_MODELS): $(FLOW_VIEWS_TOP)_%.lib: $(FLOW_VIEWS_OUT)/stamps/database $(FLOW_VIEWS_TOP)_func.sdc
	$(FLOW_STAGE) views_$* env FLOW_VIEWS_CORNER=$* FLOW_VIEWS_LIBS="$(FLOW_VIEWS_LIBS_$*)" \
	  FLOW_VIEWS_RULES=$(FLOW_VIEWS_RULES_$*) FLOW_VIEWS_CAP_SCALE=$(FLOW_VIEWS_CAP_$*) \
	  $(FLOW_OPENROAD) flow/views.tcl
	$(FLOW_PYTHON) flow/views.py forwarded $@ || { rm -f $@; exit 1; }

$(FLOW_VIEWS_WIRES): $(FLOW_VIEWS_TOP)_%.spef: $(FLOW_VIEWS_TOP)_%.lib

# List every view with its size, hash and contents
FLOW_VIEWS_FILES := $(FLOW_VIEWS_TOP).gds $(FLOW_VIEWS_TOP).lef $(FLOW_VIEWS_TOP).v $(FLOW_VIEWS_TOP)_pg.v \
  $(FLOW_VIEWS_MODELS) $(FLOW_VIEWS_WIRES) \
  $(foreach mode,$(FLOW_VIEWS_MODES),$(FLOW_VIEWS_TOP)_$(mode).sdc)

$(FLOW_VIEWS_OUT)/manifest.txt: $(FLOW_VIEWS_FILES)
	$(FLOW_PYTHON) flow/views.py manifest $@ $^

# Pinout page from the final database's pad ring, and its test on bad inputs
pinout:
	@test -n "$(PINOUT_RUN)" || { echo "pinout: name the run of $(FLOW_OUT)/final.odb, as in PINOUT_RUN=final-2"; exit 1; }
	$(FLOW_ODB_PYTHON) flow/pinout.py $(FLOW_OUT)/final.odb doc/pinout.rst --run $(PINOUT_RUN)

pinout-test:
	$(FLOW_PYTHON) tests/flow/test_pinout.py
