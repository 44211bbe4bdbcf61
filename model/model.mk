MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_CC := gcc -O2 -mcx16

RUMUR_FLAGS_messages := --deadlock-detection stuttering
# the pipeline model ends each run idle, which is not a deadlock; the
# liveness property covers progress instead
RUMUR_FLAGS_pipeline := --deadlock-detection off

# the error that each earlier rule must produce
EXPECT_messages_v1 := write landed in a buffer after its unlink reply
EXPECT_messages_v2 := write landed in a buffer after its unlink reply
EXPECT_messages_v3 := invariant "no posted receive matches an unexpected message" failed
EXPECT_messages_v4 := abort of a message that an append has claimed
EXPECT_messages_v5 := message end for a receive that is no longer posted
EXPECT_messages_v6 := invariant "sequence order" failed
EXPECT_pipeline_v1 := message went to the list while a matching receive was visible
EXPECT_pipeline_v2 := message written at another offset than the previous commit left
EXPECT_pipeline_v3 := hit on the tag of an earlier receive
EXPECT_pipeline_v4 := commit bypass overwritten while another way still needs it
EXPECT_pipeline_v5 := message went to the list while a matching receive was visible
EXPECT_pipeline_v6 := receive given to a second message

MODEL_VARIANTS := $(sort $(patsubst EXPECT_%,%,$(filter EXPECT_%,$(.VARIABLES))))

.PHONY: model model-variants
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-messages_v0 model-pipeline_v0

model-variants: $(addprefix model-,$(MODEL_VARIANTS))

define model_pass
.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1).verifier
	@timeout $(MODEL_SECONDS) $$< > $(MODEL_BUILD)/$(1).log 2>&1; rc=$$$$?; \
	if [ $$$$rc -eq 124 ]; then \
	  echo "$(1): FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$$$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): pass,$$$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_BUILD)/$(1).log)"
endef

define model_fail
.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1).verifier
	@timeout $(MODEL_SECONDS) $$< > $(MODEL_BUILD)/$(1).log 2>&1; rc=$$$$?; \
	if [ $$$$rc -ne 1 ] || ! grep -qF '$(EXPECT_$(1))' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): FAIL, exit $$$$rc without the expected error, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): fails as expected ($(EXPECT_$(1)))"
endef

$(foreach run,messages_v0 pipeline_v0,$(eval $(call model_pass,$(run))))
$(foreach run,$(MODEL_VARIANTS),$(eval $(call model_fail,$(run))))

# a variant is the model with its VARIANT constant changed
$(MODEL_BUILD)/%.m: FORCE
	@mkdir -p $(MODEL_BUILD)
	@name=$(firstword $(subst _v, ,$*)); variant=$(lastword $(subst _v, ,$*)); \
	sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" model/murphi/$$name.m > $@.tmp; \
	grep -q "^  VARIANT: $$variant;" $@.tmp || { echo "no VARIANT constant in model/murphi/$$name.m"; exit 1; }; \
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# A variant's run must end on its own error. With several threads the search order varies,
# and variant pipeline_v5 met a form of MC-11 first in about one run in three on two threads,
# so the variants search on one thread, in a fixed order.
model_threads = $(if $(filter %_v0,$(1)),$(MODEL_THREADS),1)

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(call model_threads,$*) $(RUMUR_FLAGS_$(firstword $(subst _v, ,$*))) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
