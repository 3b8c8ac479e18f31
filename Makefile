PYTHON ?= python3
YOSYS ?= yosys
# Results repeat exactly at a given thread count, so it is set here for every stage.
# THREADS_tone_channel or THREADS_cotdr, where given, pins one level's count apart
# (flow/common.tcl).
THREADS ?= 4
export THREADS
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

LEVELS := tone_channel cotdr
PERIOD_PS := 7352

# input stamps
# A stage depends on a stamp under build/inputs that holds the hashes of its committed
# inputs instead of on the files themselves. The stamp is rewritten while make reads
# this file, and only when a hash or the list changes, so new dates from a checkout or a
# touch rerun nothing, and make -n and make -q give the same answer as make.
stamp = $(shell sh scripts/stamp_inputs.sh build/inputs/$(1).sha256 $(2))$(if $(filter 0,$(.SHELLSTATUS)),,$(error cannot stamp the inputs of $(1)))

# kit files that the flow and the checks read
# They are hashed too, because the installed kit carries the date 1970 on all its files,
# so a new revision would look no newer than any result. A change to any of them reruns
# everything from synthesis.
kit := $(PDK_ROOT)/ihp-sg13g2
kit_files := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(kit)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(addprefix $(kit)/libs.ref/sg13g2_stdcell/,lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef gds/sg13g2_stdcell.gds verilog/sg13g2_stdcell.v verilog/sg13g2_udp.v) \
  $(wildcard $(foreach view,lib lef gds verilog,$(kit)/libs.ref/sg13g2_sram/$(view)/RM_IHPSG13_1P_256x*_c2_bm_bist*)) \
  $(kit)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(addprefix $(kit)/libs.tech/klayout/tech/,sg13g2.lyt sg13g2.map drc/rule_decks/layers_def.drc drc/rule_decks/sg13g2_tech_default.json) \
  $(kit)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: place
place: tone_channel_place cotdr_place

# rtl of each level, from its design description where one exists
tone_channel_design := designs/tone_channel.json
cotdr_design := design.json
tone_channel_rtl_dirs := rtl/common rtl/tone
cotdr_rtl_dirs := rtl/common rtl/tone rtl/top
rtl_files = $(if $(wildcard $($(1)_design)),$(shell $(PYTHON) scripts/design_files.py $($(1)_design)),$(foreach dir,$($(1)_rtl_dirs),$(wildcard $(dir)/*.sv)))

# the top keeps the partition as a hardened block
tone_channel_blackboxes :=
cotdr_blackboxes := tone_channel

common_scripts = flow/common.tcl flow/rc.tcl flow/$(1)/settings.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

define stages
build/$(1)/1_synth.v: $(call stamp,$(1)/1_synth,$(call rtl_files,$(1)) flow/synth.tcl flow/synth.abc $(kit_files))
	mkdir -p build/$(1)/logs
	TOP=$(1) OUT=build/$(1) PERIOD_PS=$(PERIOD_PS) BLACKBOXES="$($(1)_blackboxes)" \
	  VERILOG_FILES="$(call rtl_files,$(1))" \
	  $(YOSYS) -q -c flow/synth.tcl -l build/$(1)/logs/1_synth.log
	tail -n 60 build/$(1)/synth_stat.txt

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v $(call stamp,$(1)/2_floorplan,flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $(call common_scripts,$(1)))
	LEVEL=$(1) $(OPENROAD) flow/$(1)/floorplan.tcl > build/$(1)/logs/2_floorplan.log 2>&1 || (tail -n 20 build/$(1)/logs/2_floorplan.log; exit 1)
	cat build/$(1)/floorplan.rpt

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb $(call stamp,$(1)/3_pdn,flow/$(1)/pdn.tcl $(call common_scripts,$(1)))
	LEVEL=$(1) $(OPENROAD) flow/$(1)/pdn.tcl > build/$(1)/logs/3_pdn.log 2>&1 || (tail -n 20 build/$(1)/logs/3_pdn.log; exit 1)

build/$(1)/4_place.odb: build/$(1)/3_pdn.odb $(call stamp,$(1)/4_place,flow/place.tcl flow/scan_chains.tcl flow/$(1)/pins.tcl $(call common_scripts,$(1)))
	LEVEL=$(1) $(OPENROAD) flow/place.tcl > build/$(1)/logs/4_place.log 2>&1 || (tail -n 20 build/$(1)/logs/4_place.log; exit 1)
	cat build/$(1)/4_place.rpt

# constraints, placement, macros and supplies, in each mode
build/$(1)/4_place.checked: build/$(1)/4_place.odb $(call stamp,$(1)/4_place_check,flow/check.tcl)
	for mode in func shift; do \
	  LEVEL=$(1) MODE=$$$$mode CHECKPOINT=build/$(1)/4_place.odb $(OPENROAD) flow/check.tcl \
	    > build/$(1)/logs/4_check_$$$$mode.log 2>&1 || { tail -n 30 build/$(1)/logs/4_check_$$$$mode.log; exit 1; }; \
	done
	touch $$@

.PHONY: $(1)_synth $(1)_floorplan $(1)_pdn $(1)_place
$(1)_synth: build/$(1)/1_synth.v
$(1)_floorplan: build/$(1)/2_floorplan.odb
$(1)_pdn: build/$(1)/3_pdn.odb
$(1)_place: build/$(1)/4_place.checked
endef
$(foreach level,$(LEVELS),$(eval $(call stages,$(level))))

# back end: clock tree, one repair session per mode, global and detailed route, fill
# and stream, then the flow's own timing reports of each mode
backend_scripts = flow/common.tcl flow/rc.tcl flow/timing.tcl flow/$(1)/settings.tcl flow/$(1)/backend.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
run_stage = $(2) LEVEL=$(1) $(OPENROAD) $(3) > build/$(1)/logs/$(4).log 2>&1 || { tail -n 30 build/$(1)/logs/$(4).log; exit 1; }

# Rounds of timing repair on the routed database, each on parasitics extracted from
# the round before: the databases of the rounds before the last, which writes
# 6_3_eco. The top repairs in three. Its second and third rounds of signoff-clean-9,
# trial Y and signoff-clean-10 (runs/2026-12-28-views.rst) repaired on estimates as
# the first does and ended below their start; the rounds after the first now repair
# on the extraction alone (flow/cotdr/backend.tcl, routed repair). On signoff-clean-18's
# routed top, the second round ended at -0.227 ns (trial x3 of signoff-clean-19) and a
# third on its extraction at +0.117 ns (trial x4 of signoff-clean-20).
eco_rounds_tone_channel :=
eco_rounds_cotdr := 6_3_eco_1 6_3_eco_2

# Sessions of the global-route stage. A level that repairs there (grt_repair in its
# backend settings) takes two, the first with buffering.
grt_sessions_tone_channel := 1
grt_sessions_cotdr := 2

define backend
build/$(1)/5_1_cts.odb: build/$(1)/4_place.checked $(call stamp,$(1)/5_1_cts,flow/cts.tcl $(wildcard flow/$(1)/clock_trunk.tcl) $(call backend_scripts,$(1)))
	$(call run_stage,$(1),,flow/cts.tcl,5_1_cts)

build/$(1)/5_2_cts.odb: build/$(1)/5_1_cts.odb $(call stamp,$(1)/5_2_cts,flow/cts_repair.tcl $(wildcard flow/$(1)/clock_balance.tcl))
	$(call run_stage,$(1),MODE=func,flow/cts_repair.tcl,5_2_cts_func)

build/$(1)/5_cts.odb: build/$(1)/5_2_cts.odb
	$(call run_stage,$(1),MODE=shift,flow/cts_repair.tcl,5_2_cts_shift)

build/$(1)/6_1_grt.odb: build/$(1)/5_cts.odb $(call stamp,$(1)/6_1_grt,flow/grt.tcl)
	$(if $(filter 2,$(grt_sessions_$(1))),$(call run_stage,$(1),GRT_PASS=buffer,flow/grt.tcl,6_1_grt_buffer))
	$(call run_stage,$(1),,flow/grt.tcl,6_1_grt)
	for mode in func shift; do \
	  $(call run_stage,$(1),MODE=$$$$mode STAGE=6_1_grt,flow/report.tcl,6_1_grt_report_$$$$mode); \
	done

build/$(1)/6_2_route.odb: build/$(1)/6_1_grt.odb $(call stamp,$(1)/6_2_route,flow/drt.tcl)
	$(call run_stage,$(1),,flow/drt.tcl,6_2_route)

build/$(1)/6_3_eco.odb: build/$(1)/6_2_route.odb $(call stamp,$(1)/6_3_eco,flow/eco.tcl flow/extract.tcl $(wildcard flow/$(1)/eco.tcl))
	$(call run_stage,$(1),CHECKPOINT=build/$(1)/6_2_route.odb SPEF=build/$(1)/6_2_route.spef,flow/extract.tcl,6_3_extract)
	in=6_2_route; for out in $(eco_rounds_$(1)) 6_3_eco; do \
	  $(call run_stage,$(1),ECO_IN=$$$$in ECO_OUT=$$$$out,flow/eco.tcl,$$$$out); \
	  if [ $$$$out != 6_3_eco ]; then \
	    $(call run_stage,$(1),CHECKPOINT=build/$(1)/$$$$out.odb SPEF=build/$(1)/$$$$out.spef,flow/extract.tcl,$$$${out}_extract); \
	  fi; \
	  in=$$$$out; \
	done

build/$(1)/7_final.odb build/$(1)/7_final.gds &: build/$(1)/6_3_eco.odb $(call stamp,$(1)/7_final,flow/final.tcl flow/gds.py)
	$(call run_stage,$(1),,flow/final.tcl,7_final)
	for mode in func shift; do \
	  $(call run_stage,$(1),MODE=$$$$mode STAGE=7_final,flow/report.tcl,7_final_report_$$$$mode); \
	done

.PHONY: $(1)_cts $(1)_grt $(1)_route $(1)_eco $(1)_final
$(1)_cts: build/$(1)/5_cts.odb
$(1)_grt: build/$(1)/6_1_grt.odb
$(1)_route: build/$(1)/6_2_route.odb
$(1)_eco: build/$(1)/6_3_eco.odb
$(1)_final: build/$(1)/7_final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call backend,$(level))))

# views of the partition for the top
# The top is built against views of the final partition and its extracted parasitics,
# the same views, bounded against flat timing, that sign it off and go to the hand-off.
# TONE_VIEWS_FROM=build/tone_channel/4_place.odb gives early views of the placed one.
# The abstract and the clock arrivals inside the partition come from a session a
# corner of their own (flow/views_build.tcl).
TONE_VIEWS_FROM ?= build/tone_channel/7_final.odb
tone_channel_build_views := build/tone_channel/tone_channel.lef \
  $(foreach corner,slow typ fast,build/tone_channel/tone_channel_latency_$(corner).txt)
$(tone_channel_build_views) &: $(TONE_VIEWS_FROM) $(if $(filter build/tone_channel/7_final.odb,$(TONE_VIEWS_FROM)),build/tone_channel/7_final.gds) $(if $(filter build/tone_channel/4_place.odb,$(TONE_VIEWS_FROM)),build/tone_channel/4_place.checked) \
  $(call stamp,tone_channel/build_views,flow/views_build.tcl flow/timing.tcl constraints/tone_channel_func.sdc)
	for corner in slow typ fast; do \
	  LEVEL=tone_channel CORNER=$$corner CHECKPOINT=$(TONE_VIEWS_FROM) $(OPENROAD) flow/views_build.tcl \
	    > build/tone_channel/logs/views_$$corner.log 2>&1 || { tail -n 20 build/tone_channel/logs/views_$$corner.log; exit 1; }; \
	done

# The bounded views, one session a corner and mode, all side by side, then the
# figures of each corner's model, the functional mode's first and the shift mode's for
# the checks and delays that it alone has. The top reads a pin's load as lumped, so
# its driver of a data input is later than on the pin's wire, and its clock at the pin
# has a larger transition than the views' figures were measured at. The views for
# setup, at the slow and typical corners, give late output changes, the inputs' whole
# load and setup checks that no larger clock transition lowers. The fast view, for
# hold, gives early output changes that no larger clock transition raises, and the
# inputs' pins alone.
# The top reads an output's table at its own net's effective capacitance, less than
# the lumped load that the table's slope was measured on, and its wire then starts
# from the view's transition at the pin rather than from the partition's own driver:
# on signoff-clean-11, u_tone3/scan_out[2] (0.52 pF) arrived 0.036 ns earlier through
# the view than in flat timing, and u_tone2/bins_rd_data[43] (0.04 pF) 0.017 ns.
# The late views take a tenth more of the load dependence and 5 ps on every output
# change, which brought both within 0.010 ns on the same databases
# (runs/2026-12-28-views.rst).
VIEWS_OPENROAD ?= openroad -no_init -no_splash -exit
views_model_slow := --delays late --envelope setup --load-scale 1.10 --delay-margin 0.005
views_model_typ := --delays late --envelope setup --load-scale 1.10 --delay-margin 0.005
views_model_fast := --delays early --envelope delays --input-pin-load
tone_channel_signoff_views := $(foreach corner,slow typ fast,build/tone_channel/tone_channel_$(corner).lib)
$(tone_channel_signoff_views) &: $(TONE_VIEWS_FROM) $(if $(filter build/tone_channel/7_final.odb,$(TONE_VIEWS_FROM)),build/tone_channel/7_final.gds) \
  $(call stamp,tone_channel/views,flow/views.tcl flow/timing.tcl scripts/port_figures.tcl scripts/model_values.py \
    constraints/tone_channel_func.sdc constraints/tone_channel_shift.sdc)
	sessions=; for corner in slow typ fast; do for mode in func shift; do \
	  THREADS=2 LEVEL=tone_channel CORNER=$$corner MODE=$$mode CHECKPOINT=$(TONE_VIEWS_FROM) $(VIEWS_OPENROAD) flow/views.tcl \
	    > build/tone_channel/logs/views_$${corner}_$$mode.log 2>&1 || { tail -n 20 build/tone_channel/logs/views_$${corner}_$$mode.log; exit 1; } & \
	  sessions="$$sessions $$!"; \
	done; done; \
	for session in $$sessions; do wait $$session || exit 1; done
	$(foreach corner,slow typ fast,python3 scripts/model_values.py build/tone_channel/views_$(corner)_model.lib \
	  build/tone_channel/views_$(corner)_func.tsv build/tone_channel/views_$(corner)_shift.tsv \
	  $(views_model_$(corner)) --out build/tone_channel/tone_channel_$(corner).lib &&) true
tone_channel_views := $(tone_channel_build_views) $(tone_channel_signoff_views)
build/cotdr/2_floorplan.odb: $(tone_channel_views)

.PHONY: tone_channel_views
tone_channel_views: $(tone_channel_views)

# outline, TopMetal2 spacing and static IR drop of the routed levels
# The power tables come from the sign-off runs of each level, on their workloads.
PHYS_PYTHON ?= $(or $(PYTHON_EXE),python3)
TONE_POWER ?= build/signoff/tone_channel/power/instances.tsv
TOP_POWER ?= build/signoff/cotdr/power/instances.tsv
check_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

build/phys/%.outline: build/%/7_final.odb $(call stamp,phys/outline,scripts/check_outline.tcl)
	mkdir -p build/phys
	LEVEL=$* CHECKPOINT=$< $(OPENROAD) scripts/check_outline.tcl $(call check_log,$@.log)
	touch $@

build/phys/%.tm2: build/%/7_final.gds $(call stamp,phys/tm2,scripts/check_tm2.py)
	mkdir -p build/phys
	$(PHYS_PYTHON) scripts/check_tm2.py $< $(call check_log,$@.log)
	touch $@

build/phys/tone_channel.ir: build/tone_channel/7_final.odb build/cotdr/3_pdn.odb $(TONE_POWER) $(call stamp,phys/ir,scripts/ir_drop.tcl)
	mkdir -p build/phys
	LEVEL=tone_channel CHECKPOINT=$< TOP_CHECKPOINT=build/cotdr/3_pdn.odb POWER=$(TONE_POWER) OUT=build/phys/tone_channel_ir \
	  $(OPENROAD) scripts/ir_drop.tcl $(call check_log,$@.log)
	touch $@

build/phys/cotdr.ir: build/cotdr/7_final.odb $(TOP_POWER) $(TONE_POWER) $(call stamp,phys/ir,scripts/ir_drop.tcl)
	mkdir -p build/phys
	LEVEL=cotdr CHECKPOINT=$< POWER=$(TOP_POWER) PARTITION_POWER=$(TONE_POWER) OUT=build/phys/cotdr_ir \
	  $(OPENROAD) scripts/ir_drop.tcl $(call check_log,$@.log)
	touch $@

.PHONY: phys phys-faults
phys: $(foreach level,$(LEVELS),build/phys/$(level).outline build/phys/$(level).tm2 build/phys/$(level).ir)

# each check must refuse its deliberate fault
phys-faults: build/tone_channel/7_final.odb build/tone_channel/7_final.gds build/cotdr/4_place.odb $(TONE_POWER)
	mkdir -p build/phys/faults
	LEVEL=cotdr CHECKPOINT=build/cotdr/4_place.odb DAMAGED=build/phys/faults/cotdr.odb \
	  $(OPENROAD) tests/faults/damage_outline.tcl $(call check_log,build/phys/faults/damage_cotdr.log)
	! LEVEL=cotdr CHECKPOINT=build/phys/faults/cotdr.odb $(OPENROAD) scripts/check_outline.tcl > build/phys/faults/outline_cotdr.log 2>&1
	grep -q "over 30 um" build/phys/faults/outline_cotdr.log && grep -q "cells in the channel" build/phys/faults/outline_cotdr.log
	LEVEL=tone_channel CHECKPOINT=build/tone_channel/7_final.odb DAMAGED=build/phys/faults/tone_channel.odb \
	  $(OPENROAD) tests/faults/damage_outline.tcl $(call check_log,build/phys/faults/damage_tone_channel.log)
	! LEVEL=tone_channel CHECKPOINT=build/phys/faults/tone_channel.odb $(OPENROAD) scripts/check_outline.tcl > build/phys/faults/outline_tone_channel.log 2>&1
	grep -q "more than 1 point from 53" build/phys/faults/outline_tone_channel.log
	$(PHYS_PYTHON) tests/faults/tm2_wide_lines.py build/phys/faults/tm2_tiny.gds
	! $(PHYS_PYTHON) scripts/check_tm2.py build/phys/faults/tm2_tiny.gds > build/phys/faults/tm2_tiny.log 2>&1
	$(PHYS_PYTHON) tests/faults/tm2_wide_lines.py build/phys/faults/tm2_tone_channel.gds --gds build/tone_channel/7_final.gds
	! $(PHYS_PYTHON) scripts/check_tm2.py build/phys/faults/tm2_tone_channel.gds > build/phys/faults/tm2_tone_channel.log 2>&1
	grep -q "TM2.bR at" build/phys/faults/tm2_tiny.log && grep -q "TM2.bR at" build/phys/faults/tm2_tone_channel.log
	! LEVEL=tone_channel CHECKPOINT=build/tone_channel/7_final.odb POWER=$(TONE_POWER) FEED_POINTS=tests/faults/ir_one_feed.txt \
	  OUT=build/phys/faults/ir $(OPENROAD) scripts/ir_drop.tcl > build/phys/faults/ir.log 2>&1
	grep -q "over the 2.0 % limit" build/phys/faults/ir.log

# four-state simulation of both levels after reset, and its planted fault
build/four_state/passed: $(call stamp,four_state,$(call rtl_files,cotdr) tb/four_state_tb.sv scripts/four_state.py designs/tone_channel.json \
  design.json tests/faults/four_state_unreset.sh tests/faults/four_state_unreset_index.patch $(kit_files))
	$(PYTHON) scripts/four_state.py tone_channel cotdr --out build/four_state
	bash tests/faults/four_state_unreset.sh
	touch $@

.PHONY: four_state
four_state: build/four_state/passed

# scan shift simulation through every chain of the final netlists, and its planted faults
.PHONY: scan_shift scan_shift_faults
scan_shift: build/scan_shift/tone_channel.log build/scan_shift/cotdr.log
build/scan_shift/tone_channel.log: build/tone_channel/7_final.gds $(call stamp,scan_shift,scripts/scan_shift.py)
	mkdir -p build/scan_shift
	$(PYTHON) scripts/scan_shift.py build/tone_channel/7_final.v --chains tone_channel=build/tone_channel/scan_chains.rpt \
	  --work build/scan_shift/tone_channel > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@; cat $@
build/scan_shift/cotdr.log: build/cotdr/7_final.gds build/tone_channel/7_final.gds $(call stamp,scan_shift,scripts/scan_shift.py)
	mkdir -p build/scan_shift
	$(PYTHON) scripts/scan_shift.py build/cotdr/7_final.v build/tone_channel/7_final.v \
	  --chains cotdr=build/cotdr/scan_chains.rpt --chains tone_channel=build/tone_channel/scan_chains.rpt \
	  --work build/scan_shift/cotdr > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@; cat $@
scan_shift_faults: build/tone_channel/7_final.gds scripts/scan_shift.py tests/faults/broken_chain.py
	$(PYTHON) tests/faults/broken_chain.py

# flat timing across the hierarchy, clock insertion and skew, and the ADC capture table,
# on the final netlists and parasitics of both levels, with their planted faults
STA ?= sta -no_init -no_splash -threads 2 -exit
.PHONY: flat_timing flat_timing_faults
flat_timing: build/cotdr/7_final.gds build/tone_channel/7_final.gds scripts/flat_timing.tcl scripts/clock_tree.tcl scripts/adc_capture.tcl
	mkdir -p build/flat_timing
	status=0; for script in flat_timing clock_tree adc_capture; do \
	  $(STA) scripts/$$script.tcl > build/flat_timing/$$script.log 2>&1 || status=1; \
	  tail -n 8 build/flat_timing/$$script.log; done; exit $$status
flat_timing_faults: build/cotdr/7_final.gds build/tone_channel/7_final.gds
	for test in flat_timing_partial_spef clock_tree_tight_insertion adc_capture_tight_skew; do bash tests/faults/$$test.sh || exit 1; done

# full sign-off, outside continuous integration: both levels to GDS, the sign-off
# command at each level and the project's own scripts
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# continuous integration: the partition from its RTL through placement, held to its
# constraint, placement, macro and supply checks in both modes
.PHONY: ci-place ci
ci-place: build/tone_channel/4_place.checked

# landing check
ci:
	bash scripts/ci.sh

# layout pictures of the placed and the routed levels
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png doc/images/$(level)_routed.png)
doc/images/%_routed.png: build/%/7_final.gds $(call stamp,pictures/routed,scripts/gds_png.py $(kit)/libs.tech/klayout/tech/sg13g2.lyp)
	mkdir -p doc/images
	$(LAYOUT_PYTHON) scripts/gds_png.py $< $@
doc/images/%_placed.png: build/%/4_place.checked $(call stamp,pictures/placed,scripts/layout_png.py)
	mkdir -p doc/images
	$(LAYOUT_PYTHON) scripts/layout_png.py build/$*/4_place.odb $@

# early sign-off: the partition on its placed database, the top on its netlist
.PHONY: signoff-early
signoff-early: build/tone_channel/4_place.odb build/cotdr/1_synth.v
	signoff run signoff/tone_channel.toml --early build/tone_channel/4_place.odb --out build/signoff-early-tone
	signoff run signoff/cotdr.toml --early build/cotdr/1_synth.v --out build/signoff-early-top

# hand-off views and the table of size by unit
include mk/size.mk
include mk/handoff.mk
