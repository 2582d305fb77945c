# The reduced core's routed tool branch, copied with a low binary bit of the request FIFO's write count feeding
# the bus-side synchronizer, and judged by signoff's crossing check from a project root of links: once with the
# committed limits, which must fail on that bit, and once with the binary counts named whole, as the limits did
# before, which pass it. It reads the layout that make ci-reduced leaves and starts no flow stage, whose
# stamps would take the missing stitch arguments for a change.
CROSSING_PLANT := $(FLOW_BUILD)/crossing-plant
CROSSING_PLANT_RESULTS := build/cpu/reduced/results/asap7/cpu_core
CROSSING_PLANT_LINKS := designs doc flow rtl tb

.PHONY: crossing-plant
crossing-plant:
	test -f $(FLOW_ROOT)/$(CROSSING_PLANT_RESULTS)/ndft/6_final.odb || \
	  { echo "crossing-plant: no routed tool branch of the reduced core; make ci-reduced first"; exit 1; }
	rm -rf $(CROSSING_PLANT) && mkdir -p $(CROSSING_PLANT)/narrow/$(CROSSING_PLANT_RESULTS)/ndft \
	  $(CROSSING_PLANT)/narrow/$(CROSSING_PLANT_RESULTS)/place
	PLANT_IN=$(FLOW_ROOT)/$(CROSSING_PLANT_RESULTS)/ndft/6_final.odb \
	  PLANT_OUT=$(CROSSING_PLANT)/narrow/$(CROSSING_PLANT_RESULTS)/ndft/6_final.odb \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/tests/cases/crossing_plant/plant.tcl
	ln -s $(FLOW_ROOT)/$(CROSSING_PLANT_RESULTS)/place/1_synth.v $(CROSSING_PLANT)/narrow/$(CROSSING_PLANT_RESULTS)/place/
	cd $(CROSSING_PLANT)/narrow && for link in $(CROSSING_PLANT_LINKS) signoff; do ln -s $(FLOW_ROOT)/$$link .; done
	cp -r $(CROSSING_PLANT)/narrow $(CROSSING_PLANT)/whole && rm $(CROSSING_PLANT)/whole/signoff && \
	  cp -r $(FLOW_ROOT)/signoff $(CROSSING_PLANT)/whole/signoff && \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/tests/cases/crossing_plant/whole_counts.py $(CROSSING_PLANT)/whole/signoff
	cd $(CROSSING_PLANT)/narrow && signoff run signoff/cpu.toml -D config=reduced -D variant=ndft --only crossings \
	  --out $(CROSSING_PLANT)/narrow-signoff > $(CROSSING_PLANT)/narrow.log 2>&1; echo $$? > $(CROSSING_PLANT)/narrow.status
	cd $(CROSSING_PLANT)/whole && signoff run signoff/cpu.toml -D config=reduced -D variant=ndft --only crossings \
	  --out $(CROSSING_PLANT)/whole-signoff > $(CROSSING_PLANT)/whole.log 2>&1; echo $$? > $(CROSSING_PLANT)/whole.status
	$(FLOW_PYTHON) $(FLOW_ROOT)/tests/cases/crossing_plant/verdict.py $(CROSSING_PLANT)
