# hand-off to chip integration
# The levels' databases are named by their full path, so that the hand-off takes them
# as the build holds them and never starts a rebuild of a level, which make LEVEL_final
# does.
HANDOFF := build/handoff
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
HANDOFF_STA ?= sta -no_init -no_splash -threads 2 -exit
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# the runs that built the databases, named in the manifest and the generated tables
HANDOFF_RUN ?= not named

built = $(abspath build/$(1)/$(2))
handoff_corners := slow typ fast
handoff_scale_slow := 1.12
handoff_scale_typ := 1
handoff_scale_fast := 0.88
handoff_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
kit_lef := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach size,256x48 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
sram_macros := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

define handoff_level
# parasitics of each corner
# The nominal extraction with its capacitance unit scaled, as sign-off and flat timing
# read it. Resistance is nominal at every corner.
$(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(call built,$(1),7_final.spef)
	mkdir -p $(HANDOFF)/$(1)
	for corner in $(handoff_corners); do \
	  case $$$$corner in slow) scale=$(handoff_scale_slow);; typ) scale=$(handoff_scale_typ);; fast) scale=$(handoff_scale_fast);; esac; \
	  awk -v scale=$$$$scale '!found && /^\*C_UNIT / { $$$$2 = $$$$2 * scale; found = 1 } { print } END { exit !found }' \
	    $$< > $(HANDOFF)/$(1)/$(1)_$$$$corner.spef || { echo "$$< has no C_UNIT line"; exit 1; }; \
	done

# netlists, abstract and the data for the pins' antenna figures
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/work/$(1)/$(1)_abstract.lef $(HANDOFF)/work/$(1)/$(1)_antenna.tsv &: \
  $(call built,$(1),7_final.odb) scripts/handoff_views.tcl
	mkdir -p $(HANDOFF)/work/$(1)
	LEVEL=$(1) STEP=abstract OUT=$(HANDOFF)/$(1) WORK=$(HANDOFF)/work/$(1) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl \
	  $(call handoff_log,$(HANDOFF)/work/$(1)/abstract.log)

# constraints of each mode, as the timer resolves them, then read into a plain timer
$(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc &: $(call built,$(1),7_final.odb) \
  $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/tone_channel/tone_channel.v \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc scripts/handoff_views.tcl scripts/handoff_sdc.tcl
	for mode in func shift; do \
	  LEVEL=$(1) STEP=constraints MODE=$$$$mode OUT=$(HANDOFF)/$(1) WORK=$(HANDOFF)/work/$(1) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl \
	    $(call handoff_log,$(HANDOFF)/work/$(1)/constraints_$$$$mode.log); \
	  LEVEL=$(1) MODE=$$$$mode HANDOFF=$(HANDOFF) $(HANDOFF_STA) scripts/handoff_sdc.tcl \
	    $(call handoff_log,$(HANDOFF)/work/$(1)/constraints_$$$$mode.check); \
	done
endef
$(foreach level,tone_channel cotdr,$(eval $(call handoff_level,$(level))))
$(HANDOFF)/cotdr/cotdr_func.sdc $(HANDOFF)/cotdr/cotdr_shift.sdc: \
  $(foreach corner,$(handoff_corners),$(call built,tone_channel,tone_channel_$(corner).lib))

# the partition's abstract with its pins' antenna figures, its timing views as the top
# was timed with them, and its GDS
$(HANDOFF)/tone_channel/tone_channel.lef: $(HANDOFF)/work/tone_channel/tone_channel_abstract.lef \
  $(HANDOFF)/work/tone_channel/tone_channel_antenna.tsv scripts/lef_antenna.py
	$(HANDOFF_PYTHON) scripts/lef_antenna.py $(wordlist 1,2,$^) $(foreach lef,$(kit_lef),--lef $(lef)) \
	  --clock core_clk --out $@ $(call handoff_log,$(HANDOFF)/work/tone_channel/antenna.log)
	LEVEL=tone_channel STEP=readback OUT=$(HANDOFF)/tone_channel WORK=$(HANDOFF)/work/tone_channel $(HANDOFF_OPENROAD) \
	  scripts/handoff_views.tcl $(call handoff_log,$(HANDOFF)/work/tone_channel/readback.log)
	! grep -E "\[(WARNING|ERROR) " $(HANDOFF)/work/tone_channel/readback.log

$(foreach corner,$(handoff_corners),$(HANDOFF)/tone_channel/tone_channel_$(corner).lib) &: \
  $(foreach corner,$(handoff_corners),$(call built,tone_channel,tone_channel_$(corner).lib))
	mkdir -p $(HANDOFF)/tone_channel
	cp $^ $(HANDOFF)/tone_channel/

$(HANDOFF)/tone_channel/tone_channel.gds: $(call built,tone_channel,7_final.gds) $(HANDOFF)/tone_channel/tone_channel.lef scripts/handoff_gds.py
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --top tone_channel --gds $< --macro RM_IHPSG13_1P_256x48_c2_bm_bist \
	  --size $$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(HANDOFF)/tone_channel/tone_channel.lef) --out $@ \
	  $(call handoff_log,$(HANDOFF)/work/tone_channel/gds.log)
	cat $(HANDOFF)/work/tone_channel/gds.log

# The top's abstract takes the antenna figures of the partition's pins from the
# partition's hand-off abstract, whose pins must be those that the top was built against.
$(HANDOFF)/cotdr/cotdr.lef: $(HANDOFF)/work/cotdr/cotdr_abstract.lef $(HANDOFF)/work/cotdr/cotdr_antenna.tsv \
  $(HANDOFF)/tone_channel/tone_channel.lef scripts/lef_antenna.py scripts/block_pins.py
	$(HANDOFF_PYTHON) scripts/block_pins.py $(HANDOFF)/tone_channel/tone_channel.lef tone_channel \
	  $(HANDOFF)/work/cotdr/cotdr_tone_channel_pins.tsv $(call handoff_log,$(HANDOFF)/work/cotdr/pins.log)
	$(HANDOFF_PYTHON) scripts/lef_antenna.py $(wordlist 1,2,$^) $(foreach lef,$(kit_lef) $(HANDOFF)/tone_channel/tone_channel.lef,--lef $(lef)) \
	  --clock core_clk --clock adc_clk --clock reg_clk --out $@ $(call handoff_log,$(HANDOFF)/work/cotdr/antenna.log)
	LEVEL=cotdr STEP=readback OUT=$(HANDOFF)/cotdr WORK=$(HANDOFF)/work/cotdr $(HANDOFF_OPENROAD) \
	  scripts/handoff_views.tcl $(call handoff_log,$(HANDOFF)/work/cotdr/readback.log)
	! grep -E "\[(WARNING|ERROR) " $(HANDOFF)/work/cotdr/readback.log

# The top's timing models, from the flat design at each corner, a late one for the
# latest changes and setup and an early one for the earliest and hold. A timer reads a
# pin's load as lumped, on which a driving cell gives a larger transition than on the
# pin's wire, and puts the wire's delay into that cell's. Each clock pin's capacitance
# is the lumped load on which the constraints' driving cell gives the transition that
# the wire gives, and the setup checks take the wire's delay back
# (write_clock_pins in scripts/port_figures.tcl).
$(foreach corner,$(handoff_corners),$(HANDOFF)/cotdr/cotdr_$(corner)_late.lib $(HANDOFF)/cotdr/cotdr_$(corner)_early.lib) &: \
  $(foreach level,tone_channel cotdr,$(HANDOFF)/$(level)/$(level).v $(foreach corner,$(handoff_corners),$(HANDOFF)/$(level)/$(level)_$(corner).spef)) \
  $(HANDOFF)/cotdr/cotdr_func.sdc scripts/handoff_flat.tcl scripts/handoff_liberty.tcl scripts/port_figures.tcl scripts/model_values.py
	mkdir -p $(HANDOFF)/work/cotdr
	sessions=; for corner in $(handoff_corners); do \
	  CORNER=$$corner HANDOFF=$(HANDOFF) $(HANDOFF_STA) scripts/handoff_liberty.tcl \
	    $(call handoff_log,$(HANDOFF)/work/cotdr/liberty_$$corner.log) & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || exit 1; done
	for corner in $(handoff_corners); do \
	  for change in late early; do \
	    case $$change in late) options="--load-scale 1.05";; early) options="--load-scale 0.95";; esac; \
	    $(HANDOFF_PYTHON) scripts/model_values.py $(HANDOFF)/work/cotdr/cotdr_$${corner}_model.lib \
	      $(HANDOFF)/work/cotdr/cotdr_$$corner.tsv --delays $$change $$options --effective-clock-load \
	      --library cotdr_$${corner}_$$change --out $(HANDOFF)/cotdr/cotdr_$${corner}_$$change.lib || exit 1; \
	  done; \
	done

# the top's GDS with the partition's layout as its own GDS holds it, and the SRAMs
$(HANDOFF)/cotdr/cotdr.gds: $(call built,cotdr,7_final.gds) $(call built,tone_channel,7_final.gds) \
  $(HANDOFF)/cotdr/cotdr.lef scripts/handoff_gds.py
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --top cotdr --gds $< --partition $(word 2,$^) \
	  $(foreach macro,tone_channel $(sram_macros),--macro $(macro)) \
	  --size $$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(HANDOFF)/cotdr/cotdr.lef) --out $@ \
	  $(call handoff_log,$(HANDOFF)/work/cotdr/gds.log)
	cat $(HANDOFF)/work/cotdr/gds.log

handoff_files := $(foreach level,tone_channel cotdr,$(foreach suffix,.gds .lef .v .pg.v _func.sdc _shift.sdc \
  $(foreach corner,$(handoff_corners),_$(corner).spef),$(HANDOFF)/$(level)/$(level)$(suffix))) \
  $(foreach corner,$(handoff_corners),$(HANDOFF)/tone_channel/tone_channel_$(corner).lib \
    $(HANDOFF)/cotdr/cotdr_$(corner)_late.lib $(HANDOFF)/cotdr/cotdr_$(corner)_early.lib)

# manifest of every file with its checksum, the commit and the databases it came from
$(HANDOFF)/MANIFEST.txt: $(handoff_files) $(HANDOFF)/compare/passed scripts/handoff_manifest.py
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  --source $(call built,tone_channel,7_final.odb) --source $(call built,tone_channel,7_final.gds) \
	  --source $(call built,cotdr,7_final.odb) --source $(call built,cotdr,7_final.gds) \
	  --notes $(HANDOFF)/work/tone_channel/gds.log --notes $(HANDOFF)/work/cotdr/gds.log \
	  $(handoff_files) > $@.part
	mv $@.part $@
	cat $@

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt

# The top's models and the partition's views against flat timing, and the models' ADC
# lanes against the pin statement. No manifest is written for a hand-off whose models
# break their bounds.
$(HANDOFF)/compare/passed: $(handoff_files) $(HANDOFF)/tables/passed scripts/handoff_flat.tcl scripts/port_figures.tcl \
  scripts/view_compare.tcl
	mkdir -p $(HANDOFF)/compare
	HANDOFF=$(HANDOFF) OUT=$(HANDOFF)/compare RUN="$(HANDOFF_RUN)" $(HANDOFF_STA) scripts/view_compare.tcl \
	  $(call handoff_log,$(HANDOFF)/compare/view_compare.log)
	sed -n '/^summary/,$$p' $(HANDOFF)/compare/view_compare.rpt
	touch $@

# ADC capture table and pin timing, for the integration notes and the comparison
$(HANDOFF)/tables/passed: $(foreach level,tone_channel cotdr,$(call built,$(level),7_final.v) $(call built,$(level),7_final.spef)) \
  constraints/cotdr_func.sdc constraints/cotdr_shift.sdc scripts/flat_timing.tcl scripts/adc_capture.tcl
	mkdir -p $(HANDOFF)/tables
	RUN="$(HANDOFF_RUN)" OUT=$(HANDOFF)/tables $(HANDOFF_STA) scripts/adc_capture.tcl \
	  $(call handoff_log,$(HANDOFF)/tables/adc_capture.log)
	grep -E "^(pin statement|lane skew|adc_clk insertion|adc capture|ADC CAPTURE)" $(HANDOFF)/tables/adc_capture.log
	touch $@

doc/integration_tables.rst: $(HANDOFF)/tables/passed
	cp $(HANDOFF)/tables/integration_tables.rst $@

# comparison tables, for the integration notes
doc/integration_compare.rst: $(HANDOFF)/compare/passed
	cp $(HANDOFF)/compare/view_compare.rst $@

# pin table of the top, for the integration notes
doc/integration_pins.rst: $(HANDOFF)/cotdr/cotdr.lef scripts/pin_table.py
	$(HANDOFF_PYTHON) scripts/pin_table.py $< --run "$(HANDOFF_RUN)" --skip VDD --skip VSS > $@.part
	mv $@.part $@

# each check of the hand-off must refuse its deliberate fault
handoff_fault_tests := adc_capture_late_leaf handoff_moved_pin view_compare_missing_arc view_compare_optimistic_model
$(HANDOFF)/faults/passed: $(handoff_files) $(HANDOFF)/tables/passed $(foreach test,$(handoff_fault_tests),tests/faults/$(test).sh) \
  scripts/adc_capture.tcl scripts/view_compare.tcl scripts/block_pins.py
	mkdir -p $(HANDOFF)/faults
	for test in $(handoff_fault_tests); do \
	  HANDOFF=$(HANDOFF) OUT=$(HANDOFF)/faults bash tests/faults/$$test.sh || exit 1; \
	done
	touch $@

.PHONY: handoff_compare integration_tables integration_compare integration_pins handoff_faults
handoff_compare: $(HANDOFF)/compare/passed
integration_compare: doc/integration_compare.rst
integration_tables: doc/integration_tables.rst
integration_pins: doc/integration_pins.rst
handoff_faults: $(HANDOFF)/faults/passed
