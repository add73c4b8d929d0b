# ============================================================================
# model.mk  Murphi models of the counter-tree protocol
# ============================================================================

MODEL_SOURCE := model/murphi
MODEL_BUILD  := build/model
RUMUR        ?= rumur
MODEL_CC     ?= gcc
MODEL_CFLAGS := -O2 -mcx16
RUMUR_FLAGS  := --threads 4 --pack-state off

.PHONY: model model-broken model-tools

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found; install the rumur package (apt-get install rumur)"; \
	  exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# Model sources
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/node_messages.m: $(MODEL_SOURCE)/node_messages.m | model-tools
	cp $< $@

$(MODEL_BUILD)/pass_pipeline_lanes%.m: $(MODEL_SOURCE)/pass_pipeline.m | model-tools
	sed 's/^  NUM_MULTIPLIERS : 2;/  NUM_MULTIPLIERS : $*;/' $< > $@
	grep -q '^  NUM_MULTIPLIERS : $*;' $@

# Wrong rules that the models must reject: the outstanding-read flag cleared
# by a core reset, a walk pass issued over an outstanding MAC write, and the
# root pad requested in the cycle after S5 with one pad register per lane.
$(MODEL_BUILD)/node_messages_broken.m: $(MODEL_SOURCE)/node_messages.m | model-tools
	sed '/^procedure core_reset/,/^end;/ s/^  clear_request();/  clear_request();\n  outstanding := false;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/pass_pipeline_broken.m: $(MODEL_SOURCE)/pass_pipeline.m | model-tools
	sed 's/return lane_ready(turn) & !mac_pending(walk_node());/return lane_ready(turn);/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/pass_pipeline_root_broken.m: $(MODEL_SOURCE)/pass_pipeline.m | model-tools
	sed -e 's/^  ROOT_REQUEST    : 4;/  ROOT_REQUEST    : 1;/' \
	    -e 's/^  PAD_REGISTERS   : 2;/  PAD_REGISTERS   : 1;/' $< > $@
	grep -q '^  ROOT_REQUEST    : 1;' $@
	grep -q '^  PAD_REGISTERS   : 1;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

MODELS := node_messages pass_pipeline_lanes1 pass_pipeline_lanes2

model: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).run)
	@for name in $(MODELS); do \
	  echo "model: $$name"; \
	  $(MODEL_BUILD)/$$name.run > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$$name.log | grep -v '^$$'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (see $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	done

BROKEN_MODELS := node_messages_broken pass_pipeline_broken pass_pipeline_root_broken

model-broken: $(foreach name,$(BROKEN_MODELS),$(MODEL_BUILD)/$(name).run)
	@for name in $(BROKEN_MODELS); do \
	  echo "model: $$name (must fail)"; \
	  $(MODEL_BUILD)/$$name.run > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  sed -n '/error trace for the error/{n;n;p;}' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'error trace for the error' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name was not rejected"; exit 1; \
	  fi; \
	done
