# EQUIVALENCE OF THE 900 MHZ GRADE
# As make equiv, on the grade's partition: its last netlist of the flow (the placed one
# after scan stitching, else the synthesis netlist) against the grade's RTL copy, with
# the hints of the grade's own synthesis.
EQ_900_DIR = $(GRADE_BUILD)/eqcheck/rglru_part
EQ_900_NETLIST = $(firstword $(wildcard $(GRADE_BUILD)/rglru_part/place/6_placed.v) $(GRADE_SYNTH)/rglru_part/synth.v)
EQ_900_RTL = $(call synth_rtl_in,rglru_part,$(GRADE_SRC)/rtl)

.PHONY: equiv-900
.PRECIOUS: $(EQ_900_DIR)/inputs.sha256

equiv-900: $(EQ_900_DIR)/pass

$(EQ_900_DIR)/inputs.sha256: eqcheck-inputs $(GRADE_SYNTH)/rglru_part/synth.v
	@mkdir -p $(@D)
	@{ sha256sum $(EQ_900_NETLIST) $(EQ_900_RTL) tools/eqcheck/rglru_part.yaml; \
	   echo $(EQ_900_NETLIST) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQ_900_DIR)/pass: $(EQ_900_DIR)/inputs.sha256
	@echo "equivalence of $(EQ_900_NETLIST) with the grade's RTL, log in $(EQ_900_DIR)"
	@rm -rf $(EQ_900_DIR)/in $(EQ_900_DIR)/pass $(EQ_900_DIR)/report.json
	@mkdir -p $(EQ_900_DIR)/in
	@gatesyn ref --top rglru_part $(addprefix --lib ,$(call synth_libs,rglru_part)) --remove-port scan_out \
	  --ignore-assertions --findings $(EQ_900_DIR)/in/findings.txt -o $(EQ_900_DIR)/in/ref.v \
	  $(EQ_900_RTL) > $(EQ_900_DIR)/ref.log 2>&1 || { grep ERROR $(EQ_900_DIR)/ref.log; exit 1; }
	@awk -f tools/eqcheck/drop_port.awk -v top=rglru_part -v port=scan_out $(EQ_900_NETLIST) > $(EQ_900_DIR)/in/net.v
	@cp -r $(GRADE_SYNTH)/rglru_part/stages $(EQ_900_DIR)/in/stages
	@sed -e "s|@LIBS@|$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(patsubst %,'%',$(call synth_libs,rglru_part)))|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" tools/eqcheck/rglru_part.yaml > $(EQ_900_DIR)/job.yaml
	@cd $$(realpath $(EQ_900_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; test $$status -eq 0
	@touch $@
