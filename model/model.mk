# Murphi models of the mesh links and the tag pipeline, run by rumur outside CI

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODEL_RUNS := links pipeline_a pipeline_b pipeline_c pipeline_d

# Sizes B, C and D of the pipeline model differ from size A in these constants only.
PIPELINE_SIZE_B := -e 's/^  SET_COUNT: 1;/  SET_COUNT: 2;/' \
                   -e 's/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/' \
                   -e 's/^  TAG_COUNT: 3;/  TAG_COUNT: 2;/' \
                   -e 's/^  SLOT_COUNT: 2;/  SLOT_COUNT: 1;/' \
                   -e 's/^  SAMPLED_SETS: 1;/  SAMPLED_SETS: 2;/' \
                   -e 's/^  WRITE_SETS: 1;/  WRITE_SETS: 0;/'
PIPELINE_SIZE_C := -e 's/^  SET_COUNT: 1;/  SET_COUNT: 2;/' \
                   -e 's/^  TAG_COUNT: 3;/  TAG_COUNT: 2;/' \
                   -e 's/^  SAMPLED_SETS: 1;/  SAMPLED_SETS: 0;/' \
                   -e 's/^  WRITE_SETS: 1;/  WRITE_SETS: 0;/'
PIPELINE_SIZE_D := -e 's/^  SET_COUNT: 1;/  SET_COUNT: 2;/' \
                   -e 's/^  TAG_COUNT: 3;/  TAG_COUNT: 2;/' \
                   -e 's/^  SAMPLED_SETS: 1;/  SAMPLED_SETS: 0;/' \
                   -e 's/^  INVALIDATE_SETS: 1;/  INVALIDATE_SETS: 0;/'

# The 2 MB derivative's sizes, where the way count shows: every way valid, a partition
# whose quota is WAY_COUNT holding all ways, an aging step over every way, and a shadow
# entry with a slot per way. Size 2M-A has four ways, 2M-B three ways and two partitions
# whose quotas are all three, as after reset, and 2M-C a shadow entry of four slots. WR
# requests stay out of these sizes, and samples out of 2M-A and 2M-B, to keep each run
# under the time limit.
MODEL_2M_RUNS := pipeline_2m_a pipeline_2m_b pipeline_2m_c

PIPELINE_SIZE_2M_A := -e 's/^  WAY_COUNT: 2;/  WAY_COUNT: 4;/' \
                      -e 's/^  TAG_COUNT: 3;/  TAG_COUNT: 5;/' \
                      -e 's/^  SLOT_COUNT: 2;/  SLOT_COUNT: 4;/' \
                      -e 's/^  SAMPLED_SETS: 1;/  SAMPLED_SETS: 0;/' \
                      -e 's/^  WRITE_SETS: 1;/  WRITE_SETS: 0;/'
PIPELINE_SIZE_2M_B := -e 's/^  WAY_COUNT: 2;/  WAY_COUNT: 3;/' \
                      -e 's/^  TAG_COUNT: 3;/  TAG_COUNT: 4;/' \
                      -e 's/^  PART_COUNT: 1;/  PART_COUNT: 2;/' \
                      -e 's/^  SLOT_COUNT: 2;/  SLOT_COUNT: 3;/' \
                      -e 's/^  SAMPLED_SETS: 1;/  SAMPLED_SETS: 0;/' \
                      -e 's/^  WRITE_SETS: 1;/  WRITE_SETS: 0;/'
PIPELINE_SIZE_2M_C := -e 's/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/' \
                      -e 's/^  TAG_COUNT: 3;/  TAG_COUNT: 5;/' \
                      -e 's/^  SLOT_COUNT: 2;/  SLOT_COUNT: 4;/' \
                      -e 's/^  WRITE_SETS: 1;/  WRITE_SETS: 0;/'

# model_check: runs
# Each run must end within the time limit with no error found.
define model_check
	@for run in $(1); do \
	  echo "model: $$run"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$run.run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -A3 -E '^(Status|State Space Explored):' $(MODEL_BUILD)/$$run.log | grep -v -E '^(--)?$$'; \
	  if [ $$status -eq 124 ]; then echo "model: $$run ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "model: $$run failed, trace in $(MODEL_BUILD)/$$run.log"; exit 1; \
	  fi; \
	done
endef

.PHONY: model model-2m
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.run)
	$(call model_check,$(MODEL_RUNS))

model-2m: $(MODEL_2M_RUNS:%=$(MODEL_BUILD)/%.run)
	$(call model_check,$(MODEL_2M_RUNS))

$(MODEL_BUILD)/links.m: $(MODEL_DIR)/links.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_a.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_b.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(@D)
	sed $(PIPELINE_SIZE_B) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 6

$(MODEL_BUILD)/pipeline_c.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(@D)
	sed $(PIPELINE_SIZE_C) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

$(MODEL_BUILD)/pipeline_d.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(@D)
	sed $(PIPELINE_SIZE_D) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

$(MODEL_BUILD)/pipeline_2m_a.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(@D)
	sed $(PIPELINE_SIZE_2M_A) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 5

$(MODEL_BUILD)/pipeline_2m_b.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(@D)
	sed $(PIPELINE_SIZE_2M_B) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 6

$(MODEL_BUILD)/pipeline_2m_c.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(@D)
	sed $(PIPELINE_SIZE_2M_C) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

# Bad input for the derivative's sizes: at size 2M-A, a V2 result that reaches the next
# lookup's V1 in every way but the last must fail.
$(MODEL_BUILD)/pipeline_2m_last_way.m: $(MODEL_BUILD)/pipeline_2m_a.m
	sed 's/^          if v2_write.mask\[way\] then/          if v2_write.mask[way] \& way + 1 < WAY_COUNT then/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

.PHONY: model-2m-selftest
model-2m-selftest: $(MODEL_BUILD)/pipeline_2m_last_way.run
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/pipeline_2m_last_way.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "bad   pipeline_2m_last_way: ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif grep -q 'No error found' $(MODEL_BUILD)/pipeline_2m_last_way.log; then \
	  echo "bad   pipeline_2m_last_way: passed on its bad input"; exit 1; \
	elif grep -q 'Assertion failed: .*lookup saw words out of request order' $(MODEL_BUILD)/pipeline_2m_last_way.log; then \
	  echo "ok    pipeline_2m_last_way: $$(grep -m1 -o 'lookup saw words out of request order' $(MODEL_BUILD)/pipeline_2m_last_way.log)"; \
	else \
	  echo "bad   pipeline_2m_last_way: failed otherwise"; tail -n 3 $(MODEL_BUILD)/pipeline_2m_last_way.log; exit 1; \
	fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
