OUT ?= $(abspath ../build/model)
TIMEOUT ?= 1800

RUMUR = rumur
RUMUR_FLAGS = --colour off --deadlock-detection stuttering
CC = cc
MODEL_CFLAGS = -O2 -mcx16

MODELS = frame_rotation tile_cache capture_handshake

# planted bugs, each an edit of one model and the report that must follow
SELFTESTS = release_before_drain relock_releases_lock grant_ignores_release \
            fresh_limit_nominal fresh_limit_late period_kept_at_link_loss \
            age_kept_at_link_loss read_start_ignores_failure \
            replace_pinned_way flush_with_queued_samples present_on_first_word \
            miss_request_dropped pin_skips_issue_group pin_when_empty \
            toggles_cleared low_phase_once short_low_phase

release_before_drain.model = frame_rotation
release_before_drain.edit = s/RELEASE_AFTER_DRAIN: true/RELEASE_AFTER_DRAIN: false/
release_before_drain.expect = writer fills a buffer that is locked or read|view reads a buffer that is not fully written

relock_releases_lock.model = frame_rotation
relock_releases_lock.edit = s/RELOCK_KEEPS_BUFFER: true/RELOCK_KEEPS_BUFFER: false/
relock_releases_lock.expect = writer fills a buffer that is locked or read|view reads a buffer that is not fully written

grant_ignores_release.model = frame_rotation
grant_ignores_release.edit = s/GRANT_WAITS_FOR_RELEASE: true/GRANT_WAITS_FOR_RELEASE: false/
grant_ignores_release.expect = no free buffer at frame start

fresh_limit_nominal.model = frame_rotation
fresh_limit_nominal.edit = s/return PERIOD_MAX;/return PERIOD_NOMINAL;/;s/return monitor.measured + GUARD_TICKS;/return PERIOD_NOMINAL;/
fresh_limit_nominal.expect = healthy camera marked dropped

fresh_limit_late.model = frame_rotation
fresh_limit_late.edit = s/return monitor.measured + GUARD_TICKS;/return PERIOD_MAX;/
fresh_limit_late.expect = shown frame ended too long ago

period_kept_at_link_loss.model = frame_rotation
period_kept_at_link_loss.edit = s/MEASURE_PER_LINK: true/MEASURE_PER_LINK: false/
period_kept_at_link_loss.expect = healthy camera marked dropped|shown frame ended too long ago

age_kept_at_link_loss.model = frame_rotation
age_kept_at_link_loss.edit = s/AGE_SATURATES_WHILE_DOWN: true/AGE_SATURATES_WHILE_DOWN: false/
age_kept_at_link_loss.expect = shown frame ended too long ago

read_start_ignores_failure.model = frame_rotation
read_start_ignores_failure.edit = s/       | rotation.state\[rotation.locked\] = FAILED)/)/
read_start_ignores_failure.expect = liveness property "(time advances|views read)" violated|deadlock

replace_pinned_way.model = tile_cache
replace_pinned_way.edit = s/PIN_QUEUED_BLOCKS: true/PIN_QUEUED_BLOCKS: false/
replace_pinned_way.expect = queued block not held|sample reads another block

flush_with_queued_samples.model = tile_cache
flush_with_queued_samples.edit = s/FLUSH_WAITS_FOR_QUEUE: true/FLUSH_WAITS_FOR_QUEUE: false/
flush_with_queued_samples.expect = flush with a pinned way|queued block not held

present_on_first_word.model = tile_cache
present_on_first_word.edit = s/PRESENT_AFTER_LAST_WORD: true/PRESENT_AFTER_LAST_WORD: false/
present_on_first_word.expect = sample reads a word never refilled|sample reads another block

miss_request_dropped.model = tile_cache
miss_request_dropped.edit = s/add_request(c, q, incoming.part\[q\].way, incoming.part\[q\].block);/if q = 0 then add_request(c, q, incoming.part[q].way, incoming.part[q].block); end;/
miss_request_dropped.expect = deadlock

pin_skips_issue_group.model = tile_cache
pin_skips_issue_group.edit = s/PIN_ISSUE_GROUP: true/PIN_ISSUE_GROUP: false/
pin_skips_issue_group.expect = stamp rule misses a queued way|queued block not held|sample reads another block

pin_when_empty.model = tile_cache
pin_when_empty.edit = s/UNPIN_WHEN_EMPTY: true/UNPIN_WHEN_EMPTY: false/
pin_when_empty.expect = deadlock
# one thread had found no deadlock after 8 million states and 1,358 s, two threads find one
pin_when_empty.threads = 2

toggles_cleared.model = capture_handshake
toggles_cleared.edit = s/TOGGLES_KEPT: true/TOGGLES_KEPT: false/
toggles_cleared.expect = clk_mem takes an event that the camera never sent

# one reset is enough to cut an ack pulse short, and one thread needs 1,960 s for it
low_phase_once.model = capture_handshake
low_phase_once.edit = s/LOW_PHASE_REPEATED: true/LOW_PHASE_REPEATED: false/;s/RESETS: 2;/RESETS: 1;/
low_phase_once.expect = handshake does not complete after the last reset
low_phase_once.threads = 4

short_low_phase.model = capture_handshake
short_low_phase.edit = s/LOW_CYCLES: 6;/LOW_CYCLES: 3;/
short_low_phase.expect = clk_mem writes a half that the camera owns|camera fills a half that clk_mem holds

.PHONY: all check selftest clean
.SECONDARY:
.SECONDEXPANSION:

all check: $(MODELS:%=check-%)

selftest: $(SELFTESTS:%=selftest-%)

check-%: $(OUT)/%.bin
	TIMEOUT=$(TIMEOUT) ./run_model.sh pass $< $(OUT)/$*.log

selftest-%: $(OUT)/selftest/%.bin
	TIMEOUT=$(TIMEOUT) ./run_model.sh fail $< $(OUT)/selftest/$*.log '$($*.expect)'

$(OUT)/%.c: %.m
	mkdir -p $(OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# one thread, so that the counterexample is the shortest one, unless the fault sets its own
$(OUT)/selftest/%.c: $(OUT)/selftest/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(or $($*.threads),1) --output $@ $<

$(OUT)/selftest/%.m: $$($$*.model).m
	mkdir -p $(OUT)/selftest
	sed '$($*.edit)' $< > $@
	! cmp -s $< $@

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

clean:
	rm -f $(MODELS:%=$(OUT)/%.c) $(MODELS:%=$(OUT)/%.bin) $(MODELS:%=$(OUT)/%.log)
	rm -rf $(OUT)/selftest
