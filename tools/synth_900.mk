# SYNTHESIS OF THE 900 MHZ GRADE
# The released script and libraries at the grade's period, from the grade's RTL
# (grade900/sources.mk). The netlists stand outside the level folders of the grade's build,
# where the grade's second make would find the 800 MHz grade's rule for them.
GRADE_SYNTH = $(GRADE_BUILD)/synth

define grade_synth
$(GRADE_SYNTH)/$(1)/inputs.sha256: grade-sources
	@mkdir -p $$(@D)
	@{ sha256sum $$(call synth_rtl_in,$(1),$(GRADE_SRC)/rtl) constraints/$(1)/*.sdc constraints/$(1)_900/*.sdc tools/synth.tcl tools/synth_900.tcl; \
	   echo $$(call synth_libs,$(1)) $(SYNTH_BOXES_$(1)) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(GRADE_SYNTH)/$(1)/synth.v: $(GRADE_SYNTH)/$(1)/inputs.sha256
	@echo "synthesis of the 900 MHz grade's $(1), log in $$(@D)/synth.log"
	@rm -rf $$@ $$(@D)/stages
	@gatesyn --run-record $$(@D)/run.json tools/synth_900.tcl $(1) $$(@D) constraints/$(1)_900/func.sdc $(SYNTH_THREADS) \
	  $(SYNTH_BOXES_$(1)) $$(call synth_libs,$(1)) -- $$(call synth_rtl_in,$(1),$(GRADE_SRC)/rtl) > $$(@D)/synth.log 2>&1 \
	  || { grep -E "ERROR|FLOW-04" $$(@D)/synth.log | head -20; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log >> $$(@D)/summary.txt
	@cat $$(@D)/summary.txt
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call grade_synth,$(level))))

.PHONY: synth-900
synth-900: $(foreach level,$(SYNTH_LEVELS),$(GRADE_SYNTH)/$(level)/synth.v)

