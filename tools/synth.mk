# SYNTHESIS
# The partition is synthesized from the mainline RTL, which no release has changed, and
# the top from release 1.6's patched copy (repair/sources.mk).
SYNTH_RTL_DIR_rglru_part ?= rtl
SYNTH_RTL_DIR_rglru_top ?= $(REPAIR_SRC)/rtl
SYNTH_LEVELS = rglru_part rglru_top
SYNTH_THREADS ?= $(THREADS)

# LIBRARIES
# LVT is the primary flavour and SLVT is allowed where a path needs it. Every
# cell library comes before the macros, since the first file sets the units.
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
synth_vt_libs = $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
                $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SYNTH_CELL_LIBS = $(call synth_vt_libs,LVT) $(call synth_vt_libs,SLVT)

SYNTH_MACROS_rglru_part = fakeram_256x128 fakeram7_256x32
SYNTH_MACROS_rglru_top = fakeram7_256x256
synth_libs = $(SYNTH_CELL_LIBS) $(foreach macro,$(SYNTH_MACROS_$(1)),$(SYNTH_LIB_DIR)/$(macro).lib)

# RTL FILES
# The partition is a black box at the top. Its file is still read for the
# ports, but nothing below it.
SYNTH_BOXES_rglru_part = none
SYNTH_BOXES_rglru_top = rglru_part
synth_packages = $(wildcard $(1)/rglru_pkg.sv $(1)/rglru_tables_pkg.sv)

# One module per file, named as the file. A line that begins with the name of
# another file's module is taken as an instance of it, and the walk stops at a
# black box. synth_rtl_in takes the RTL folder as a second argument.
synth_rtl = $(call synth_rtl_in,$(1),$(SYNTH_RTL_DIR_$(1)))
synth_rtl_in = $(call synth_packages,$(2)) ${shell \
  todo=$(2)/$(1).sv; seen=; \
  while [ -n "$$todo" ]; do \
    next=; \
    for file in $$todo; do \
      case " $$seen " in *" $$file "*) continue ;; esac; \
      seen="$$seen $$file"; \
      case ",$(SYNTH_BOXES_$(1))," in *",$$(basename $$file .sv),"*) continue ;; esac; \
      for other in $(2)/*.sv; do \
        module=$$(basename $$other .sv); \
        if grep -qE "^[[:space:]]*$$module([[:space:]]|#|$$)" $$file; then next="$$next $$other"; fi; \
      done; \
    done; \
    todo=$$next; \
  done; \
  for file in $$seen; do case $$file in *_pkg.sv) ;; *) echo $$file ;; esac; done}

# RULES
.PHONY: synth synth-inputs
.PRECIOUS: $(BUILD)/%/synth/inputs.sha256
synth: $(foreach level,$(SYNTH_LEVELS),$(BUILD)/$(level)/synth/synth.v)

synth-inputs: repair-sources

# A level is built again only when the content of an input changes. The stamp
# is rewritten only when the sums differ, so its date follows the content.
$(BUILD)/%/synth/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(call synth_rtl,$*) constraints/$*/*.sdc tools/synth.tcl; \
	   echo $(call synth_libs,$*) $(SYNTH_BOXES_$*) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha256
	@echo "synthesis of $*, log in $(@D)/synth.log"
	@rm -rf $@ $(@D)/stages
	@gatesyn --run-record $(@D)/run.json tools/synth.tcl $* $(@D) constraints/$*/func.sdc $(SYNTH_THREADS) \
	  $(SYNTH_BOXES_$*) $(call synth_libs,$*) -- $(call synth_rtl,$*) > $(@D)/synth.log 2>&1 \
	  || { grep -E "ERROR|FLOW-04" $(@D)/synth.log | head -20; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log >> $(@D)/summary.txt
	@cat $(@D)/summary.txt

# RELEASE 1.4 TOP
# The ECO's netlist is the patched RTL's top, synthesized with the same script and
# settings as release 1.3's.
ECO_SYNTH := $(BUILD)/rglru_top_eco/synth

$(ECO_SYNTH)/inputs.sha256: eco-sources
	@mkdir -p $(@D)
	@{ sha256sum $(call synth_rtl_in,rglru_top,$(ECO_SRC)/rtl) constraints/rglru_top/*.sdc tools/synth.tcl; \
	   echo $(call synth_libs,rglru_top) $(SYNTH_BOXES_rglru_top) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha256
	@echo "synthesis of the release 1.4 top, log in $(@D)/synth.log"
	@rm -rf $@ $(@D)/stages
	@gatesyn --run-record $(@D)/run.json tools/synth.tcl rglru_top $(@D) constraints/rglru_top/func.sdc $(SYNTH_THREADS) \
	  $(SYNTH_BOXES_rglru_top) $(call synth_libs,rglru_top) -- $(call synth_rtl_in,rglru_top,$(ECO_SRC)/rtl) > $(@D)/synth.log 2>&1 \
	  || { grep -E "ERROR|FLOW-04" $(@D)/synth.log | head -20; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log >> $(@D)/summary.txt
	@cat $(@D)/summary.txt

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH)/synth.v
