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

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.run)
	@for run in $(MODEL_RUNS); do \
	  echo "model: $$run"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$run.run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -A3 -E '^(Status|State Space Explored):' $(MODEL_BUILD)/$$run.log | grep -v -E '^(--)?$$'; \
	  if [ $$status -eq 124 ]; then echo "model: $$run ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "model: $$run failed, trace in $(MODEL_BUILD)/$$run.log"; exit 1; \
	  fi; \
	done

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

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
