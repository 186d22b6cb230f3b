# Colfax-L2C physical flow

FLOW_THREADS ?= 8
FLOW_OUT ?= build/flow
FLOW_DESIGN ?= design.json
FLOW_PYTHON ?= python3
ifndef FLOW_RTL_FILES
FLOW_RTL_FILES := $(shell $(FLOW_PYTHON) flow/design_files.py $(FLOW_DESIGN))
endif

# Kit views, read where they lie
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(FLOW_PLATFORM)/lef/sg13g2_io.lef $(FLOW_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)
FLOW_LIBS_SLOW := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FLOW_LIBS_FAST := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FLOW_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
FLOW_RC := $(FLOW_PLATFORM)/setRC.tcl
export FLOW_THREADS FLOW_OUT FLOW_LEFS FLOW_LIBS_SLOW FLOW_LIBS_FAST FLOW_RC FLOW_RTL_FILES

# Tool calls, each pinned to FLOW_THREADS
FLOW_STAGE := flow/run_stage.sh $(FLOW_OUT)
FLOW_YOSYS := yosys -c
FLOW_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_ODB_PYTHON := openroad -python -no_splash -threads $(FLOW_THREADS) -exit

# Content stamps: a stage is redone when the hash of its inputs changes
FLOW_STAMP = @mkdir -p $(@D); sha256sum $(filter-out FLOW_FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
FLOW_SDC := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place flow-check flow-test FLOW_FORCE
FLOW_FORCE:

synth: $(FLOW_OUT)/synth.v $(FLOW_OUT)/synth_cells.txt
floorplan: $(FLOW_OUT)/floorplan.odb
place: $(FLOW_OUT)/placed.odb $(foreach mode,func shift mbist,$(FLOW_OUT)/timing_$(mode).json) $(FLOW_OUT)/placed.png

# Synthesis
$(FLOW_OUT)/stamps/synth: $(FLOW_RTL_FILES) flow/synth.tcl flow/abc_delay.script flow/settings.tcl flow/count_cells.py FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/stamps/synth
	@test -n "$(FLOW_RTL_FILES)" || { echo "synth: no RTL files from $(FLOW_DESIGN)"; exit 1; }
	$(FLOW_STAGE) synth $(FLOW_YOSYS) flow/synth.tcl
	$(FLOW_PYTHON) flow/count_cells.py $(FLOW_OUT)/synth_stat.json $(FLOW_OUT)/synth_cells.txt

$(FLOW_OUT)/synth_cells.txt: $(FLOW_OUT)/synth.v

# Floorplan: die, rows and tracks, pad ring, macros, scan flops, power grid
$(FLOW_OUT)/stamps/floorplan_1: $(FLOW_OUT)/synth.v flow/floorplan.py flow/settings.py flow/settings.tcl FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/stamps/floorplan_1
	$(FLOW_STAGE) floorplan $(FLOW_ODB_PYTHON) flow/floorplan.py

$(FLOW_OUT)/stamps/floorplan_2: $(FLOW_OUT)/2_1_floorplan.odb flow/pads.py flow/settings.py flow/settings.tcl FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/2_2_pads.odb: $(FLOW_OUT)/stamps/floorplan_2
	$(FLOW_STAGE) pads $(FLOW_ODB_PYTHON) flow/pads.py

$(FLOW_OUT)/stamps/floorplan_3: $(FLOW_OUT)/2_2_pads.odb flow/macros.py flow/settings.py flow/settings.tcl FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/2_3_macros.odb: $(FLOW_OUT)/stamps/floorplan_3
	$(FLOW_STAGE) macros $(FLOW_ODB_PYTHON) flow/macros.py

$(FLOW_OUT)/stamps/floorplan_4: $(FLOW_OUT)/2_3_macros.odb flow/scan.tcl flow/common.tcl FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/2_4_scan.odb: $(FLOW_OUT)/stamps/floorplan_4
	$(FLOW_STAGE) scan $(FLOW_OPENROAD) flow/scan.tcl

$(FLOW_OUT)/stamps/floorplan_5: $(FLOW_OUT)/2_4_scan.odb flow/pdn.tcl flow/pad_joints.tcl flow/common.tcl flow/settings.tcl FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/stamps/floorplan_5
	$(FLOW_STAGE) pdn $(FLOW_OPENROAD) flow/pdn.tcl

# Placement, repair and timing reports per mode
$(FLOW_OUT)/stamps/place: $(FLOW_OUT)/floorplan.odb flow/place.tcl flow/detour.tcl flow/common.tcl flow/settings.tcl $(FLOW_SDC) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/stamps/place
	$(FLOW_STAGE) place $(FLOW_OPENROAD) flow/place.tcl

$(FLOW_OUT)/stamps/report_%: $(FLOW_OUT)/placed.odb flow/report.tcl flow/common.tcl $(FLOW_SDC) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/timing_%.json: $(FLOW_OUT)/stamps/report_%
	$(FLOW_STAGE) report_$* env FLOW_MODE=$* $(FLOW_OPENROAD) flow/report.tcl

$(FLOW_OUT)/placed.png: $(FLOW_OUT)/placed.odb flow/image.tcl
	$(FLOW_STAGE) image env QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/image.tcl

# Checks for CI, after place, and the checks' own tests on bad inputs
flow-check: $(FLOW_OUT)/placed.odb
	$(FLOW_STAGE) check_sdc_func $(FLOW_PYTHON) flow/check_sdc.py --mode func
	$(FLOW_STAGE) check_sdc_shift $(FLOW_PYTHON) flow/check_sdc.py --mode shift
	$(FLOW_STAGE) check_sdc_mbist $(FLOW_PYTHON) flow/check_sdc.py --mode mbist
	$(FLOW_STAGE) check_macros $(FLOW_ODB_PYTHON) flow/check_macros.py $(FLOW_OUT)/placed.odb
	$(FLOW_STAGE) check_power env FLOW_CHECK_DB=$(FLOW_OUT)/placed.odb $(FLOW_OPENROAD) flow/check_power.tcl
	$(FLOW_STAGE) check_targets $(FLOW_ODB_PYTHON) flow/check_targets.py $(FLOW_OUT)/placed.odb --placed
	$(FLOW_STAGE) check_sources $(FLOW_ODB_PYTHON) flow/check_sources.py $(FLOW_OUT)/placed.odb
	$(FLOW_STAGE) signoff_early signoff run signoff/colfax_l2c.toml -j $(FLOW_THREADS) --early $(FLOW_OUT)/placed.odb --out build/signoff_early
	$(FLOW_STAGE) flow_test $(FLOW_PYTHON) tests/flow/test_checks.py
	$(FLOW_STAGE) pinout_test $(FLOW_PYTHON) tests/flow/test_pinout.py

# Tests of the checks on bad inputs alone
flow-test: $(FLOW_OUT)/placed.odb
	$(FLOW_PYTHON) tests/flow/test_checks.py
	$(FLOW_PYTHON) tests/flow/test_pinout.py

# Port cells, scan chains, clock trees, routing and GDS, on copies of the placed database
.PHONY: stitch cts route finish gds
stitch: $(FLOW_OUT)/4_2_stitch.odb
cts: $(FLOW_OUT)/4_5_hold.odb $(FLOW_OUT)/skew_cts.json
route: $(FLOW_OUT)/5_2_route.odb
finish: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds
FLOW_TREE := flow/common.tcl flow/settings.tcl flow/tree_timing.tcl $(FLOW_SDC)

# Link DDR cells beside their pads, then scan stitching by location
$(FLOW_OUT)/stamps/ports: $(FLOW_OUT)/placed.odb flow/ports.py FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/4_1_ports.odb: $(FLOW_OUT)/stamps/ports
	$(FLOW_STAGE) ports $(FLOW_ODB_PYTHON) flow/ports.py

$(FLOW_OUT)/stamps/stitch: $(FLOW_OUT)/4_1_ports.odb flow/stitch.py flow/settings.py flow/settings.tcl FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/4_2_stitch.odb: $(FLOW_OUT)/stamps/stitch
	$(FLOW_STAGE) stitch $(FLOW_ODB_PYTHON) flow/stitch.py

# Clock trees, then timing repair against the built trees
$(FLOW_OUT)/stamps/cts: $(FLOW_OUT)/4_2_stitch.odb flow/cts.tcl $(FLOW_TREE) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/4_3_cts.odb: $(FLOW_OUT)/stamps/cts
	$(FLOW_STAGE) cts $(FLOW_OPENROAD) flow/cts.tcl

$(FLOW_OUT)/stamps/repair: $(FLOW_OUT)/4_3_cts.odb flow/repair.tcl flow/balance.tcl flow/detour.tcl flow/hold_pins.tcl $(FLOW_TREE) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/4_4_repair.odb: $(FLOW_OUT)/stamps/repair
	$(FLOW_STAGE) repair $(FLOW_OPENROAD) flow/repair.tcl

# Hold, one mode and corner a session: shift, then functional, each at slow and fast
$(FLOW_OUT)/stamps/hold: $(FLOW_OUT)/4_4_repair.odb flow/hold.tcl flow/hold_pins.tcl flow/settings.tcl $(FLOW_SDC) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/4_5_hold.odb: $(FLOW_OUT)/stamps/hold
	cp $(FLOW_OUT)/4_4_repair.odb $@.start
	$(FLOW_STAGE) hold_shift_slow env FLOW_MODE=shift FLOW_CORNER=slow FLOW_HOLD_IN=$@.start FLOW_HOLD_OUT=$@.start \
	  $(FLOW_OPENROAD) flow/hold.tcl
	$(FLOW_STAGE) hold_shift_fast env FLOW_MODE=shift FLOW_CORNER=fast FLOW_HOLD_IN=$@.start FLOW_HOLD_OUT=$@.start \
	  $(FLOW_OPENROAD) flow/hold.tcl
	$(FLOW_STAGE) hold_func_slow env FLOW_MODE=func FLOW_CORNER=slow FLOW_HOLD_IN=$@.start FLOW_HOLD_OUT=$@.start \
	  $(FLOW_OPENROAD) flow/hold.tcl
	$(FLOW_STAGE) hold_func_fast env FLOW_MODE=func FLOW_CORNER=fast FLOW_HOLD_IN=$@.start FLOW_HOLD_OUT=$@.start \
	  $(FLOW_OPENROAD) flow/hold.tcl
	mv $@.start $@

# Core skew over registers and macro clock pins
$(FLOW_OUT)/skew_cts.json: $(FLOW_OUT)/4_5_hold.odb flow/skew.tcl
	$(FLOW_STAGE) skew_cts env FLOW_SKEW_DB=$(FLOW_OUT)/4_5_hold.odb FLOW_SKEW_JSON=$@ $(FLOW_OPENROAD) flow/skew.tcl

# Global routing on routing views of the macros, with timing repair on the
# routes and antenna repair, then detailed routing
FLOW_ROUTE_VIEW_LIBS_SLOW := $(addprefix $(FLOW_OUT)/route_view/,$(notdir $(filter $(FLOW_SRAM_DIR)/%,$(FLOW_LIBS_SLOW))))
FLOW_ROUTE_VIEW_LIBS_FAST := $(addprefix $(FLOW_OUT)/route_view/,$(notdir $(filter $(FLOW_SRAM_DIR)/%,$(FLOW_LIBS_FAST))))
export FLOW_ROUTE_VIEW_LIBS_SLOW FLOW_ROUTE_VIEW_LIBS_FAST

$(FLOW_OUT)/stamps/route: $(FLOW_OUT)/4_5_hold.odb flow/route_view.py flow/route.tcl flow/hold_pins.tcl flow/balance.tcl flow/route_restore.py flow/macro_diodes.tcl $(FLOW_TREE) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/stamps/route
	@mkdir -p $(FLOW_OUT)/route_view
	for lib in $(filter $(FLOW_SRAM_DIR)/%,$(FLOW_LIBS_SLOW) $(FLOW_LIBS_FAST)); do \
	  sed -e 's/^library(\(.*\))/library(\1_route_view)/' -e 's/^cell(\(.*\))/cell(\1_route_view)/' $$lib \
	    > $(FLOW_OUT)/route_view/$$(basename $$lib); \
	done
	$(FLOW_STAGE) route_view $(FLOW_ODB_PYTHON) flow/route_view.py
	$(FLOW_STAGE) balance env FLOW_ROUTE_BALANCE=1 $(FLOW_OPENROAD) flow/route.tcl
	$(FLOW_STAGE) global_route $(FLOW_OPENROAD) flow/route.tcl
	$(FLOW_STAGE) route_restore $(FLOW_ODB_PYTHON) flow/route_restore.py

$(FLOW_OUT)/stamps/detailed_route: $(FLOW_OUT)/5_1_grt.odb flow/detailed_route.tcl flow/common.tcl flow/settings.tcl FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/stamps/detailed_route
	$(FLOW_STAGE) detailed_route $(FLOW_OPENROAD) flow/detailed_route.tcl

# Timing ECO on the routed, extracted database: repair at the slow and fast
# corners, with shift mode's hold planned at each corner alone, the changed
# nets routed globally on the macros' routing views, then in detail on the
# kit's masters
FLOW_EXTRACT = $(FLOW_OPENROAD) flow/extract.tcl
.PHONY: eco
eco: $(FLOW_OUT)/5_3_eco_4.odb

# One round: $(1) the routed database in, $(2) the round's name, $(3) the database out
define FLOW_ECO_ROUND
	$(FLOW_STAGE) $(2)_extract env FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_EXTRACT_DB=$(1) \
	  FLOW_EXTRACT_SPEF=$(1:.odb=.spef) $(FLOW_EXTRACT)
	rm -f $(FLOW_OUT)/$(2)_plan.tcl
	$(FLOW_STAGE) $(2)_clock env FLOW_LIBS_TYPICAL="$(FLOW_LIBS_TYPICAL)" FLOW_ECO_DB=$(1) \
	  FLOW_ECO_SPEF=$(1:.odb=.spef) FLOW_ECO_PLAN=$(FLOW_OUT)/$(2)_plan.tcl $(FLOW_OPENROAD) flow/eco_clock.tcl
	$(FLOW_STAGE) $(2)_pads_fast env FLOW_CORNER=fast FLOW_ECO_DB=$(1) FLOW_ECO_SPEF=$(1:.odb=.spef) \
	  FLOW_ECO_PADS=$(FLOW_OUT)/$(2)_pads FLOW_ECO_PLAN=$(FLOW_OUT)/$(2)_plan.tcl $(FLOW_OPENROAD) flow/eco_pads.tcl
	$(FLOW_STAGE) $(2)_pads_slow env FLOW_CORNER=slow FLOW_ECO_DB=$(1) FLOW_ECO_SPEF=$(1:.odb=.spef) \
	  FLOW_ECO_PADS=$(FLOW_OUT)/$(2)_pads FLOW_ECO_PLAN=$(FLOW_OUT)/$(2)_plan.tcl $(FLOW_OPENROAD) flow/eco_pads.tcl
	$(FLOW_STAGE) $(2)_shift_fast env FLOW_CORNER=fast FLOW_ECO_DB=$(1) FLOW_ECO_SPEF=$(1:.odb=.spef) \
	  FLOW_ECO_SHIFT=$(FLOW_OUT)/$(2)_shift FLOW_ECO_PLAN=$(FLOW_OUT)/$(2)_plan.tcl $(FLOW_OPENROAD) flow/eco_shift.tcl
	$(FLOW_STAGE) $(2)_shift_slow env FLOW_CORNER=slow FLOW_ECO_DB=$(1) FLOW_ECO_SPEF=$(1:.odb=.spef) \
	  FLOW_ECO_SHIFT=$(FLOW_OUT)/$(2)_shift FLOW_ECO_PLAN=$(FLOW_OUT)/$(2)_plan.tcl $(FLOW_OPENROAD) flow/eco_shift.tcl
	$(FLOW_STAGE) $(2)_view $(FLOW_ODB_PYTHON) flow/eco_view.py $(1) $(FLOW_OUT)/$(2)_in_view.odb
	$(FLOW_STAGE) $(2) env FLOW_ECO_IN=$(FLOW_OUT)/$(2)_in_view.odb FLOW_ECO_SPEF=$(1:.odb=.spef) FLOW_ECO_NAME=$(2) \
	  FLOW_ECO_PLAN=$(FLOW_OUT)/$(2)_plan.tcl FLOW_ECO_OUT=$(FLOW_OUT)/$(2)_view.odb $(FLOW_OPENROAD) flow/eco.tcl
	$(FLOW_STAGE) $(2)_restore $(FLOW_ODB_PYTHON) flow/route_restore.py $(FLOW_OUT)/$(2)_view.odb $(FLOW_OUT)/$(2)_grt.odb
	$(FLOW_STAGE) $(2)_route env FLOW_ECO_IN=$(FLOW_OUT)/$(2)_grt.odb FLOW_ECO_OUT=$(3) FLOW_ECO_NAME=$(2) \
	  $(FLOW_OPENROAD) flow/eco_route.tcl
endef

# Rounds, each from a fresh extraction of the whole routed database
# The first round's session times the nets it makes without extraction: in
# run closing-2 it read +0.051 ns where its extracted result read -0.366 ns
# of setup and -0.092 ns of hold. A second round (trial eco-2) took that to
# -0.296 and +0.032 ns.
FLOW_ECO_FILES := flow/eco_drv.tcl flow/balance.tcl flow/macro_diodes.tcl flow/extract.tcl flow/eco_clock.tcl flow/eco_pads.tcl flow/eco_shift.tcl flow/eco_view.py flow/eco.tcl flow/route_restore.py \
  flow/eco_route.tcl $(FLOW_TREE)

$(FLOW_OUT)/stamps/eco_1: $(FLOW_OUT)/5_2_route.odb $(FLOW_ECO_FILES) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/5_3_eco_1.odb: $(FLOW_OUT)/stamps/eco_1
	$(call FLOW_ECO_ROUND,$(FLOW_OUT)/5_2_route.odb,eco_1,$@)

$(FLOW_OUT)/stamps/eco: $(FLOW_OUT)/5_3_eco_1.odb $(FLOW_ECO_FILES) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/stamps/eco
	$(call FLOW_ECO_ROUND,$(FLOW_OUT)/5_3_eco_1.odb,eco_2,$@)

# A third round, from the second round's database (5_3_eco.odb, whose name
# it kept from when the stage had one round)
# Run closing-5 read +0.024 ns in its second round's session and -0.121 ns
# on that round's extracted wires, 4 endpoints in the lane 0 decoder behind
# size-1 fanout buffers of the placement stage; its first round had read
# +0.052 ns in the session and -0.042 ns extracted. Each round routes the
# changed nets and the wide-rule clock trunks again, so its session cannot
# see all that its routing changes; the next round starts from the
# extraction.
$(FLOW_OUT)/stamps/eco_3: $(FLOW_OUT)/5_3_eco.odb $(FLOW_ECO_FILES) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/5_3_eco_3.odb: $(FLOW_OUT)/stamps/eco_3
	$(call FLOW_ECO_ROUND,$(FLOW_OUT)/5_3_eco.odb,eco_3,$@)

# A fourth round
# Run closing-6's third round took the second round's -0.121 ns to -0.000 ns
# (TNS -0.001 ns) on its extracted wires, at the response pointer's
# registers, where its session had read +0.042 ns.
$(FLOW_OUT)/stamps/eco_4: $(FLOW_OUT)/5_3_eco_3.odb $(FLOW_ECO_FILES) FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/5_3_eco_4.odb: $(FLOW_OUT)/stamps/eco_4
	$(call FLOW_ECO_ROUND,$(FLOW_OUT)/5_3_eco_3.odb,eco_4,$@)

# Fill cells, the final database, DEF and extracted wires
$(FLOW_OUT)/stamps/finish: $(FLOW_OUT)/5_3_eco_4.odb flow/finish.tcl flow/extract.tcl flow/check_opens.py flow/common.tcl flow/settings.tcl FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/stamps/finish
	$(FLOW_STAGE) finish env FLOW_PLATFORM=$(FLOW_PLATFORM) $(FLOW_OPENROAD) flow/finish.tcl
	$(FLOW_STAGE) final_extract env FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_EXTRACT_DB=$@ FLOW_EXTRACT_SPEF=$(FLOW_OUT)/final.spef \
	  $(FLOW_EXTRACT)
	$(FLOW_STAGE) check_opens $(FLOW_PYTHON) flow/check_opens.py $(FLOW_OUT)/final.spef

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef: $(FLOW_OUT)/final.odb

# GDS: the kit's cell layouts merged under the DEF, then the kit's seal ring and own fill
FLOW_KLAYOUT := env FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_MACROS="$(FLOW_MACROS)" klayout -b -r
FLOW_SEALRING := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

# Each step is stamped by its inputs' content, as the stages before it are
# final.def has no recipe of its own, so make does not read its date again
# once finish has rewritten it: in run closing-12 the GDS steps, then
# compared by date, kept the GDS of the database before the ECO change.
$(FLOW_OUT)/stamps/gds: $(FLOW_OUT)/final.def flow/gds.py FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/final_cells.gds: $(FLOW_OUT)/stamps/gds
	$(FLOW_STAGE) gds $(FLOW_KLAYOUT) flow/gds.py

$(FLOW_OUT)/stamps/sealring: $(FLOW_OUT)/final.def FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/sealring.gds: $(FLOW_OUT)/stamps/sealring
	$(FLOW_STAGE) sealring $(FLOW_SEALRING) -rd output=$@ \
	  -rd width=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000}' $(FLOW_OUT)/final.def) \
	  -rd height=$$(awk '/^DIEAREA/ {print ($$8 - $$4) / 1000}' $(FLOW_OUT)/final.def)

$(FLOW_OUT)/stamps/fill: $(FLOW_OUT)/final_cells.gds $(FLOW_OUT)/sealring.gds flow/fill.py FLOW_FORCE
	$(FLOW_STAMP)

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/stamps/fill
	$(FLOW_STAGE) fill $(FLOW_KLAYOUT) flow/fill.py

# Timing of each mode and corner, one corner a session: after repair, after global routing, and final
FLOW_VIEWS := $(foreach mode,func shift mbist,$(foreach corner,slow fast,$(mode)_$(corner)))
FLOW_TIMING = env FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) $(FLOW_OPENROAD) flow/timing.tcl
.PHONY: timing-repair timing-route timing-final
timing-repair: $(foreach view,$(FLOW_VIEWS),$(FLOW_OUT)/sta_4_5_hold_$(view).json)
timing-route: $(foreach view,$(FLOW_VIEWS),$(FLOW_OUT)/sta_5_1_grt_$(view).json) $(FLOW_OUT)/skew_grt.json
timing-final: $(foreach view,$(FLOW_VIEWS),$(FLOW_OUT)/sta_final_$(view).json)

$(FLOW_OUT)/sta_4_5_hold_%.json: $(FLOW_OUT)/4_5_hold.odb flow/timing.tcl $(FLOW_SDC)
	$(FLOW_STAGE) sta_repair_$* env FLOW_TIMING_STAGE=4_5_hold FLOW_PARASITICS=placement $(FLOW_TIMING)

$(FLOW_OUT)/sta_5_1_grt_%.json: $(FLOW_OUT)/5_1_grt.odb flow/timing.tcl $(FLOW_SDC)
	$(FLOW_STAGE) sta_route_$* env FLOW_TIMING_STAGE=5_1_grt FLOW_PARASITICS=global_route $(FLOW_TIMING)

$(FLOW_OUT)/sta_final_%.json: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef flow/timing.tcl $(FLOW_SDC)
	$(FLOW_STAGE) sta_final_$* env FLOW_TIMING_STAGE=final FLOW_PARASITICS=extracted $(FLOW_TIMING)

# Core skew on the global routes' estimate
$(FLOW_OUT)/skew_grt.json: $(FLOW_OUT)/5_1_grt.odb flow/skew.tcl
	$(FLOW_STAGE) skew_grt env FLOW_SKEW_DB=$< FLOW_SKEW_GLOBAL_ROUTE=1 FLOW_SKEW_JSON=$@ $(FLOW_OPENROAD) flow/skew.tcl

# Checks after placement: chains, skew, and their tests on bad inputs
.PHONY: flow-after-check
flow-after-check: $(FLOW_OUT)/4_2_stitch.odb $(FLOW_OUT)/skew_cts.json
	$(FLOW_STAGE) check_chains $(FLOW_ODB_PYTHON) flow/check_chains.py $(FLOW_OUT)/4_2_stitch.odb
	$(FLOW_STAGE) test_after_place $(FLOW_PYTHON) tests/flow/test_after_place.py
