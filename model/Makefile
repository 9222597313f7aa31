BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
MODELS := messages messages_streams messages_lanes

.PHONY: model clean

model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	  echo "checking $$name"; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A3 'error trace for the error' $(BUILD)/$$name.log | sed -n 3p; \
	  grep 'states,' $(BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "$$name: not finished in $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$name.log; then \
	    echo "$$name: failed, trace in $(BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

# back-to-back streams on every injection lane, one link-down
$(BUILD)/messages_streams.m: messages.m | $(BUILD)
	sed -e 's/^  STREAMS: 1;/  STREAMS: 2;/' -e 's/^  LINK_DOWNS: 3;/  LINK_DOWNS: 1;/' $< > $@
	grep -q '^  STREAMS: 2;' $@
	grep -q '^  LINK_DOWNS: 1;' $@

# two lanes per mesh link, one link-down
$(BUILD)/messages_lanes.m: messages.m | $(BUILD)
	sed -e 's/^  MESH_LANES: 1;/  MESH_LANES: 2;/' -e 's/^  LINK_DOWNS: 3;/  LINK_DOWNS: 1;/' $< > $@
	grep -q '^  MESH_LANES: 2;' $@
	grep -q '^  LINK_DOWNS: 1;' $@

# a state without successors is a deadlock, so each model has a rest rule
# that is enabled only where stopping is allowed
$(BUILD)/%.c: $(BUILD)/%.m
	rumur --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
