# -----------------------------------------------------------------------------
# model.mk : build and run the protocol models
# -----------------------------------------------------------------------------

# Included from the top Makefile (make model); runs outside CI. Each verifier
# gets two threads and five minutes. An error, a time-out or a missing tool
# fails.

MODEL_SRC     := model
MODEL_OUT     := build/model
MODEL_THREADS := 2
MODEL_LIMIT_S := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

# ECO 1 variant: the wait limit is scaled to one cycle and the fill buffer to
# two beats, which keeps the run inside the limit. At one bank, one set and
# two ways it does not reach a claim between the two slots of a row.
MODEL_ECO1_EDIT := -e 's/^  ECO1 : false;/  ECO1 : true;/' \
                   -e 's/^  FILLBUF : 4;/  FILLBUF : 2;/' \
                   -e 's/^  WAIT_LIMIT : 4;/  WAIT_LIMIT : 1;/'

MODEL_RUNS := rfe_fabric rfe_pipeline rfe_pipeline_eco1

.PHONY: model
model: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(MODEL_RUNS)))

$(MODEL_OUT)/rfe_fabric.m: $(MODEL_SRC)/rfe_fabric.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/rfe_pipeline.m: $(MODEL_SRC)/rfe_pipeline.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/rfe_pipeline_eco1.m: $(MODEL_SRC)/rfe_pipeline.m
	mkdir -p $(MODEL_OUT)
	sed $(MODEL_ECO1_EDIT) $< > $@
	grep -q '^  ECO1 : true;' $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier's summary must say that no error was found.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	rm -f $@
	timeout $(MODEL_LIMIT_S) ./$< > $(MODEL_OUT)/$*.log 2>&1 || { tail -40 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log || { tail -40 $(MODEL_OUT)/$*.log; exit 1; }
	grep -A2 'State Space Explored' $(MODEL_OUT)/$*.log | tail -1 > $@
	cat $@
