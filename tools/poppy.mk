# The testbench runs under Poppy, from the project root

ifndef BENCH_TB
include tb/bench.mk
endif

POPPY_BUILD := $(BENCH_BUILD)/poppy
POPPY_SEED ?= 1

$(POPPY_BUILD)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tools/poppy.mk
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $@

.PHONY: bench-four-state

bench-four-state-%: $(POPPY_BUILD)/files.f
	@poppy sim -f $(POPPY_BUILD)/files.f --top sbm_tb --seed $(POPPY_SEED) --threads 4 --build-threads 4 \
	  --cache $(POPPY_BUILD)/cache $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(POPPY_BUILD)/$*.log 2>&1; \
	  if $(call bench_verdict,$(POPPY_BUILD)/$*.log); then echo "$* under Poppy: PASS"; \
	  else echo "$* under Poppy: FAIL (see $(POPPY_BUILD)/$*.log)"; exit 1; fi

bench-four-state: $(addprefix bench-four-state-,$(BENCH_RUNS))
