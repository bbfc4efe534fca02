# Bench runs of release 1.1 on the patched RTL

BLACK_BENCH_DIR := $(BLACK_DIR)/bench

.PHONY: black-bench

BLACK_BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/icg_model.v

# Rebuilt only when black-rtl writes a new copy, since the key keeps its date otherwise
$(BLACK_BENCH_DIR)/obj/Vpsc_tb: $(BLACK_DIR)/source.key $(BLACK_BENCH_MODELS)
	mkdir -p $(BLACK_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module psc_tb -Mdir $(BLACK_BENCH_DIR)/obj \
	  $(BLACK_DIR)/tb/psc_tb.sv $(BLACK_DIR)/rtl/*.v $(BLACK_BENCH_MODELS) > $(BLACK_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BLACK_BENCH_DIR)/build.log; exit 1; }

# The runs are the plusargs of eco/design.json, judged as the bench target judges them
black-bench: $(BLACK_BENCH_DIR)/obj/Vpsc_tb
	@passed=0; failed=0; start=$$(date +%s.%N); \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BLACK_BENCH_DIR)/$$(echo "$$name" | tr '=,' '-_').log; \
	  $(BLACK_BENCH_DIR)/obj/Vpsc_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(sed -n '/^- .*Verilog \$$finish\|^- S i m u l a t i o n/q;p' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name"; grep '^FAIL\|^  ' $$log | head -n 12 | sed 's/^/      /'; \
	  fi; \
	  grep '^FIGURE' $$log | grep -v ' cycles ' | sed 's/^/      /'; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))'); \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "bench runs took %.1f s\n", end - start}'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
