# Model checks of the slot life cycle, the reference unit pipeline and stream order (run outside CI)

MODEL_SOURCE ?= model
MODEL_BUILD ?= build/model
MODEL_LIMIT ?= 300
MODEL_THREADS ?= 4
MODEL_CC ?= cc -std=c11 -O2 -mcx16

MODEL_RUNS := slot_lifecycle refunit_pipeline refunit_pipeline_chain1 \
              stream_order stream_order_drain stream_order_ports2 stream_order_wait

.PHONY: model model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))
	@cat $(addprefix $(MODEL_BUILD)/,$(addsuffix .summary,$(MODEL_RUNS)))

model-tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null

$(MODEL_BUILD)/slot_lifecycle.m: $(MODEL_SOURCE)/slot_lifecycle.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/refunit_pipeline.m: $(MODEL_SOURCE)/refunit_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

# Chains of one slot are the only way two walks update one slot on consecutive edges
$(MODEL_BUILD)/refunit_pipeline_chain1.m: $(MODEL_SOURCE)/refunit_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  CHAIN: 2;$$/  CHAIN: 1;/' $< > $@
	grep -q '^  CHAIN: 1;$$' $@

$(MODEL_BUILD)/stream_order.m: $(MODEL_SOURCE)/stream_order.m
	@mkdir -p $(@D)
	cp $< $@

# The drain check replays up to 48 edges from every state, so it runs with three writes
$(MODEL_BUILD)/stream_order_drain.m: $(MODEL_SOURCE)/stream_order.m
	@mkdir -p $(@D)
	sed -e 's/^  OPS: 4;$$/  OPS: 3;/' -e 's/^  DRAIN_CHECK: 0;$$/  DRAIN_CHECK: 1;/' $< > $@
	grep -q '^  OPS: 3;$$' $@
	grep -q '^  DRAIN_CHECK: 1;$$' $@

# Both egress ports, so that their reads meet at a sub-bank, with two writes
$(MODEL_BUILD)/stream_order_ports2.m: $(MODEL_SOURCE)/stream_order.m
	@mkdir -p $(@D)
	sed -e 's/^  PORTS: 1;$$/  PORTS: 2;/' -e 's/^  OPS: 4;$$/  OPS: 2;/' $< > $@
	grep -q '^  PORTS: 2;$$' $@
	grep -q '^  OPS: 2;$$' $@

# Writes without end, so that a read can be held back, with no data kept. The egress wait
# only delays the first read, and without it the run fits in the time limit.
$(MODEL_BUILD)/stream_order_wait.m: $(MODEL_SOURCE)/stream_order.m
	@mkdir -p $(@D)
	sed -e 's/^  WAIT_CHECK: 0;$$/  WAIT_CHECK: 1;/' -e 's/^  EGRESS_WAIT: 1;$$/  EGRESS_WAIT: 0;/' $< > $@
	grep -q '^  WAIT_CHECK: 1;$$' $@
	grep -q '^  EGRESS_WAIT: 0;$$' $@

$(MODEL_BUILD)/stream_order.c $(MODEL_BUILD)/stream_order_drain.c $(MODEL_BUILD)/stream_order_ports2.c \
$(MODEL_BUILD)/stream_order_wait.c: MODEL_THREADS = 2

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	timeout $(MODEL_LIMIT) rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off $< --output $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	timeout $(MODEL_LIMIT) $(MODEL_CC) $< -o $@ -lpthread

# Pass only on a clean exit that reports no error within the time limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  grep -m 3 -E 'failed|error' $(MODEL_BUILD)/$*.log; exit 1; fi; \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	if [ -z "$$states" ]; then echo "$*: FAIL, no state count in the log"; exit 1; fi; \
	echo "$*: PASS, $$states (wall $$seconds s)" > $(MODEL_BUILD)/$*.summary
	@touch $@
