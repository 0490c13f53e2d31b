FLOW_HOME ?= /opt/orfs/flow
KIT = $(FLOW_HOME)/platforms/asap7
# The thread count is part of every stage's inputs, since a stage repeats exactly only at a fixed count. Every
# recorded layout run used 8; a make with another count builds both levels again.
NUM_CORES = 8
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The list goes on the ORFS command line, because the
# platform's settings overwrite a design's own.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
STAGES = floorplan scan tapcell pdn place

.PHONY: all synth place views ci-flow check-floorplan check-floorplan-bad check-floorplan-pdn-pipit_agc check-floorplan-final \
        check-floorplan-top-bad $(STAGES) FORCE
.NOTPARALLEL:
all: place

# synthesis
pipit_fft_RTL = rtl/pipit_pkg.sv $(sort $(wildcard rtl/pipit_fft*.sv rtl/pipit_sram_*.sv)) \
                rtl/pipit_clock_gate.sv rtl/pipit_sync.sv
pipit_agc_RTL = rtl/pipit_pkg.sv $(sort $(filter-out rtl/pipit_pkg.sv rtl/pipit_fft%.sv rtl/pipit_sram_256x128.sv \
                rtl/pipit_sram_2p_64x64.sv rtl/pipit_sram_2p_32x46.sv,$(wildcard rtl/*.sv)))
pipit_fft_SYNTH_INPUTS = $(pipit_fft_RTL) flow/pipit_fft/config.mk flow/scripts/synth_names.tcl constraints/pipit_fft.func.sdc
pipit_agc_SYNTH_INPUTS = $(pipit_agc_RTL) flow/pipit_agc/config.mk flow/scripts/synth_names.tcl constraints/pipit_agc.func.sdc \
                         build/pipit_fft/views/pipit_fft.lef build/pipit_fft/views/pipit_fft_slow.lib

# macros
pipit_fft_KIT_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
pipit_agc_KIT_MACROS = fakeregfile_128x64 fakeram_256x64 fakeram7_64x256
pipit_fft_MACRO_LEFS = $(foreach m,$(pipit_fft_KIT_MACROS),$(KIT)/lef/$(m).lef)
pipit_agc_MACRO_LEFS = $(foreach m,$(pipit_agc_KIT_MACROS),$(KIT)/lef/$(m).lef) build/pipit_fft/views/pipit_fft.lef
pipit_fft_MACRO_LIBS_SLOW = $(foreach m,$(pipit_fft_KIT_MACROS),$(KIT)/lib/NLDM/$(m).lib)
pipit_fft_MACRO_LIBS_FAST = $(pipit_fft_MACRO_LIBS_SLOW)
pipit_fft_MACRO_LIBS_TYPICAL = $(pipit_fft_MACRO_LIBS_SLOW)
pipit_agc_MACRO_LIBS_SLOW = $(foreach m,$(pipit_agc_KIT_MACROS),$(KIT)/lib/NLDM/$(m).lib) build/pipit_fft/views/pipit_fft_slow.lib
pipit_agc_MACRO_LIBS_FAST = $(foreach m,$(pipit_agc_KIT_MACROS),$(KIT)/lib/NLDM/$(m).lib) build/pipit_fft/views/pipit_fft_fast.lib
pipit_agc_MACRO_LIBS_TYPICAL = $(foreach m,$(pipit_agc_KIT_MACROS),$(KIT)/lib/NLDM/$(m).lib) build/pipit_fft/views/pipit_fft_typical.lib

# The partition's timing views are an input of every stage of the top, since a view of the routed partition
# differs from the placed one in its timing alone.
pipit_agc_VIEWS = $(filter build/%,$(pipit_agc_MACRO_LIBS_SLOW) $(pipit_agc_MACRO_LIBS_FAST))

# floorplan
pipit_fft_MACRO_HALO = 1.08
pipit_agc_MACRO_HALO = 1.08

# placement
pipit_fft_MAX_ROUTING_LAYER = M5
pipit_agc_MAX_ROUTING_LAYER = M7
pipit_fft_PLACE_DENSITY = 0.55
pipit_agc_PLACE_DENSITY = 0.6
# the top plans its nets across the partition before the repair of the design rules
pipit_agc_placed_SCRIPT = flow/scripts/place_top.tcl
pipit_agc_place_INPUTS = flow/scripts/place_top.tcl flow/scripts/crossings.tcl flow/scripts/place.tcl

# clock tree: the top, which holds the partition, has a stage script of its own
pipit_fft_cts_INPUTS = flow/scripts/cts.tcl flow/scripts/cts_steps.tcl
pipit_agc_cts_SCRIPT = flow/scripts/cts_top.tcl
pipit_agc_cts_INPUTS = flow/scripts/cts_top.tcl flow/scripts/cts_steps.tcl flow/scripts/crossings.tcl

# global route: the partition repairs timing again with the global route's parasitics, and the top, which holds
# the partition, has a stage script of its own
pipit_fft_GRT_REPAIR = 1
pipit_agc_GRT_REPAIR = 0
pipit_fft_grt_INPUTS = flow/scripts/grt.tcl flow/scripts/routing.tcl flow/scripts/cts_steps.tcl
pipit_agc_grt_SCRIPT = flow/scripts/grt_top.tcl
pipit_agc_grt_INPUTS = flow/scripts/grt_top.tcl flow/scripts/routing.tcl flow/scripts/crossings.tcl

# ECO on the routed database: the last repair keeps 5 ps of setup and hold, since rerouting moved the slack of
# untouched paths by up to 7 ps, and hold inside a block read 4 to 6 ps worse in flat timing
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 5
eco_env = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
# the top mends hold by threshold flavour first, which keeps every cell and wire in place
pipit_agc_eco_SCRIPT = flow/scripts/eco_top.tcl
# The partition routes every signal net again from its guides when its ECO changes one: on trial fft-r8b the
# check rounds of a route among held wires found 11, 8, then 2 or 3 markers at held wires up to the sixth, while
# a whole route of the partition takes about 15 minutes at 8 threads.
pipit_fft_eco_env = ECO_ROUTE_ALL=1 ECO_ROUTE_PASSES=64
pipit_agc_eco_INPUTS = flow/scripts/eco_top.tcl flow/scripts/eco_vt.tcl flow/scripts/cts_steps.tcl flow/scripts/eco_final_hold.tcl

# clock pins: the top moves a port register whose clock arrives far from the mean of them all onto another
# leaf of its tree, on the ECO stage's routes, and its final stage reads that database
pipit_agc_final_SCRIPT = flow/scripts/final_top.tcl
pipit_agc_final_INPUTS = build/pipit_agc/pins.odb flow/scripts/final.tcl flow/scripts/final_top.tcl

# GDS
STD_LEFS = $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STD_GDS = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py
pipit_agc_GDS_INPUTS = build/pipit_fft/final.gds
stage_script = $(patsubst placed,place,$(patsubst stitched,stitch,$(patsubst routed,drt,$(1))))

# environment of the own stages
stage_env = LEVEL=$(1) BUILD_DIR=build/$(1) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
  NETLIST=build/$(1)/synth.v SDC_FILE=constraints/$(1).func.sdc \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" \
  MACRO_LIBS_TYPICAL="$($(1)_MACRO_LIBS_TYPICAL)" \
  MACRO_HALO=$($(1)_MACRO_HALO) MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
  GRT_REPAIR=$($(1)_GRT_REPAIR)

# A stage reruns when the hash of its inputs and settings changes, whatever the files' dates say.
define hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_rules
build/$(1)/synth.hash: FORCE
	$$(call hash,$$($(1)_SYNTH_INPUTS),$(DONT_USE_CELLS) $$($(1)_MACRO_LEFS))

build/$(1)/synth.v: $$(filter build/%,$$($(1)_SYNTH_INPUTS)) build/$(1)/synth.hash
	rm -rf build/$(1)/orfs
	$$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk NUM_CORES=$(NUM_CORES) \
	  "DONT_USE_CELLS=$(DONT_USE_CELLS)" synth > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@

build/$(1)/floorplan.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/synth.v constraints/$(1).func.sdc flow/scripts/load.tcl flow/scripts/floorplan.tcl \
	  flow/$(1)/floorplan.tcl $$($(1)_MACRO_LEFS),$$(call stage_env,$(1)))
build/$(1)/scan.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/floorplan.odb flow/scripts/scan.tcl,$$(call stage_env,$(1)))
build/$(1)/tapcell.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/scan.odb flow/scripts/tapcell.tcl,$$(call stage_env,$(1)))
build/$(1)/pdn.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/tapcell.odb flow/scripts/pdn.tcl flow/$(1)/pdn.tcl $$(wildcard flow/$(1)/stations.tcl flow/$(1)/bus_plan.tcl),$$(call stage_env,$(1)))
build/$(1)/place.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/pdn.odb $$(or $$($(1)_place_INPUTS),flow/scripts/place.tcl),$$(call stage_env,$(1)))
build/$(1)/stitch.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/placed.odb flow/scripts/stitch.tcl,$$(call stage_env,$(1)))
build/$(1)/cts.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/stitched.odb $$($(1)_cts_INPUTS),$$(call stage_env,$(1)))
build/$(1)/grt.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/cts.odb $$($(1)_grt_INPUTS),$$(call stage_env,$(1)))
build/$(1)/drt.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/grt.odb flow/scripts/drt.tcl,$$(call stage_env,$(1)))
build/$(1)/eco.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) build/$(1)/routed.odb build/$(1)/reports/route_drc.rpt flow/scripts/extract.tcl flow/scripts/routing.tcl \
	  flow/scripts/eco.tcl flow/scripts/eco_hold.tcl flow/scripts/eco_check.tcl $$($(1)_eco_INPUTS),$$(call stage_env,$(1)) $(eco_env) $$($(1)_eco_env))
build/$(1)/final.hash: FORCE
	$$(call hash,$$($(1)_VIEWS) $$(or $$($(1)_final_INPUTS),build/$(1)/eco.odb flow/scripts/final.tcl),$$(call stage_env,$(1)))

# the previous stage comes first, so that the hash reads its fresh output
build/$(1)/floorplan.odb: build/$(1)/synth.v build/$(1)/floorplan.hash
build/$(1)/scan.odb: build/$(1)/floorplan.odb build/$(1)/scan.hash
build/$(1)/tapcell.odb: build/$(1)/scan.odb build/$(1)/tapcell.hash
build/$(1)/pdn.odb: build/$(1)/tapcell.odb build/$(1)/pdn.hash
build/$(1)/placed.odb: build/$(1)/pdn.odb build/$(1)/place.hash
build/$(1)/stitched.odb: build/$(1)/placed.odb build/$(1)/stitch.hash
build/$(1)/cts.odb: build/$(1)/stitched.odb build/$(1)/cts.hash
build/$(1)/grt.odb: build/$(1)/cts.odb build/$(1)/grt.hash
build/$(1)/routed.odb: build/$(1)/grt.odb build/$(1)/drt.hash
build/$(1)/eco.odb: build/$(1)/routed.odb build/$(1)/eco.hash
build/$(1)/final.odb: build/$(1)/eco.odb build/$(1)/final.hash
build/$(1)/final.spef build/$(1)/final.v build/$(1)/final.def: build/$(1)/final.odb

build/$(1)/floorplan.odb build/$(1)/scan.odb build/$(1)/tapcell.odb build/$(1)/pdn.odb build/$(1)/placed.odb \
build/$(1)/stitched.odb build/$(1)/cts.odb build/$(1)/grt.odb build/$(1)/routed.odb build/$(1)/final.odb:
	$$(call stage_env,$(1)) $(OPENROAD) $$(or $$($(1)_$$(basename $$(@F))_SCRIPT),flow/scripts/$$(call stage_script,$$(basename $$(@F))).tcl) \
	  > build/$(1)/$$(basename $$(@F)).log 2>&1 || { tail -20 build/$(1)/$$(basename $$(@F)).log; exit 1; }

# ECO: the routed database's parasitics come from a session of their own, which never writes the database
build/$(1)/eco.odb:
	$$(call stage_env,$(1)) $(OPENROAD) flow/scripts/extract.tcl > build/$(1)/extract.log 2>&1 \
	  || { tail -20 build/$(1)/extract.log; exit 1; }
	$$(call stage_env,$(1)) $(eco_env) $$($(1)_eco_env) $(OPENROAD) $$(or $$($(1)_eco_SCRIPT),flow/scripts/eco.tcl) > build/$(1)/eco.log 2>&1 \
	  || { tail -20 build/$(1)/eco.log; exit 1; }

# GDS from the final DEF; the layer file names its LEFs from the DEF's folder, or the GDS loses its vias
build/$(1)/final.gds: build/$(1)/final.odb $$($(1)_GDS_INPUTS)
	$(KLAYOUT_TECH) --template $(KIT)/KLayout/asap7.lyt --output build/$(1)/klayout.lyt \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(STD_LEFS) $$(abspath $$($(1)_MACRO_LEFS)) \
	  --reference-dir $$(abspath build/$(1)) > build/$(1)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(STD_GDS) $$($(1)_GDS_INPUTS)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }

build/$(1)/reports/place_summary.txt: build/$(1)/placed.odb flow/scripts/report.tcl
	$$(call stage_env,$(1)) $(OPENROAD) flow/scripts/report.tcl > build/$(1)/report.log 2>&1 || { tail -20 build/$(1)/report.log; exit 1; }

build/$(1)/placed.png: build/$(1)/placed.odb flow/scripts/picture.py
	PICTURE_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $$(abspath $$($(1)_MACRO_LEFS))" PICTURE_DEF=build/$(1)/placed.def PICTURE_PNG=$$@ klayout -zz -r flow/scripts/picture.py

synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
scan-$(1): build/$(1)/scan.odb
tapcell-$(1): build/$(1)/tapcell.odb
pdn-$(1): build/$(1)/pdn.odb
place-$(1): build/$(1)/placed.odb build/$(1)/placed.png build/$(1)/reports/place_summary.txt
stitch-$(1): build/$(1)/stitched.odb
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/routed.odb
eco-$(1): build/$(1)/eco.odb
final-$(1): build/$(1)/final.odb build/$(1)/final.gds
.PHONY: synth-$(1) floorplan-$(1) scan-$(1) tapcell-$(1) pdn-$(1) place-$(1) stitch-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) \
        final-$(1)
endef
$(foreach level,pipit_fft pipit_agc,$(eval $(call level_rules,$(level))))

# the top's clock-pin stage, between its ECO and final stages
build/pipit_agc/pins.hash: FORCE
	$(call hash,$(pipit_agc_VIEWS) build/pipit_agc/eco.odb build/pipit_agc/eco.spef flow/scripts/clock_pins.tcl \
	  flow/scripts/routing.tcl,$(call stage_env,pipit_agc))
build/pipit_agc/pins.odb: build/pipit_agc/eco.odb build/pipit_agc/pins.hash
	$(call stage_env,pipit_agc) $(OPENROAD) flow/scripts/clock_pins.tcl > build/pipit_agc/pins.log 2>&1 \
	  || { tail -20 build/pipit_agc/pins.log; exit 1; }
build/pipit_agc/final.hash: build/pipit_agc/pins.odb

include flow/stitch.mk

synth: synth-pipit_fft synth-pipit_agc
place: place-pipit_fft place-pipit_agc
$(foreach stage,$(STAGES),$(eval $(stage): $(stage)-pipit_fft $(stage)-pipit_agc))

# partition views for the top, one session a corner
PIPIT_FFT_VIEWS = build/pipit_fft/views/pipit_fft.lef build/pipit_fft/views/pipit_fft_slow.lib \
                  build/pipit_fft/views/pipit_fft_typical.lib build/pipit_fft/views/pipit_fft_fast.lib
# The views come from the routed partition. Continuous integration takes them from the placed one
# (VIEW_STAGE=placed), so that the top can be synthesized without routing the partition.
VIEW_STAGE = final
VIEW_SOURCE = $(if $(filter final,$(VIEW_STAGE)),build/pipit_fft/final.odb build/pipit_fft/final.spef,build/pipit_fft/placed.odb)
build/pipit_fft/views.hash: FORCE
	$(call hash,$(VIEW_SOURCE) flow/scripts/views.tcl constraints/pipit_fft.func.sdc,$(VIEW_STAGE) $(call stage_env,pipit_fft))
$(PIPIT_FFT_VIEWS) &: $(firstword $(VIEW_SOURCE)) build/pipit_fft/views.hash
	mkdir -p build/pipit_fft/views
	for corner in slow typical fast; do \
	  $(call stage_env,pipit_fft) VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/scripts/views.tcl \
	    > build/pipit_fft/views_$$corner.log 2>&1 || { tail -20 build/pipit_fft/views_$$corner.log; exit 1; }; \
	done
views: $(PIPIT_FFT_VIEWS)

# hand-off views of each level from its routed database, in build/LEVEL/handoff: the GDS with fill (the top's
# merged with the partition's), the LEF abstract, the Liberty model of each mode at SS, TT and FF (each in a
# session of its own, without the driving cell), the SDC of each mode with every value resolved, the netlist
# without fill, decap and tap cells, the SPEF (the kit's extraction rules have one corner, so one file serves all
# three), and the model's comparison with the netlist and SPEF at SS (scripts/compare_model.tcl)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
define handoff_rules
$(1)_HANDOFF = $$(addprefix build/$(1)/handoff/,$(1).gds $(1).lef $(1).v $(1).spef model_compare.rpt \
  $$(foreach mode,$(HANDOFF_MODES),$(1)_$$(mode).sdc $$(foreach corner,$(HANDOFF_CORNERS),$(1)_$$(mode)_$$(corner).lib)))
build/$(1)/handoff.hash: FORCE
	$$(call hash,build/$(1)/final.odb build/$(1)/final.spef build/$(1)/final.gds flow/scripts/views.tcl \
	  flow/scripts/handoff_sdc.tcl flow/scripts/handoff_netlist.tcl scripts/compare_model.tcl \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc,$$(call stage_env,$(1)))
$$($(1)_HANDOFF) &: build/$(1)/final.odb build/$(1)/final.gds build/$(1)/handoff.hash
	rm -rf build/$(1)/handoff
	mkdir -p build/$(1)/handoff
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $$(call stage_env,$(1)) SDC_FILE=constraints/$(1).$$$$mode.sdc VIEW_MODE=$$$$mode VIEW_CORNER=$$$$corner \
	    VIEW_DIR=build/$(1)/handoff VIEW_STAGE=final $(OPENROAD) flow/scripts/views.tcl \
	    > build/$(1)/handoff/views_$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -20 build/$(1)/handoff/views_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	for mode in $(HANDOFF_MODES); do \
	  $$(call stage_env,$(1)) HANDOFF_MODE=$$$$mode HANDOFF_DIR=build/$(1)/handoff $(OPENROAD) flow/scripts/handoff_sdc.tcl \
	    > build/$(1)/handoff/sdc_$$$$mode.log 2>&1 || { tail -20 build/$(1)/handoff/sdc_$$$$mode.log; exit 1; }; \
	done
	$$(call stage_env,$(1)) HANDOFF_DIR=build/$(1)/handoff $(OPENROAD) flow/scripts/handoff_netlist.tcl \
	  > build/$(1)/handoff/netlist.log 2>&1 || { tail -20 build/$(1)/handoff/netlist.log; exit 1; }
	cp build/$(1)/final.gds build/$(1)/handoff/$(1).gds
	cp build/$(1)/final.spef build/$(1)/handoff/$(1).spef
	for side in netlist model; do \
	  FLOW_HOME=$(FLOW_HOME) COMPARE_LEVEL=$(1) COMPARE_DIR=build/$(1)/handoff COMPARE_SIDE=$$$$side \
	    COMPARE_NETLIST=build/$(1)/handoff/$(1).v COMPARE_SPEF=build/$(1)/final.spef \
	    COMPARE_SDC=build/$(1)/handoff/$(1)_func.sdc COMPARE_MODEL=build/$(1)/handoff/$(1)_func_slow.lib \
	    COMPARE_MACRO_LIBS="$$($(1)_MACRO_LIBS_SLOW)" \
	    timeout 1800 sta -no_init -no_splash -exit -threads 3 scripts/compare_model.tcl \
	    > build/$(1)/handoff/compare_$$$$side.log 2>&1 || { tail -20 build/$(1)/handoff/compare_$$$$side.log; exit 1; }; \
	done
	grep "^compare-model" build/$(1)/handoff/compare_model.log
handoff-$(1): final-$(1) $$($(1)_HANDOFF)
.PHONY: handoff-$(1)
endef
$(foreach level,pipit_fft pipit_agc,$(eval $(call handoff_rules,$(level))))
handoff: handoff-pipit_fft handoff-pipit_agc
.PHONY: handoff

# checks
include scripts/checks.mk
include scripts/bus_plan.mk
print-env-%:
	@echo 'export $(call stage_env,$*)'

ci-flow:
	scripts/ci_flow.sh

check-floorplan: check-floorplan-pipit_fft

check-floorplan-%: build/%/placed.odb
	$(call stage_env,$*) $(OPENROAD) scripts/check_floorplan.tcl

# the top before placement, on its power grid database: settings, macros, pins, supplies, scan flops and the
# keep-outs of the station columns
check-floorplan-pdn-pipit_agc: build/pipit_agc/pdn.odb
	$(call stage_env,pipit_agc) CHECK_ODB=$< CHECK_STAGE=pdn $(OPENROAD) scripts/check_floorplan.tcl

# both levels on their final databases; the top counts the partition's final cells in its utilization
check-floorplan-final: $(CHECK_FFT_ODB) $(CHECK_AGC_ODB)
	status=0; \
	$(call stage_env,pipit_fft) CHECK_ODB=$(CHECK_FFT_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(call stage_env,pipit_agc) CHECK_ODB=$(CHECK_AGC_ODB) CHECK_PARTITION_ODB=$(CHECK_FFT_ODB) $(CHECK_OPENROAD) \
	  scripts/check_floorplan.tcl || status=1; \
	exit $$status

# a placed partition with a turned macro, a flop that is not a scan flop and a pin on the wrong edge;
# the check must fail on it and name all three
check-floorplan-bad: build/pipit_fft/placed.odb
	mkdir -p build/flow/floorplan_bad
	$(call stage_env,pipit_fft) $(OPENROAD) tests/cases/floorplan_bad/make_bad.tcl > build/flow/floorplan_bad.log 2>&1
	! $(call stage_env,pipit_fft) CHECK_ODB=build/flow/floorplan_bad/placed.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > build/flow/floorplan_bad/check.log 2>&1
	grep "^FAIL" build/flow/floorplan_bad/check.log
	grep -q "^FAIL macro .* is turned R180" build/flow/floorplan_bad/check.log
	grep -q "^FAIL flop .* is not a scan flop" build/flow/floorplan_bad/check.log
	grep -q "^FAIL pin fft_in_start is not on the left edge" build/flow/floorplan_bad/check.log

# the top before placement with its dout pins on the north edge, a history macro turned R180, an accumulator
# mirrored and the routing layers raised to M8; the check must fail on it and name all four
check-floorplan-top-bad: build/pipit_agc/pdn.odb
	mkdir -p build/flow/floorplan_top_bad
	$(call stage_env,pipit_agc) BAD_SOURCE=$< BAD_ODB=build/flow/floorplan_top_bad/pdn.odb $(OPENROAD) \
	  tests/cases/floorplan_top_bad/make_bad.tcl > build/flow/floorplan_top_bad/make_bad.log 2>&1
	! $(call stage_env,pipit_agc) MAX_ROUTING_LAYER=M8 CHECK_ODB=build/flow/floorplan_top_bad/pdn.odb CHECK_STAGE=pdn \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/flow/floorplan_top_bad/check.log 2>&1
	grep "^FAIL" build/flow/floorplan_top_bad/check.log | grep -v "^FAIL pin dout_"
	test "$$(grep -c '^FAIL pin dout_.* is not on the right edge' build/flow/floorplan_top_bad/check.log)" = 257
	grep -q "^FAIL layers: the flow routes up to M8, the plan to M7" build/flow/floorplan_top_bad/check.log
	grep -q "^FAIL macro .* is turned R180" build/flow/floorplan_top_bad/check.log
	grep -q "^FAIL macro .* has its pins on its east side, away from the accumulator channel" build/flow/floorplan_top_bad/check.log

# continuous integration: testbench, mutants, the partition through placement and the early checks
ci:
	scripts/ci.sh
.PHONY: ci

# sign-off of a level, once its layout is built. The run is redone when the sources that it reads, the level's
# configuration or rows in the pending list, or its build outputs change, and the top's also when the
# partition's is. The stamp keeps the verdict, so that a failed run still counts as one.
SIGNOFF_FLAGS = --record
SIGNOFF_JOBS = $(NUM_CORES)
signoff_inputs_pipit_fft = build/pipit_fft/synth.v build/pipit_fft/final.odb build/pipit_fft/final.gds
signoff_inputs_pipit_agc = build/pipit_agc/synth.v build/pipit_agc/final.odb build/pipit_agc/final.gds \
                           $(PIPIT_FFT_VIEWS) build/pipit_fft/final.gds build/signoff_pipit_fft.verdict
build/signoff_%.hash: FORCE
	@{ echo '$(SIGNOFF_FLAGS)'; \
	   git ls-files -z rtl tb model tests designs constraints signoff/$*.toml signoff/$*.limits.toml | xargs -0 sha256sum; \
	   grep '^$*:' signoff/pending; sha256sum $(signoff_inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
build/signoff_pipit_fft.verdict: build/pipit_fft/final.odb build/pipit_fft/final.gds build/signoff_pipit_fft.hash
build/signoff_pipit_agc.verdict: build/pipit_agc/final.odb build/pipit_agc/final.gds build/signoff_pipit_fft.verdict \
                                 build/signoff_pipit_agc.hash
build/signoff_%.verdict:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$*.log 2>&1; \
	  tail -n 1 build/signoff_$*.log | tee $@; \
	  grep -q "^SIGNOFF \(PASS\|OPEN\|FAIL\)" $@ || rm $@
signoff-%: build/signoff_%.verdict
	@grep -q "^SIGNOFF \(PASS\|OPEN\)" $<

# sign-off: both levels to GDS, the command at each level, then the project's own checks; every step runs,
# and the target fails if any failed
SIGNOFF_CHECKS = check-scan-shift check-four-state check-slvt check-utilization check-flat-timing check-bus-plan \
                 check-floorplan-final
signoff:
	$(MAKE) final-pipit_fft
	$(MAKE) views
	$(MAKE) final-pipit_agc
	$(MAKE) handoff
	status=0; \
	for level in pipit_fft pipit_agc; do \
	  $(MAKE) signoff-$$level || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check > build/$$check.log 2>&1 || { status=1; echo "$$check failed, see build/$$check.log"; }; \
	done; \
	$(MAKE) check-four-state FOUR_STATE_VIEW=gate > build/check-four-state-gate.log 2>&1 || { status=1; echo "check-four-state on the netlists failed"; }; \
	exit $$status
.PHONY: signoff
