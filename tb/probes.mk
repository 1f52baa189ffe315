# bench with probes into the design, for figures that the ports do not show

PROBE_BUILD ?= build/checks/probes
PROBE_LOGS ?= $(PROBE_BUILD)/logs
PROBE_JOBS ?= 4
PROBE_TESTS ?= workload skew counters
PROBE_PERIOD ?= 8.696
PROBE_PLUSARGS ?=
# the specification's elastic depth and slot latency
PROBE_ELASTIC_LIMIT ?= 14
PROBE_SLOT_LIMIT ?= 6

PROBE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PROBE_MODELS := $(PROBE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PROBE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PROBE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PROBE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PROBE_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
PROBE_BENCH := $(PROBE_BUILD)/obj/bench

.PHONY: bench-probes bench-probes-cases

$(PROBE_BENCH): $(PROBE_SOURCES) $(PROBE_MODELS) tb/probes.mk
	@mkdir -p $(PROBE_BUILD)
	@echo "building the probe bench in $(PROBE_BUILD)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL +define+BENCH_PROBES \
	  --x-initial unique --x-assign unique --top-module marialite_ts_tb --Mdir $(PROBE_BUILD)/obj -o bench -j $(PROBE_JOBS) \
	  $(PROBE_MODELS) $(PROBE_SOURCES) > $(PROBE_BUILD)/build.log 2>&1 || { tail -n 30 $(PROBE_BUILD)/build.log; exit 1; }

# A run passes when it ends with BENCH PASS and prints both probe figures
# within their limits; the counter run also owes eight counter cases.
bench-probes: $(PROBE_BENCH)
	@mkdir -p $(PROBE_LOGS)
	@status=0; \
	for test in $(PROBE_TESTS); do \
	  log=$(PROBE_LOGS)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(PROBE_BENCH) +test=$$test +elastic_limit=$(PROBE_ELASTIC_LIMIT) +slot_latency_limit=$(PROBE_SLOT_LIMIT) \
	    $(PROBE_PLUSARGS) +period_ns=$(PROBE_PERIOD) > $$log 2>&1 || { echo "$$test: the run exited with an error"; status=1; }; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep -E "^(BENCH FAIL|FIGURE (elastic_peak_words|max_slot_latency_cycles|max_skew_words)|counter case|elastic buffer peak|lane [0-9]: word lost)" $$log; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "$$test: the run did not end with BENCH PASS"; status=1; \
	  fi; \
	  for figure in elastic_peak_words:$(PROBE_ELASTIC_LIMIT) max_slot_latency_cycles:$(PROBE_SLOT_LIMIT); do \
	    name=$${figure%:*}; \
	    limit=$${figure#*:}; \
	    value=$$(sed -n "s/^FIGURE $$name //p" $$log); \
	    if ! [[ "$$value" =~ ^[0-9]+$$ ]]; then \
	      echo "$$test: FIGURE $$name is missing or unreadable ('$$value')"; status=1; \
	    elif [ "$$value" -gt "$$limit" ]; then \
	      echo "$$test: $$name $$value is over the limit $$limit"; status=1; \
	    fi; \
	  done; \
	  if [ "$$test" = counters ] && [ "$$(grep -c '^counter case .* in the cycle of an event' $$log)" -ne 8 ]; then \
	    echo "counters: $$(grep -c '^counter case' $$log) of 8 counter cases met their event"; status=1; \
	  fi; \
	  echo "probe run $$test: $$(( elapsed / 1000 )).$$(( elapsed % 1000 / 100 )) s, log $$log"; \
	done; \
	exit $$status

# A case must fail with its own message, not with a crash or a missing input.
# $(call probe_case,name,test,make variables,expected line)
define probe_case
	@mkdir -p $(PROBE_BUILD)/cases
	@echo "case $(1)"
	@if $(MAKE) --no-print-directory bench-probes PROBE_TESTS=$(2) PROBE_BUILD=$(PROBE_BUILD) PROBE_LOGS=$(PROBE_BUILD)/cases/$(1) $(3) \
	  > $(PROBE_BUILD)/cases/$(1).log 2>&1; then \
	  cat $(PROBE_BUILD)/cases/$(1).log; echo "case $(1) passed but must fail"; exit 1; \
	fi
	@grep -q -E "$(4)" $(PROBE_BUILD)/cases/$(1).log || { cat $(PROBE_BUILD)/cases/$(1).log; echo "case $(1) did not fail with '$(4)'"; exit 1; }
	@echo "case $(1) failed as expected: $$(grep -m 1 -E "$(4)" $(PROBE_BUILD)/cases/$(1).log)"
endef

bench-probes-cases: $(PROBE_BENCH)
	$(call probe_case,slot_latency_limit,skew,PROBE_SLOT_LIMIT=4,^skew: max_slot_latency_cycles [0-9]+ is over the limit 4)
	$(call probe_case,elastic_limit,skew,PROBE_ELASTIC_LIMIT=11,^skew: elastic_peak_words [0-9]+ is over the limit 11)
	$(call probe_case,counter_aim,counters,PROBE_PLUSARGS="+counter_aim=1 +counter_attempts=1",^BENCH FAIL .* no (read|clear) ever met a counted event)
