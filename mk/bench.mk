BENCH_DIR := $(BUILD)/bench
BENCH_BINARY := $(BENCH_DIR)/obj/Viecc_tb
BENCH_PERIOD_NS := 0.909

bench_json = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")

BENCH_RTL = $(call bench_json,d['files'])
BENCH_FILES = $(call bench_json,d['bench']['files'])
BENCH_INC = $(call bench_json,['-I' + p for p in d['inc'] + d['bench']['inc']])
BENCH_MACROS := $(wildcard tb/macros/*.sv)

# ICGx1 comes from the kit in signoff; this stand-in behaves like the cell for a plain build
BENCH_CELLS := $(BENCH_DIR)/kit_cells.sv

$(BENCH_CELLS):
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open;' \
	  '  always_latch if (!CLK) open = ENA | SE;' \
	  '  assign GCLK = CLK & open;' \
	  'endmodule' > $@

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_BINARY)

# Verilator inlines every test task into one process of about 300,000 lines,
# which takes gcc over 45 minutes at its default -Os and 3 minutes unoptimised.
$(BENCH_BINARY): $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) design.json
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
	  --x-assign unique --x-initial unique --timescale 1ns/1ps \
	  --top-module iecc_tb -Mdir $(BENCH_DIR)/obj -o Viecc_tb $(BENCH_INC) \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# a run passes when its log ends in BENCH PASS, ahead of the simulator's own summary, with no failure or error line
define bench_one
name=$$(echo "$(1)" | sed 's/^+//; s/ +/,/g'); \
log=$(BENCH_DIR)/$$name.log; \
start=$$(date +%s%N); \
( cd $(CURDIR) && $(BENCH_BINARY) $(1) +verilator+rand+reset+2 +period_ns=$(BENCH_PERIOD_NS) ) > $$log 2>&1; \
status=$$?; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
  printf "PASS %-24s %6d ms\n" "$$name" "$$milliseconds"; \
else \
  printf "FAIL %-24s %6d ms  (%s)\n" "$$name" "$$milliseconds" "$$log"; grep -m 5 -e "BENCH FAIL" -e "%Error" $$log; false; \
fi
endef

# one run: make bench-run TEST=errors [SEED=2]
bench-run: bench-build
	@$(call bench_one,+test=$(TEST)$(if $(SEED), +seed=$(SEED)))

# every run that design.json lists
bench: bench-build
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | { \
	  failed=0; \
	  while read -r plusargs; do \
	    ( $(call bench_one,$$plusargs) ) || failed=1; \
	  done; \
	  test $$failed -eq 0; }
