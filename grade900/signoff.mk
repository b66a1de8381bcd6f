# SIGN-OFF OF THE 900 MHZ GRADE
# As for the 800 MHz grade: the grade's partition, its power views, the grade's top (which
# reads them), the top's power views and the rest of the hand-off, then every project check
# on the grade's hand-off. The grade's sign-off runs stand in its own build folder.
GRADE_SIGNOFF := $(GRADE_BUILD)/signoff

.PHONY: signoff-900
signoff-900: gds-part-900 abstract-part-900 gds-top-900 grade-sources
	@status=0; \
	$(MAKE) -j 4 handoff-layout-900 || status=1; \
	$(SIGNOFF) run signoff/rglru_part_900.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF)/rglru_part_900 || status=1; \
	$(MAKE) -j 3 part-power-views-900 || status=1; \
	python3 scripts/bump_sources.py $(GRADE_BUILD)/rglru_top/floorplan signoff/rglru_top_900.sources.toml || status=1; \
	$(SIGNOFF) run signoff/rglru_top_900.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF)/rglru_top_900 || status=1; \
	$(MAKE) -j 3 top-power-views-900 || status=1; \
	$(MAKE) -j 4 handoff-900 || status=1; \
	$(MAKE) -j 2 power-round-trip-900 || status=1; \
	$(MAKE) -k chain-balance-900 check-floorplan-top-900 scan-sim-900 capture-sim-900 reset-sim-900 bist-sim-900 \
	  bist-sim-fault-900 clock-cells-fault-900 || status=1; \
	$(MAKE) ir-sum-900 || status=1; \
	$(MAKE) -k -j 4 flat-timing-900 design-figures-900 hold-classes-900 path-classes-900 || status=1; \
	exit $$status
