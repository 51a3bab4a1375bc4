# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 3
MODEL_TIMEOUT := 300
MODEL_CC := cc

# Variants: model, edits to its constants, expected outcome
MODEL_THREE_PACKETS := s/PACKETS : 2;/PACKETS : 3;/; s/PATH_CHOICES : 25/PATH_CHOICES : 125/; s/TAG_CHOICES : 4/TAG_CHOICES : 16/
MODEL_THREE := $(MODEL_THREE_PACKETS); /^liveness/,$$d
MODEL_REVIEW := s/FIRST_PATHS : 0/FIRST_PATHS : 6/; s/LAST_PATHS : PATH_CHOICES-1/LAST_PATHS : 6/; s/FIRST_TAGS : 0/FIRST_TAGS : 3/; s/LAST_TAGS : TAG_CHOICES-1/LAST_TAGS : 3/
MODEL_SAME_BRICK := s/LAST_PATHS : PATH_CHOICES-1/LAST_PATHS : 0/; s/FIRST_TAGS : 0/FIRST_TAGS : 2/; s/LAST_TAGS : TAG_CHOICES-1/LAST_TAGS : 2/
MODEL_HAND_ON := s/LAST_PATHS : PATH_CHOICES-1/LAST_PATHS : 0/; s/FIRST_TAGS : 0/FIRST_TAGS : 5/; s/LAST_TAGS : TAG_CHOICES-1/LAST_TAGS : 5/
MODEL_TWO_ENTRIES := s/PARK_ENTRIES : 1/PARK_ENTRIES : 2/
MODEL_LOOSE := s/STRICT_COUNTS : true/STRICT_COUNTS : false/
MODEL_NO_CANCEL := s/CANCEL_ON_REPLACE : true/CANCEL_ON_REPLACE : false/
MODEL_SIX_CYCLE_PLANES := s/PLANE_CYCLES : 5;/PLANE_CYCLES : 6;/
MODEL_FIRST_HALF := s/LAST_TAGS : TAG_CHOICES-1/LAST_TAGS : 7/
MODEL_SECOND_HALF := s/FIRST_TAGS : 0/FIRST_TAGS : 8/
MODEL_CLAIM_CASE := s/PACKETS : 2;/PACKETS : 5;/; s/PATH_CHOICES : 25/PATH_CHOICES : 3125/; s/TAG_CHOICES : 4/TAG_CHOICES : 256/; s/LAST_PATHS : PATH_CHOICES-1/LAST_PATHS : 0/; s/FIRST_TAGS : 0/FIRST_TAGS : 85/; s/LAST_TAGS : TAG_CHOICES-1/LAST_TAGS : 85/; s/PARK_ENTRIES : 1/PARK_ENTRIES : 3/
MODEL_LOST_WAKE := invariant "every parked packet has a wake to come" failed
MODEL_PENDING_COUNT := invariant "a pending slot has no waiters" failed
MODEL_NO_PROGRESS := liveness property "every packet samples" violated

messages_model := residency_messages
messages_edits :=
messages_expect := pass

messages_two_entries_model := residency_messages
messages_two_entries_edits := $(MODEL_TWO_ENTRIES)
messages_two_entries_expect := pass

messages_unordered_model := residency_messages
messages_unordered_edits := s/IN_ORDER : true/IN_ORDER : false/
messages_unordered_expect := pass

messages_three_packets_first_half_model := residency_messages
messages_three_packets_first_half_edits := $(MODEL_THREE); $(MODEL_FIRST_HALF)
messages_three_packets_first_half_expect := pass

messages_three_packets_second_half_model := residency_messages
messages_three_packets_second_half_edits := $(MODEL_THREE); $(MODEL_SECOND_HALF)
messages_three_packets_second_half_expect := pass

messages_no_release_wake_model := residency_messages
messages_no_release_wake_edits := s/WAKE_ON_RELEASE : true/WAKE_ON_RELEASE : false/
messages_no_release_wake_expect := $(MODEL_LOST_WAKE)

loop_model := residency_loop
loop_edits :=
loop_expect := pass

loop_two_entries_model := residency_loop
loop_two_entries_edits := $(MODEL_TWO_ENTRIES)
loop_two_entries_expect := pass

loop_three_packets_model := residency_loop
loop_three_packets_edits := $(MODEL_THREE)
loop_three_packets_expect := pass

loop_three_packets_two_entries_model := residency_loop
loop_three_packets_two_entries_edits := $(MODEL_THREE); $(MODEL_TWO_ENTRIES)
loop_three_packets_two_entries_expect := pass

loop_three_packets_no_cancel_model := residency_loop
loop_three_packets_no_cancel_edits := $(MODEL_THREE); $(MODEL_NO_CANCEL)
loop_three_packets_no_cancel_expect := $(MODEL_PENDING_COUNT)

loop_three_packets_loose_model := residency_loop
loop_three_packets_loose_edits := $(MODEL_THREE); $(MODEL_NO_CANCEL); $(MODEL_LOOSE)
loop_three_packets_loose_expect := pass

loop_six_cycle_planes_model := residency_loop
loop_six_cycle_planes_edits := $(MODEL_SIX_CYCLE_PLANES)
loop_six_cycle_planes_expect := pass

loop_three_packets_six_cycle_planes_model := residency_loop
loop_three_packets_six_cycle_planes_edits := $(MODEL_THREE); $(MODEL_SIX_CYCLE_PLANES)
loop_three_packets_six_cycle_planes_expect := pass

loop_review_pinned_model := residency_loop
loop_review_pinned_edits := $(MODEL_REVIEW); s/REQUEST_LIMIT : 0/REQUEST_LIMIT : 4/
loop_review_pinned_expect := pass

loop_review_pinned_two_entries_model := residency_loop
loop_review_pinned_two_entries_edits := $(MODEL_REVIEW); $(MODEL_TWO_ENTRIES); s/REQUEST_LIMIT : 0/REQUEST_LIMIT : 4/
loop_review_pinned_two_entries_expect := pass

loop_review_unpinned_model := residency_loop
loop_review_unpinned_edits := $(MODEL_REVIEW); s/PINNING : true/PINNING : false/
loop_review_unpinned_expect := invariant "fills between samples stay bounded" failed

loop_wake_case_model := residency_loop
loop_wake_case_edits := $(MODEL_SAME_BRICK); $(MODEL_TWO_ENTRIES); s/REQUEST_LIMIT : 0/REQUEST_LIMIT : 1/
loop_wake_case_expect := pass

loop_no_park_wake_model := residency_loop
loop_no_park_wake_edits := $(MODEL_SAME_BRICK); $(MODEL_TWO_ENTRIES); s/WAKE_ON_PARK : true/WAKE_ON_PARK : false/
loop_no_park_wake_expect := $(MODEL_LOST_WAKE)

loop_no_release_wake_model := residency_loop
loop_no_release_wake_edits := s/WAKE_ON_RELEASE : true/WAKE_ON_RELEASE : false/
loop_no_release_wake_expect := $(MODEL_LOST_WAKE)

loop_release_race_model := residency_loop
loop_release_race_edits := $(MODEL_THREE_PACKETS); $(MODEL_HAND_ON)
loop_release_race_expect := pass

loop_release_race_two_entries_model := residency_loop
loop_release_race_two_entries_edits := $(MODEL_THREE_PACKETS); $(MODEL_HAND_ON); $(MODEL_TWO_ENTRIES); s/REQUEST_LIMIT : 0/REQUEST_LIMIT : 2/
loop_release_race_two_entries_expect := pass

loop_release_race_no_cancel_model := residency_loop
loop_release_race_no_cancel_edits := $(MODEL_THREE_PACKETS); $(MODEL_HAND_ON); $(MODEL_NO_CANCEL)
loop_release_race_no_cancel_expect := $(MODEL_PENDING_COUNT)

loop_release_race_loose_model := residency_loop
loop_release_race_loose_edits := $(MODEL_THREE_PACKETS); $(MODEL_HAND_ON); $(MODEL_TWO_ENTRIES); $(MODEL_NO_CANCEL); $(MODEL_LOOSE); s/REQUEST_LIMIT : 0/REQUEST_LIMIT : 2/
loop_release_race_loose_expect := pass

loop_claim_case_model := residency_loop
loop_claim_case_edits := $(MODEL_CLAIM_CASE)
loop_claim_case_expect := pass

loop_claim_case_no_claim_model := residency_loop
loop_claim_case_no_claim_edits := $(MODEL_CLAIM_CASE); s/CLAIMS : true/CLAIMS : false/
loop_claim_case_no_claim_expect := $(MODEL_NO_PROGRESS)

loop_claim_case_no_keep_model := residency_loop
loop_claim_case_no_keep_edits := $(MODEL_CLAIM_CASE); s/KEEP_OWN_MISSES : true/KEEP_OWN_MISSES : false/
loop_claim_case_no_keep_expect := $(MODEL_LOST_WAKE)

MODEL_RUNS := messages messages_two_entries messages_unordered \
  messages_three_packets_first_half messages_three_packets_second_half \
  messages_no_release_wake \
  loop loop_two_entries loop_three_packets loop_three_packets_two_entries \
  loop_three_packets_no_cancel loop_three_packets_loose \
  loop_six_cycle_planes loop_three_packets_six_cycle_planes \
  loop_review_pinned loop_review_pinned_two_entries loop_review_unpinned \
  loop_wake_case loop_no_park_wake loop_no_release_wake \
  loop_release_race loop_release_race_two_entries loop_release_race_no_cancel \
  loop_release_race_loose \
  loop_claim_case loop_claim_case_no_claim loop_claim_case_no_keep

# Check one variant; a run that was meant to fail must fail with its own error
define model_run
	@echo "model: $(1): generating from $($(1)_model).m"
	@printf '%s\n' '$($(1)_edits)' | sed 's/; /\n/g' | while read -r edit; do \
	  [ -n "$$edit" ] || continue; \
	  case "$$edit" in s/*) probe="$${edit}p" ;; *) probe="$${edit%d}p" ;; esac; \
	  if ! sed -n "$$probe" $(MODEL_DIR)/$($(1)_model).m | grep -q .; then \
	    echo "model: $(1): FAIL, the edit '$$edit' matches nothing in $($(1)_model).m"; exit 1; \
	  fi; \
	done
	@sed -e '$($(1)_edits)' $(MODEL_DIR)/$($(1)_model).m > $(MODEL_BUILD)/$(1).m
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo 'model: $(1): checking, expecting $(if $(filter pass,$($(1)_expect)),no error,$($(1)_expect))'
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ '$($(1)_expect)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    grep -A3 'error trace for\|violated' $(MODEL_BUILD)/$(1).log; \
	    echo "model: $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "model: $(1): pass, $$states in $$seconds s"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($(1)_expect)' $(MODEL_BUILD)/$(1).log; then \
	    grep -A3 'error trace for\|violated' $(MODEL_BUILD)/$(1).log; \
	    echo "model: $(1): FAIL, the expected counterexample was not found"; exit 1; \
	  fi; \
	  echo "model: $(1): counterexample found as expected, $$states in $$seconds s"; \
	fi

endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(foreach run,$(MODEL_RUNS),$(call model_run,$(run)))
	@echo "model: all $(words $(MODEL_RUNS)) runs as expected"
