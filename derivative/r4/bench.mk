# BENCH AT REACH 4
# The derivative's cases and bench runs, on the RTL through mbc_r4 and mbc_pair_r4 in the patched
# copy of the sources. The benches take the derivative's top and its *_r4 cases under MBC_R4.
R4_BENCH_OUT ?= build/r4bench
R4_CASE_GENERATOR := $(R4_DIR)/gen_cases_r4.py
R4_PERIOD := 1.0
R4_SWEEP_PERIODS := $(SWEEP_PERIODS)

# CASES
# The released generator must still write the locked cases, and workload_r4 with them, byte for
# byte. The derivative's generator writes every *_r4 case from ECO 1's model at REACH 4.
r4_locked_names = $(sort $(filter-out %_r4,$(notdir $(wildcard tests/cases/*))) workload_r4)

# Fails unless folder $(1) holds exactly the *_r4 cases of folder $(2), byte for byte. The names
# are listed by the shell, since make expands a recipe before the generator has run.
define r4_compare_cases
names() { ls -d $$1/*_r4 2>/dev/null | xargs -n 1 basename | sort | xargs; }; \
  if [ "$$(names $(1))" != "$$(names $(2))" ]; then \
    echo "r4-cases: $(1) holds $$(names $(1)), $(2) holds $$(names $(2))"; false; \
  else \
    failed=0; for name in $$(names $(2)); do diff -r -q $(1)/$$name $(2)/$$name || failed=1; done; \
    [ $$failed -eq 0 ]; \
  fi
endef

.PHONY: r4-cases r4-cases_bad

r4-cases: r4-source
	rm -rf $(R4_BENCH_OUT)/released $(R4_BENCH_OUT)/cases
	mkdir -p $(R4_BENCH_OUT)/released
	cp -r model $(R4_BENCH_OUT)/released/
	python3 $(R4_BENCH_OUT)/released/model/gen_cases.py > $(R4_BENCH_OUT)/released/gen_cases.log
	[ "$$(ls $(R4_BENCH_OUT)/released/tests/cases | sort | xargs)" = "$(r4_locked_names)" ] \
	  || { echo "r4-cases: the released generator does not write exactly $(r4_locked_names)"; exit 1; }
	failed=0; for name in $(r4_locked_names); do \
	  diff -r -q $(R4_BENCH_OUT)/released/tests/cases/$$name tests/cases/$$name || failed=1; \
	done; [ $$failed -eq 0 ]
	python3 $(R4_CASE_GENERATOR) $(R4_SOURCE)/model $(R4_BENCH_OUT)/cases
	$(call r4_compare_cases,$(R4_BENCH_OUT)/cases,tests/cases)
	@echo "r4-cases: $(words $(r4_locked_names)) released and $$(ls -d tests/cases/*_r4 | wc -l) derivative cases regenerate byte for byte"

# One changed beat in a copy of the committed cases must fail the comparison.
r4-cases_bad: r4-cases
	rm -rf $(R4_BENCH_OUT)/cases_bad
	mkdir -p $(R4_BENCH_OUT)/cases_bad
	cp -r tests/cases/*_r4 $(R4_BENCH_OUT)/cases_bad/
	sed -i '100y/0123456789abcdef/123456789abcdef0/' $(R4_BENCH_OUT)/cases_bad/extremes_r4/out.hex
	@if $(call r4_compare_cases,$(R4_BENCH_OUT)/cases,$(R4_BENCH_OUT)/cases_bad); then \
	  echo "r4-cases_bad: the comparison passed a changed case"; exit 1; \
	fi
	@echo "r4-cases_bad: the comparison fails on the changed extremes_r4/out.hex"

# RUNS
# Sign-off's bench keeps the twelve runs of record of each bench. The cases at the source rule's
# bounds and the directed cases run here, with the clock gate check that tools/bench.sh binds in.
R4_RECORD_BLOCK := $(RECORD_BLOCK)
R4_RECORD_PAIR := $(RECORD_PAIR)
R4_LIVE_BLOCK := live_late_first live_band_inside live_band_start live_frame_start live_frame_end \
  live_edge_west live_edge_east live_stop_lead_2 live_stop_lead_3 live_stop_east_1 live_stop_east_7 \
  live_stop_east_10 live_band_start_east
R4_LIVE_PAIR := live_band live_band_east live_band_start live_frame_end live_edges live_late_first
R4_DIRECTED_BLOCK := directed_west_merge directed_config_waiting restart_ref_a restart_ref_b \
  restart_halo_east
R4_DIRECTED_PAIR := directed_west_merge directed_seam_merge directed_first_row
# The fault cases of the base lists, each on the derivative's cases at REACH 4
R4_FAULT_BLOCK := $(FAULT_BLOCK)
R4_FAULT_PAIR := $(FAULT_PAIR)

# A lead of two rows from the west lies one row beyond the bound, so each of these must stop.
# lag_lead_2 is the released lag run, whose reference A waits two rows for the halo.
# live_band_start_east_11 waits for 11 east halo rows at a band start, one beyond the row release.
R4_STOP_BLOCK := live_band_inside_2 live_band_start_2 live_frame_start_2 live_frame_end_2 \
  live_edge_east_2 lag_lead_2 live_band_start_east_11
R4_STOP_PAIR := live_band_2 live_band_start_2 live_frame_end_2 live_edges_2 live_band_chain_2

# One word a run: bench, test and period
r4_runs = $(foreach test,$(1),mbc_tb:$(test):$(3)) $(foreach test,$(2),mbc_pair_tb:$(test):$(3))

# $(1) table name, $(2) runs; each must pass
define r4_run_benches
	@mkdir -p $(R4_BENCH_OUT)/$(1); rm -f $(R4_BENCH_OUT)/$(1).txt
	@failed=0; \
	for run in $(2); do \
	  top=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; period=$${rest#*:}; \
	  plusargs=$$(echo "+test=$$test" | sed 's/,/ +/g'); \
	  result=$$($(BENCH_RUN) $(R4_SOURCE) $$top $(R4_BENCH_OUT)/$(1)/$$top-$$test-$$period.log \
	    $$plusargs +define+MBC_R4 +period_ns=$$period); \
	  if [ "$${result%% *}" != PASS ]; then failed=$$((failed + 1)); fi; \
	  printf '%-12s %-26s %-7s %s\n' $$top $$test $$period "$$result" | tee -a $(R4_BENCH_OUT)/$(1).txt; \
	done; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0
endef

.PHONY: r4-record r4-live r4-live_bad r4-period_sweep

r4-record: r4-source
	$(call r4_run_benches,record,$(call r4_runs,$(R4_RECORD_BLOCK),$(R4_RECORD_PAIR),$(R4_PERIOD)))

r4-live: r4-source
	$(call r4_run_benches,live,$(call r4_runs,$(R4_LIVE_BLOCK) $(R4_DIRECTED_BLOCK) $(R4_FAULT_BLOCK),\
	  $(R4_LIVE_PAIR) $(R4_DIRECTED_PAIR) $(R4_FAULT_PAIR),$(R4_PERIOD)))

# A run that fails for any reason but a stop, such as a build error, fails the target.
r4-live_bad: r4-source
	@mkdir -p $(R4_BENCH_OUT)/live_bad
	@for run in $(call r4_runs,$(R4_STOP_BLOCK),$(R4_STOP_PAIR),$(R4_PERIOD)); do \
	  top=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; period=$${rest#*:}; \
	  log=$(R4_BENCH_OUT)/live_bad/$$top-$$test.log; \
	  if result=$$($(BENCH_RUN) $(R4_SOURCE) $$top $$log +test=$$test +define+MBC_R4 +period_ns=$$period); then \
	    echo "r4-live_bad: $$test passed with a lead beyond the bound"; exit 1; \
	  fi; \
	  case "$$result" in *"no progress"*) ;; *) echo "r4-live_bad: $$test failed without a stop: $$result"; exit 1;; esac; \
	  echo "r4-live_bad: $$test stops: $${result#FAIL BENCH FAIL }"; \
	done

# lag_lead_2 is reported, not judged, since its stop depends on the order of arrivals.
r4-period_sweep: r4-source
	$(call r4_run_benches,sweep,$(foreach period,$(R4_SWEEP_PERIODS),\
	  $(call r4_runs,lag $(R4_LIVE_BLOCK),pair_lag outer_edges_lag $(R4_LIVE_PAIR),$(period))))
	@for period in $(R4_SWEEP_PERIODS); do \
	  printf '%-12s %-26s %-7s %s\n' mbc_tb lag_lead_2 $$period \
	    "$$($(BENCH_RUN) $(R4_SOURCE) mbc_tb $(R4_BENCH_OUT)/sweep/mbc_tb-lag_lead_2-$$period.log \
	      +test=lag_lead_2 +define+MBC_R4 +period_ns=$$period) (outside the source rule, not judged)"; \
	done | tee -a $(R4_BENCH_OUT)/sweep.txt

# LOCKSTEP
# The block beside hand-made copies of its two surviving mutants, every output compared in every
# cycle. Only the run that breaks the halo link rule on purpose may differ.
.PHONY: r4-lockstep

r4-lockstep: r4-source
	BENCH_RUN=$(BENCH_RUN) $(R4_DIR)/proof_lockstep.sh $(R4_BENCH_OUT)/lockstep $(R4_SOURCE)
