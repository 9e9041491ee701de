# Ring bench: the five ring stations under random traffic and back-pressure
# RING_BENCH_SOURCES can name another copy of the station to try the bench on it.
RING_BENCH_BUILD := $(BUILD)/ring_bench
RING_BENCH_SOURCES ?= rtl/bpr_pkg.sv rtl/bpr_shift_fifo.sv rtl/bpr_ring_station.sv
RING_BENCH_SEEDS := 1 2 3 4

ring-bench:
	@mkdir -p $(RING_BENCH_BUILD)
	@printf '%s\n' $(RING_BENCH_SOURCES) tb/bpr_ring_tb.sv > $(RING_BENCH_BUILD)/files.f
	@failed=0; \
	for seed in $(RING_BENCH_SEEDS); do \
	  log=$(RING_BENCH_BUILD)/seed$$seed.log; \
	  start=$$(date +%s%N); \
	  $(call simulate,$(RING_BENCH_BUILD)/files.f,bpr_ring_tb,$$seed) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if test $$status -eq 0 && grep -q '^BENCH PASS$$' $$log; then \
	    echo "seed $$seed: pass in $$milliseconds ms, $$(grep '^FIGURE' $$log)"; \
	  else \
	    echo "seed $$seed: FAIL (exit $$status) in $$milliseconds ms, log $$log"; \
	    grep -E '^(ERROR|BENCH)' $$log | head -12 | sed 's/^/  /'; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

.PHONY: ring-bench
