# 900 MHZ GRADE SOURCES
# The grade's RTL, bench, models and BIST procedure are release 1.4's patched copy with the
# grade's own patches on top: the mainline, eco/rtl.patch and grade900/rtl.patch for the RTL,
# eco/bench.patch and grade900/bench.patch for the bench, and the grade's procedure.
GRADE_BUILD := $(BUILD)/900
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch) grade900/rtl.patch $(wildcard grade900/bench.patch)
GRADE_PROCEDURE := grade900/bist_procedure.txt

.PHONY: grade-sources

grade-sources:
	@rm -rf $(GRADE_SRC).new
	@mkdir -p $(GRADE_SRC).new
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(GRADE_SRC).new
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC).new < $$patch || exit 1; done
	@cp $(GRADE_PROCEDURE) $(GRADE_SRC).new/tests/cases/bist/procedure.txt
	@if [ -d $(GRADE_SRC) ] && diff -r -q $(GRADE_SRC) $(GRADE_SRC).new > /dev/null; then rm -rf $(GRADE_SRC).new; \
	  else rm -rf $(GRADE_SRC) && mv $(GRADE_SRC).new $(GRADE_SRC); fi
