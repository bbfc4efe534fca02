# Top-level testbench, pixel rate and four-state runs

BENCH_DIR := build/bench
BENCH_PERIOD_NS := 0.941
BENCH_JOBS ?= 3
BENCH_SOURCES := tb/psc_tb.sv $(wildcard rtl/*.v) tb/models/fakeram_256x64.v tb/models/icg_model.v

# The same list stands as the bench plusargs in design.json
BENCH_RUNS := \
  "+test=workload +figure=pixels_per_cycle +steady_input" \
  "+test=four_frame +figure=pixels_per_cycle_four" \
  "+test=switch" \
  "+test=long_stall +ready=stretch +seed=3" \
  "+test=workload +ready=random +seed=7" \
  "+test=gaps" \
  "+test=post_reset +pre=pre_reset +reset_after=400 +reset_cycles=4" \
  "+test=post_reset +pre=long_stall +stall_after=300 +stall_cycles=800 +reset_cycles=6" \
  "+test=motion_edges" \
  "+test=switch +ready=random +ready_pct=70 +gap_pct=10 +seed=11" \
  "+test=post_reset +pre=pre_reset +reset_after=400 +reset_cycles=1" \
  "+test=post_reset +pre=long_stall +stall_after=300 +stall_cycles=800 +reset_cycles=1"

.PHONY: bench pixel-rate four-state

$(BENCH_DIR)/obj/Vpsc_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module psc_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last bench line is BENCH PASS and no BENCH FAIL came before it
bench: $(BENCH_DIR)/obj/Vpsc_tb
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BENCH_DIR)/$$(echo "$$name" | tr '=,' '-_').log; \
	  $(BENCH_DIR)/obj/Vpsc_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(sed -n '/^- .*Verilog \$$finish\|^- S i m u l a t i o n/q;p' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name"; grep '^FAIL\|^  ' $$log | head -n 12 | sed 's/^/      /'; \
	  fi; \
	  grep '^FIGURE' $$log | grep -v ' cycles ' | sed 's/^/      /'; \
	done; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "bench runs took %.1f s\n", end - start}'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

pixel-rate:
	PIXEL_RATE_RTL="$(PIXEL_RATE_RTL)" PIXEL_RATE_RUN="$(PIXEL_RATE_RUN)" scripts/pixel_rate.sh

four-state:
	scripts/four_state.sh $(FOUR_STATE_FILES)
