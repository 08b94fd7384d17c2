# REVISION D BENCH CASES
# The corrupted-word cases of revision D's bench, each alone. The width runs
# carry all of them at -5,600, 0 and +5,600 ppm, so these targets only split
# them up: on revision D's RTL every case must pass, and on revision C's every
# case that revision D's rules catch must fail.
REVD_BENCH_PATCH := revd/bench.patch

# Cases that only revision D's rules catch, and cases of the class check,
# which revision C already has.
REVD_CASES_NEW   := x16_skp_end x16_state x16_reset x4_skp_end x1_after_marker \
	x1_eieos_0 x1_eieos_1 x1_wmark x1_skp_end x1_state x1_reset
REVD_CASES_CLASS := x16_own_state x16_eieos x16_wmark x4_eieos x4_wmark
# Cases of revd/bench_lone_end.patch, which revision C's bench tree lacks.
REVD_CASES_LATE  := x16_late_skp_end x4_late_skp_end x1_late_skp_end
REVD_CASE_OFFSETS := -5600 5600

.PHONY: sim-revd-cases sim-revd-selftest

sim-revd-cases: $(REVD_BENCH_F)
	@mkdir -p $(REVD_SIM_DIR)
	@failed=0; for name in $(REVD_CASES_NEW) $(REVD_CASES_CLASS) $(REVD_CASES_LATE); do \
		log=$(REVD_SIM_DIR)/case_$$name.log; \
		$(call simulate,$(REVD_BENCH_F),lphy_tb,1,+test=corrupt_words +case=$$name +revision=D +period_ns=1,$$log); code=$$?; \
		last=$$(tail -n 1 $$log); echo "$$name: $$last (exit $$code)"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	for ppm in $(REVD_CASE_OFFSETS); do \
		log=$(REVD_SIM_DIR)/cases_$$ppm.log; \
		$(call simulate,$(REVD_BENCH_F),lphy_tb,1,+test=corrupt_words +ppm=$$ppm +revision=D +period_ns=1,$$log); code=$$?; \
		last=$$(tail -n 1 $$log); echo "every case at $$ppm ppm: $$last (exit $$code)"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# SELF-TEST
# Revision D's bench on revision C's RTL, that is the roll-up and the bench
# patch without the fixes.
REVD_SELFTEST_DIR := $(REVD_DIR)/selftest
REVD_SELFTEST_SRC := $(REVD_SELFTEST_DIR)/src

$(REVD_SELFTEST_SRC)/.stamp: $(REVD_ROLLUP_PATCH) $(REVD_BENCH_PATCH) $(REVD_BASE_SOURCES)
	$(call revd_tree,$(REVD_SELFTEST_SRC),$(REVD_ROLLUP_PATCH) $(REVD_BENCH_PATCH))
	touch $@

$(REVD_SELFTEST_DIR)/bench.f: $(REVD_BENCH_F) $(REVD_SELFTEST_SRC)/.stamp
	sed 's|^$(REVD_SRC)/|$(REVD_SELFTEST_SRC)/|' $< > $@
	@if grep -q '^$(REVD_SRC)/' $@; then echo "$@ still names revision D's sources"; rm $@; exit 1; fi

# A case of the class check must pass there too, or the bench is wrong.
sim-revd-selftest: $(REVD_SELFTEST_DIR)/bench.f
	@failed=0; for name in $(REVD_CASES_NEW); do \
		log=$(REVD_SELFTEST_DIR)/$$name.log; \
		if $(call simulate,$<,lphy_tb,1,+test=corrupt_words +case=$$name +revision=D +period_ns=1,$$log) && \
			[ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "$$name: revision C's RTL passed"; failed=1; \
		elif ! grep -q '^ERROR' $$log; then \
			echo "$$name: revision C's RTL failed without an ERROR line: $$(tail -n 1 $$log)"; failed=1; \
		else \
			echo "$$name: revision C's RTL fails, as it must: $$(grep -m1 '^ERROR' $$log)"; \
		fi; \
	done; \
	for name in $(REVD_CASES_CLASS); do \
		log=$(REVD_SELFTEST_DIR)/$$name.log; \
		if $(call simulate,$<,lphy_tb,1,+test=corrupt_words +case=$$name +revision=D +period_ns=1,$$log) && \
			[ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "$$name: revision C's RTL passes, as its class check catches the word"; \
		else \
			echo "$$name: revision C's RTL fails a case of its own class check: $$(grep -m1 '^ERROR' $$log)"; failed=1; \
		fi; \
	done; exit $$failed

# RECEIVE-SIDE AND L0P CASES, SECOND SET
# The cases of revd/bench_rx_l0p_2.patch. Each must fail on revision D's RTL
# without revd/rx_l0p_2.patch. join_in_fill_run also catches the two mutants
# of tests/revd/mutants.txt that take out the guards of a join.
REVD_RX2_CASES := faults_rx:far_fill_run faults_rx:far_fill_run,+ppm=4955 faults_rx:loopback_fill_run \
	faults_rx:join_in_fill_run faults_rx:byte_slip faults_rx:lane_idle faults_rx:gap_in_marker faults_l0p:power_up_behind_marker \
	faults_l0p:p0_through_reset

# JOIN GUARD CASES
# joins_in_four_rounds must fail on revision D's RTL without
# revd/join_guard.patch. join_at_thin_set joins at a power-up set that the
# retimer thinned to a lone SKP_END, which the width run at +5,600 ppm of the
# sign-off's bench does four times.
REVD_JOIN_CASES := faults_l0p:joins_in_four_rounds,+ppm=5572
REVD_THIN_CASES := faults_rx:join_at_thin_set

# RECEIVE-SIDE AND L0P CASES
# Each case of revd/bench_rx_l0p.patch alone, then every case of each set in
# turn. On revision D's RTL every run must pass, and on its RTL without
# revd/rx_l0p.patch every case of a broken rule must fail with an ERROR line.
# Two more cases catch mutants that the sign-off's draws left alive.
REVD_RX_CASES  := thinned_skp far_idle drain_join width_drop skew_join skew_start skp_burst
REVD_RX_MUTANT_CASES := lone_join narrow_tx_reset
REVD_L0P_CASES := marker_on_left_lanes narrow_before_widen_read left_before_reading,+skew=2 \
	left_during_power_up,+skew=2 ready_rearmed joins_in_a_row,+ppm=5572 ready_behind_status,+ppm=5600
REVD_RX_L0P_CASES := $(foreach case,$(REVD_RX_CASES),faults_rx:$(case)) $(foreach case,$(REVD_L0P_CASES),faults_l0p:$(case))
REVD_RX_L0P_ALL   := $(REVD_RX_L0P_CASES) $(foreach case,$(REVD_RX_MUTANT_CASES),faults_rx:$(case)) $(REVD_RX2_CASES) \
	$(REVD_JOIN_CASES) $(REVD_THIN_CASES)
REVD_RX_L0P_RUNS  := +test=faults_rx,+revision=D +test=faults_l0p,+ppm=5600,+revision=D


.PHONY: sim-revd-rx-l0p sim-revd-rx-l0p-selftest

sim-revd-rx-l0p: $(REVD_BENCH_F)
	@mkdir -p $(REVD_SIM_DIR)
	@failed=0; for item in $(REVD_RX_L0P_ALL); do \
		name=$$(echo $$item | tr ':,+=' '____'); log=$(REVD_SIM_DIR)/$$name.log; \
		test=$${item%%:*}; rest=$${item#*:}; \
		$(call simulate,$(REVD_BENCH_F),lphy_tb,1,+test=$$test +case=$$(echo $$rest | tr ',' ' ') +revision=D +period_ns=1,$$log); code=$$?; \
		last=$$(tail -n 1 $$log); echo "$$item: $$last (exit $$code)"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	for run in $(REVD_RX_L0P_RUNS); do \
		for seed in 1 2 3; do \
			log=$(REVD_SIM_DIR)/$$(echo $$run | tr ',+=' '___')_seed$$seed.log; \
			$(call simulate,$(REVD_BENCH_F),lphy_tb,$$seed,$$(echo $$run | tr ',' ' ') +seed=$$seed +period_ns=1,$$log); code=$$?; \
			last=$$(tail -n 1 $$log); echo "$$run seed $$seed: $$last (exit $$code)"; \
			[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
		done; \
	done; exit $$failed

# SELF-TEST OF THE CASES
# Revision D's bench on its RTL without the receive-side and L0p mends.
REVD_RX_L0P_SELFTEST_DIR := $(REVD_DIR)/rx_l0p_selftest
REVD_RX_L0P_SELFTEST_SRC := $(REVD_RX_L0P_SELFTEST_DIR)/src
REVD_RX_L0P_SELFTEST_PATCHES := $(REVD_ROLLUP_PATCH) revd/rtl.patch revd/bench.patch revd/bench_rx_l0p.patch

$(REVD_RX_L0P_SELFTEST_SRC)/.stamp: $(REVD_RX_L0P_SELFTEST_PATCHES) $(REVD_BASE_SOURCES)
	$(call revd_tree,$(REVD_RX_L0P_SELFTEST_SRC),$(REVD_RX_L0P_SELFTEST_PATCHES))
	touch $@

$(REVD_RX_L0P_SELFTEST_DIR)/bench.f: $(REVD_BENCH_F) $(REVD_RX_L0P_SELFTEST_SRC)/.stamp
	sed 's|^$(REVD_SRC)/|$(REVD_RX_L0P_SELFTEST_SRC)/|' $< > $@
	@if grep -q '^$(REVD_SRC)/' $@; then echo "$@ still names revision D's sources"; rm $@; exit 1; fi

sim-revd-rx-l0p-selftest: $(REVD_RX_L0P_SELFTEST_DIR)/bench.f
	@failed=0; for item in $(REVD_RX_L0P_CASES); do \
		name=$$(echo $$item | tr ':,+=' '____'); log=$(REVD_RX_L0P_SELFTEST_DIR)/$$name.log; \
		test=$${item%%:*}; rest=$${item#*:}; \
		if $(call simulate,$<,lphy_tb,1,+test=$$test +case=$$(echo $$rest | tr ',' ' ') +revision=D +period_ns=1,$$log) && \
			[ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "$$item: the RTL without the mends passed"; failed=1; \
		elif ! grep -q '^ERROR' $$log; then \
			echo "$$item: the RTL without the mends failed without an ERROR line: $$(tail -n 1 $$log)"; failed=1; \
		else \
			echo "$$item: fails without the mends, as it must: $$(grep -m1 '^ERROR' $$log | cut -c1-160)"; \
		fi; \
	done; exit $$failed

# MUTANTS OF THE SIGN-OFF'S DRAWS
# Each case of tests/revd/mutants.txt makes one surviving mutant of the
# sign-off's draws on revision D by hand in a copy of the RTL, and the run
# that was written for it must fail and name its rule.
REVD_MUTANT_DIR := $(REVD_DIR)/mutants

.PHONY: sim-revd-mutants-selftest
sim-revd-mutants-selftest: rtl-revd
	@mkdir -p $(REVD_MUTANT_DIR)
	$(PYTHON) scripts/gating_cases.py tests/revd/mutants.txt $(REVD_MUTANT_DIR) $(REVD_TOP_DESIGN)
	@status=0; \
	for case in $$(cat $(REVD_MUTANT_DIR)/cases); do \
		log=$(REVD_MUTANT_DIR)/$$case/run.log; \
		rule=$$(cat $(REVD_MUTANT_DIR)/$$case/rule); \
		$(call simulate,$(REVD_MUTANT_DIR)/$$case/rtl.f,lphy_tb,1,$$(cat $(REVD_MUTANT_DIR)/$$case/run),$$log); code=$$?; \
		if [ $$code -ne 0 ] && grep -q "$$rule" $$log; then \
			echo "$$case: fails with $$rule, as it must"; \
		else \
			echo "$$case: MISSED (exit $$code, '$$rule' not in the log)"; status=1; \
		fi; \
	done; \
	exit $$status

# $(call revd_must_fail,CASES,BENCH_F,DIR,MENDS): every case must fail with
# an ERROR line on RTL without MENDS.
revd_must_fail = failed=0; for item in $(1); do \
		name=$$(echo $$item | tr ':,+=' '____'); log=$(3)/$$name.log; \
		test=$${item%%:*}; rest=$${item\#*:}; \
		if $(call simulate,$(2),lphy_tb,1,+test=$$test +case=$$(echo $$rest | tr ',' ' ') +revision=D +period_ns=1,$$log) && \
			[ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "$$item: the RTL without $(4) passed"; failed=1; \
		elif ! grep -q '^ERROR' $$log; then \
			echo "$$item: the RTL without $(4) failed without an ERROR line: $$(tail -n 1 $$log)"; failed=1; \
		else \
			echo "$$item: fails without $(4), as it must: $$(grep -m1 '^ERROR' $$log | cut -c1-160)"; \
		fi; \
	done; exit $$failed

# SELF-TEST OF THE SECOND SET
REVD_RX2_SELFTEST_DIR := $(REVD_DIR)/rx_l0p_2_selftest
REVD_RX2_SELFTEST_SRC := $(REVD_RX2_SELFTEST_DIR)/src
# The join guard and state tag mends change lines of the second mends, so they
# go too.
REVD_RX2_SELFTEST_PATCHES := $(filter-out revd/rx_l0p_2.patch revd/join_guard.patch revd/lone_end.patch,$(REVD_PATCHES))

$(REVD_RX2_SELFTEST_SRC)/.stamp: $(REVD_RX2_SELFTEST_PATCHES) $(REVD_BASE_SOURCES)
	$(call revd_tree,$(REVD_RX2_SELFTEST_SRC),$(REVD_RX2_SELFTEST_PATCHES))
	touch $@

$(REVD_RX2_SELFTEST_DIR)/bench.f: $(REVD_BENCH_F) $(REVD_RX2_SELFTEST_SRC)/.stamp
	sed 's|^$(REVD_SRC)/|$(REVD_RX2_SELFTEST_SRC)/|' $< > $@
	@if grep -q '^$(REVD_SRC)/' $@; then echo "$@ still names revision D's sources"; rm $@; exit 1; fi

.PHONY: sim-revd-rx-l0p-2-selftest
sim-revd-rx-l0p-2-selftest: $(REVD_RX2_SELFTEST_DIR)/bench.f
	@$(call revd_must_fail,$(REVD_RX2_CASES),$<,$(REVD_RX2_SELFTEST_DIR),the second mends)

# SELF-TEST OF THE JOIN GUARD CASE
REVD_JOIN_SELFTEST_DIR := $(REVD_DIR)/join_guard_selftest
REVD_JOIN_SELFTEST_SRC := $(REVD_JOIN_SELFTEST_DIR)/src
# The state tag mend changes a comment of the join guard mend, so it goes too.
REVD_JOIN_SELFTEST_PATCHES := $(filter-out revd/join_guard.patch revd/lone_end.patch,$(REVD_PATCHES))

$(REVD_JOIN_SELFTEST_SRC)/.stamp: $(REVD_JOIN_SELFTEST_PATCHES) $(REVD_BASE_SOURCES)
	$(call revd_tree,$(REVD_JOIN_SELFTEST_SRC),$(REVD_JOIN_SELFTEST_PATCHES))
	touch $@

$(REVD_JOIN_SELFTEST_DIR)/bench.f: $(REVD_BENCH_F) $(REVD_JOIN_SELFTEST_SRC)/.stamp
	sed 's|^$(REVD_SRC)/|$(REVD_JOIN_SELFTEST_SRC)/|' $< > $@
	@if grep -q '^$(REVD_SRC)/' $@; then echo "$@ still names revision D's sources"; rm $@; exit 1; fi

.PHONY: sim-revd-join-guard-selftest
sim-revd-join-guard-selftest: $(REVD_JOIN_SELFTEST_DIR)/bench.f
	@$(call revd_must_fail,$(REVD_JOIN_CASES),$<,$(REVD_JOIN_SELFTEST_DIR),the join guard mend)

# SELF-TEST OF THE LATE SKP_END CASES
# A data word late in the SKP interval arrives as a SKP_END with another
# state, three times at each of x16, x4 and x1. At -5,600 ppm the report then
# often asks for adds, and each case must fail on revision D's RTL without
# revd/lone_end.patch. sim-revd-cases and the width runs of the sign-off's
# bench run them on the mended RTL.
REVD_LONE_CASES := corrupt_words:x16_late_skp_end,+ppm=-5600 corrupt_words:x4_late_skp_end,+ppm=-5600 \
	corrupt_words:x1_late_skp_end,+ppm=-5600
REVD_LONE_SELFTEST_DIR := $(REVD_DIR)/lone_end_selftest
REVD_LONE_SELFTEST_SRC := $(REVD_LONE_SELFTEST_DIR)/src
REVD_LONE_SELFTEST_PATCHES := $(filter-out revd/lone_end.patch,$(REVD_PATCHES))

$(REVD_LONE_SELFTEST_SRC)/.stamp: $(REVD_LONE_SELFTEST_PATCHES) $(REVD_BASE_SOURCES)
	$(call revd_tree,$(REVD_LONE_SELFTEST_SRC),$(REVD_LONE_SELFTEST_PATCHES))
	touch $@

$(REVD_LONE_SELFTEST_DIR)/bench.f: $(REVD_BENCH_F) $(REVD_LONE_SELFTEST_SRC)/.stamp
	sed 's|^$(REVD_SRC)/|$(REVD_LONE_SELFTEST_SRC)/|' $< > $@
	@if grep -q '^$(REVD_SRC)/' $@; then echo "$@ still names revision D's sources"; rm $@; exit 1; fi

.PHONY: sim-revd-lone-end-selftest
sim-revd-lone-end-selftest: $(REVD_LONE_SELFTEST_DIR)/bench.f
	@$(call revd_must_fail,$(REVD_LONE_CASES),$<,$(REVD_LONE_SELFTEST_DIR),the lone SKP_END mend)

# ALIGNMENT GAIN BEFORE P1
# Douala-LPHY interface, Block alignment, bounds the distance from the end of
# a lane's EIEOS_1 at the pins to its P1 below which the gain may go uncounted.
# The probe sweeps that distance at +5,600 ppm on word-aligned lanes, where
# the misses reach furthest, and fails on a gain missed at or beyond the bound.
# The same run with a bound one cycle lower must fail.
REVD_GAIN_BOUND := 5
REVD_GAIN_RUN   := +test=faults_l0p +case=gain_before_p1 +revision=D +period_ns=1 +ppm=5600 +rx_phase=0.180 +l0p_bytes=0 +l0p_rounds=24

.PHONY: sim-revd-gain-bound
sim-revd-gain-bound: $(REVD_BENCH_F)
	@mkdir -p $(REVD_SIM_DIR)
	@failed=0; log=$(REVD_SIM_DIR)/gain_bound.log; \
	$(call simulate,$(REVD_BENCH_F),lphy_tb,1,$(REVD_GAIN_RUN) +l0p_gain_limit=$(REVD_GAIN_BOUND),$$log); code=$$?; \
	echo "gain bound $(REVD_GAIN_BOUND): $$(tail -n 1 $$log) (exit $$code)"; \
	[ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || failed=1; \
	log=$(REVD_SIM_DIR)/gain_bound_low.log; \
	if $(call simulate,$(REVD_BENCH_F),lphy_tb,1,$(REVD_GAIN_RUN) +l0p_gain_limit=$$(( $(REVD_GAIN_BOUND) - 1 )),$$log) && \
		[ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
		echo "gain bound $$(( $(REVD_GAIN_BOUND) - 1 )): passed, but a gain is missed below $(REVD_GAIN_BOUND) cycles"; failed=1; \
	elif ! grep -q '^ERROR' $$log; then \
		echo "gain bound $$(( $(REVD_GAIN_BOUND) - 1 )): failed without an ERROR line: $$(tail -n 1 $$log)"; failed=1; \
	else \
		echo "gain bound $$(( $(REVD_GAIN_BOUND) - 1 )): fails, as it must: $$(grep -m1 '^ERROR' $$log | cut -c1-160)"; \
	fi; exit $$failed

# READ START
# Douala-LPHY interface, Receive side, Elastic buffer: a lane starts reading
# once its fill reaches EB_MID, or 12 words when it joins a link that is up.
# At the ports a later start only adds latency within every bound, so the rule
# is checked on each lane's fill by tests/revd/read_start_rules.sv, which binds
# into lane_pair. It reaches inside the design, so these runs stay out of the
# design's bench list and the sign-off.
REVD_READ_START_DIR   := $(REVD_DIR)/read_start
REVD_READ_START_RULES := tests/revd/read_start_rules.sv
REVD_READ_START_RUNS  := +test=workload +test=reset_rx +test=width,+ppm=5600,+seed=3 +test=faults_rx,+seed=1 \
	+test=faults_l0p,+ppm=5600,+seed=1 +test=faults_rx,+case=skew_join

$(REVD_READ_START_DIR)/bench.f: $(REVD_BENCH_F) $(REVD_READ_START_RULES)
	@mkdir -p $(@D)
	{ cat $(REVD_BENCH_F) && echo $(REVD_READ_START_RULES); } > $@

.PHONY: sim-revd-read-start sim-revd-read-start-selftest
sim-revd-read-start: $(REVD_READ_START_DIR)/bench.f
	@failed=0; for run in $(REVD_READ_START_RUNS); do \
		log=$(REVD_READ_START_DIR)/$$(echo $$run | tr ',+=' '___').log; \
		$(call simulate,$<,lphy_tb,1,$$(echo $$run | tr ',' ' ') +revision=D +period_ns=1,$$log); code=$$?; \
		last=$$(tail -n 1 $$log); echo "$$run: $$last (exit $$code)"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# SELF-TEST OF THE READ START
# Each case changes the start threshold of lane_rd.sv in a copy of the RTL.
# Bit 0 inverted (33 and 13 words) is the mutant that survives every bench run,
# and it must fail at EB_MID. The joining fill alone at 13 words must fail in a
# join, and both thresholds one word low must fail as an early start.
REVD_READ_START_MUTANTS  := $(REVD_READ_START_DIR)/mutants
REVD_READ_START_COMPARE  := fill >= (deskew_mode ? 7'(EB_MID) : 7'(JOIN_FILL))

sim-revd-read-start-selftest: $(REVD_READ_START_DIR)/bench.f
	@mkdir -p $(REVD_READ_START_MUTANTS)
	@failed=0; for name in bit0 join_late early; do \
		case $$name in \
			bit0)      compare="fill >= ((deskew_mode ? 7'(EB_MID) : 7'(JOIN_FILL)) ^ 7'd1)"; \
			           run="+test=workload"; rule=read_start_at_threshold;; \
			join_late) compare="fill >= (deskew_mode ? 7'(EB_MID) : 7'(JOIN_FILL) ^ 7'd1)"; \
			           run="+test=faults_rx +case=skew_join"; rule=read_start_at_threshold;; \
			early)     compare="fill >= (deskew_mode ? 7'(EB_MID) : 7'(JOIN_FILL)) - 7'd1"; \
			           run="+test=workload"; rule=read_start_not_below_threshold;; \
		esac; \
		dir=$(REVD_READ_START_MUTANTS)/$$name; rm -rf $$dir && mkdir -p $$dir && cp -r $(REVD_SRC)/rtl $$dir/ || exit 1; \
		sed -i "s/$(REVD_READ_START_COMPARE)/$$compare/" $$dir/rtl/lane_rd.sv; \
		if [ "$$(diff $(REVD_SRC)/rtl/lane_rd.sv $$dir/rtl/lane_rd.sv | grep -c '^>')" != 1 ]; then \
			echo "$$name: the start threshold was not changed on exactly one line"; failed=1; continue; \
		fi; \
		sed 's|^$(REVD_SRC)/rtl/|'$$dir'/rtl/|' $< > $$dir/bench.f; \
		log=$$dir/run.log; \
		$(call simulate,$$dir/bench.f,lphy_tb,1,$$run +revision=D +period_ns=1,$$log); code=$$?; \
		if [ $$code -ne 0 ] && grep -q "$$rule" $$log; then \
			echo "$$name: fails with $$rule, as it must: $$(grep -m1 "$$rule" $$log | sed 's/ \[.*//')"; \
		else \
			echo "$$name: MISSED (exit $$code, '$$rule' not in the log)"; failed=1; \
		fi; \
	done; exit $$failed

# SKP_END AHEAD
# Douala-LPHY interface, Partition ports, defines the code of rx_end_ahead on
# every lane, while the top reads the code of lane 0 alone and of the other
# lanes only whether it is 0. tests/revd/end_ahead_rules.sv, bound into
# lane_pair, checks each lane's code against the four words that its read
# head then reads, wherever those are four reads of one word each. It reaches
# inside the partition for that, so these runs stay out of the design's bench
# list and the sign-off, as the read-start runs do.
REVD_END_AHEAD_DIR   := $(REVD_DIR)/end_ahead
REVD_END_AHEAD_RULES := tests/revd/end_ahead_rules.sv
REVD_END_AHEAD_RUNS  := +test=width,+seed=2,+ppm=-5600 +test=faults_rx,+case=thinned_skp \
	+test=corrupt_words,+case=x1_late_skp_end,+ppm=-5600 +test=workload

$(REVD_END_AHEAD_DIR)/bench.f: $(REVD_BENCH_F) $(REVD_END_AHEAD_RULES)
	@mkdir -p $(@D)
	{ cat $(REVD_BENCH_F) && echo $(REVD_END_AHEAD_RULES); } > $@

.PHONY: sim-revd-end-ahead sim-revd-end-ahead-selftest
sim-revd-end-ahead: $(REVD_END_AHEAD_DIR)/bench.f
	@failed=0; for run in $(REVD_END_AHEAD_RUNS); do \
		log=$(REVD_END_AHEAD_DIR)/$$(echo $$run | tr ',+=' '___').log; \
		$(call simulate,$<,lphy_tb,1,$$(echo $$run | tr ',' ' ') +revision=D +period_ns=1,$$log); code=$$?; \
		last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		reports=$$(grep -c 'end_ahead_rules: lane [0-9]* judged [1-9]' $$log); \
		echo "$$run: $${last:-no verdict} (exit $$code), $$reports lanes judged a SKP_END report"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q end_ahead_code $$log || failed=1; \
	done; \
	log=$(REVD_END_AHEAD_DIR)/_test_width__seed_2__ppm_-5600.log; \
	[ "$$(grep -c 'end_ahead_rules: lane [0-9]* judged [1-9]' $$log)" = 16 ] || { echo "the width run did not judge a report on every lane"; failed=1; }; \
	exit $$failed

# SELF-TEST OF THE SKP_END AHEAD RULE
# The mutant is survivor 24 of the sign-off's partition draw on revision D:
# bit 0 of W_DATA inverted in the test of the second word, so that a SKP_END
# after three data words is coded 3. Lane 0 of the chip is the only lane whose
# code the top reads, so no bench run at the ports can see it on the others.
sim-revd-end-ahead-selftest: $(REVD_END_AHEAD_DIR)/bench.f
	@dir=$(REVD_END_AHEAD_DIR)/mutant; rm -rf $$dir && mkdir -p $$dir && cp -r $(REVD_SRC)/rtl $$dir/ || exit 1; \
	perl -pi -e 's/\Qahead[1] == W_DATA && ahead[0] == W_DATA\E/ahead[1] == W_NONE && ahead[0] == W_DATA/' $$dir/rtl/lane_rd.sv; \
	if [ "$$(diff $(REVD_SRC)/rtl/lane_rd.sv $$dir/rtl/lane_rd.sv | grep -c '^>')" != 1 ]; then \
		echo "the code test was not changed on exactly one line"; exit 1; \
	fi; \
	sed 's|^$(REVD_SRC)/rtl/|'$$dir'/rtl/|' $< > $$dir/bench.f; \
	log=$$dir/run.log; \
	$(call simulate,$$dir/bench.f,lphy_tb,1,+test=width +seed=2 +ppm=-5600 +revision=D +period_ns=1,$$log); code=$$?; \
	if [ $$code -ne 0 ] && grep -q end_ahead_code $$log; then \
		echo "survivor 24: fails with end_ahead_code, as it must: $$(grep -m1 end_ahead_code $$log | sed 's/ \[.*//')"; \
	else \
		echo "survivor 24: MISSED (exit $$code, end_ahead_code not in the log)"; exit 1; \
	fi
