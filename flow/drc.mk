# Colfax-L2C layout rule checks on clips
# Use with the flow's own settings: make -f flow/flow.mk -f flow/drc.mk <target>

DRC_OUT ?= build/drc
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_CLIP := $(DRC_PYTHON) flow/drc_clip.py --threads $(FLOW_THREADS)
DRC_STAGE := flow/run_stage.sh $(DRC_OUT)
DRC_CASES := tests/cases/drc
DRC_ANTENNA := $(DRC_PYTHON) flow/antenna_strict.py --threads $(FLOW_THREADS)
DRC_ANTENNA_CASES := tests/cases/antenna

.PHONY: drc-joints drc-fill drc-density drc-clip drc-test check-antenna-strict check-antenna-strict-test

# Inputs are taken as they are, so that no flow stage is rerun for a check
DRC_PDN_IN ?= $(FLOW_OUT)/2_4_scan.odb
DRC_CELLS ?= $(FLOW_OUT)/final_cells.gds
DRC_SEAL ?= $(FLOW_OUT)/sealring.gds
DRC_FINAL ?= $(FLOW_OUT)/final.gds

# Pad joints: the power grid stage on a copy of its input, streamed out, checked around each joint
drc-joints:
	@test -f $(DRC_PDN_IN) || { echo "drc: missing $(DRC_PDN_IN)"; exit 1; }
	@mkdir -p $(DRC_OUT)/joints
	cp $(DRC_PDN_IN) $(DRC_OUT)/joints/2_4_scan.odb
	$(DRC_STAGE) drc_pdn env FLOW_OUT=$(DRC_OUT)/joints $(FLOW_OPENROAD) flow/pdn.tcl
	cp $(DRC_OUT)/logs/drc_pdn.log $(DRC_OUT)/joints/pdn.log
	printf 'read_db %s\nwrite_def %s\n' $(DRC_OUT)/joints/floorplan.odb $(DRC_OUT)/joints/floorplan.def > $(DRC_OUT)/joints/def.tcl
	$(DRC_STAGE) drc_def $(FLOW_OPENROAD) $(DRC_OUT)/joints/def.tcl
	$(DRC_STAGE) drc_gds env FLOW_GDS_DEF=$(DRC_OUT)/joints/floorplan.def FLOW_GDS_OUT=$(DRC_OUT)/joints/floorplan.gds \
	  $(FLOW_KLAYOUT) flow/gds.py
	$(DRC_CLIP) $(DRC_OUT)/joints/floorplan.gds --out $(DRC_OUT)/joints/check --joints-log $(DRC_OUT)/joints/pdn.log \
	  --rules TV2.a,TV2.b,TV2.c,TV2.d,TM1.a,TM1.b,TM2.a,TM2.b,TM2.bR,Slt.c.TM1,Slt.c.TM2

# Fill: the fill stage on a clip of the cell layout, checked in the same window
# The window should hold free ground, rows and part of a macro, as this one
# does in the floorplan of run final-2.
DRC_FILL_WINDOW ?= 2100 1500 2400 1900
drc-fill:
	@for file in $(DRC_CELLS) $(DRC_SEAL); do test -f $$file || { echo "drc: missing $$file"; exit 1; }; done
	$(DRC_PYTHON) flow/drc_clip.py $(DRC_CELLS) --cells --window $(DRC_FILL_WINDOW) --margin 20 \
	  --out $(DRC_OUT)/fill/cells
	$(DRC_STAGE) drc_fill env FLOW_FILL_IN=$(DRC_OUT)/fill/cells/clip.gds FLOW_FILL_OUT=$(DRC_OUT)/fill/filled.gds \
	  FLOW_FILL_SEAL=$(DRC_SEAL) FLOW_FILL_WINDOW="$(DRC_FILL_WINDOW)" $(FLOW_KLAYOUT) flow/fill.py
	$(DRC_CLIP) $(DRC_OUT)/fill/filled.gds --out $(DRC_OUT)/fill/check --window $(DRC_FILL_WINDOW) --margin 0 \
	  --rules GFil.j,GFil.a,GFil.b,GFil.c,GFil.d,AFil.a,AFil.b,AFil.c,AFil.c1,M5.b,M5Fil.a1,M5Fil.b,M5Fil.c,M5Fil.d

# Density of every 800 um window of the final layout
drc-density:
	@test -f $(DRC_FINAL) || { echo "drc: missing $(DRC_FINAL)"; exit 1; }
	$(DRC_PYTHON) flow/fill_density.py $(DRC_FINAL) --layers Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5

# Any rules in any windows of a layout: DRC_GDS, DRC_WINDOW (x0 y0 x1 y1 in um) and DRC_RULES
drc-clip:
	$(DRC_CLIP) $(DRC_GDS) --out $(DRC_OUT)/clip --window $(DRC_WINDOW) --rules $(DRC_RULES)

# The checks themselves, on drawn cases that must fail and on their fixed forms
drc-test:
	$(DRC_CLIP) $(DRC_CASES)/joint_wide.txt --out $(DRC_OUT)/test/joint_wide --expect markers --rules Slt.c.TM1,Slt.c.TM2
	$(DRC_CLIP) $(DRC_CASES)/joint_fingers.txt --out $(DRC_OUT)/test/joint_fingers --rules Slt.c.TM1,Slt.c.TM2
	$(DRC_CLIP) $(DRC_CASES)/via_crowded.txt --out $(DRC_OUT)/test/via_crowded --expect markers --rules TV2.a,TV2.b
	$(DRC_CLIP) $(DRC_CASES)/via_clear.txt --out $(DRC_OUT)/test/via_clear --rules TV2.a,TV2.b,TV2.c,TV2.d
	$(DRC_CLIP) $(DRC_CASES)/fill_end_cap.txt --out $(DRC_OUT)/test/fill_end_cap --expect markers --rules GFil.j
	$(DRC_CLIP) $(DRC_CASES)/fill_crossing.txt --out $(DRC_OUT)/test/fill_crossing --rules GFil.j,GFil.c
	$(DRC_CLIP) $(DRC_CASES)/nwell_notch.txt --out $(DRC_OUT)/test/nwell_notch --expect markers --rules NW.b

# Antenna ratios of the final layout, macros included, a diode counted only from the metal that joins it
check-antenna-strict:
	$(DRC_ANTENNA) $(DRC_FINAL) --out $(DRC_OUT)/antenna_strict

# The strict antenna check on drawn cases, with the kit's deck beside it on two of them
check-antenna-strict-test:
	$(DRC_ANTENNA) $(DRC_ANTENNA_CASES)/diode_on_metal4.txt --out $(DRC_OUT)/antenna_test/diode_on_metal4 --expect fail
	$(DRC_ANTENNA) $(DRC_ANTENNA_CASES)/diode_on_metal4.txt --out $(DRC_OUT)/antenna_test/diode_on_metal4_kit --deck kit
	$(DRC_ANTENNA) $(DRC_ANTENNA_CASES)/diode_on_metal2.txt --out $(DRC_OUT)/antenna_test/diode_on_metal2
	$(DRC_ANTENNA) $(DRC_ANTENNA_CASES)/no_diode.txt --out $(DRC_OUT)/antenna_test/no_diode --expect fail
	$(DRC_ANTENNA) $(DRC_ANTENNA_CASES)/no_diode.txt --out $(DRC_OUT)/antenna_test/no_diode_kit --deck kit --expect fail
	$(DRC_ANTENNA) $(DRC_ANTENNA_CASES)/near_limit.txt --out $(DRC_OUT)/antenna_test/near_limit
