# Murphi models of the queue manager protocol (rumur), run outside CI

MODEL_SRC := model
MODEL_OUT := build/model
MODEL_THREADS := 3
MODEL_TIMEOUT := 300

RUMUR := rumur
RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS)
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16

# pipeline model sizes besides the file's own (one queue, five sub-lists)
PIPE_TWO_QUEUES := s/^  QUEUES: 1;/  QUEUES: 2;/; s/^  SUBLISTS: 5;/  SUBLISTS: 2;/; s/^  INDICES: 3;/  INDICES: 2;/
PIPE_SHALLOW := s/^  SUBLISTS: 5;/  SUBLISTS: 2;/; s/^  STAGE_DEPTH: 2;/  STAGE_DEPTH: 1;/

# each rule switch turned off must give an error
MODEL_MUTANTS := msg_no_forward msg_no_behind pipe_no_pending pipe_no_stall

.PHONY: model model-pass model-mutants
model: model-pass model-mutants

model-pass: $(addprefix $(MODEL_OUT)/,pbm_msg.pass pbm_pipe.pass pbm_pipe_two_queues.pass pbm_pipe_shallow.pass)

model-mutants: $(addprefix $(MODEL_OUT)/,$(addsuffix .fail,$(MODEL_MUTANTS)))

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/pbm_msg.m: $(MODEL_SRC)/pbm_msg.m | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/pbm_pipe.m: $(MODEL_SRC)/pbm_pipe.m | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/pbm_pipe_two_queues.m: $(MODEL_SRC)/pbm_pipe.m | $(MODEL_OUT)
	sed '$(PIPE_TWO_QUEUES)' $< > $@

$(MODEL_OUT)/pbm_pipe_shallow.m: $(MODEL_SRC)/pbm_pipe.m | $(MODEL_OUT)
	sed '$(PIPE_SHALLOW)' $< > $@

$(MODEL_OUT)/msg_no_forward.m: $(MODEL_SRC)/pbm_msg.m | $(MODEL_OUT)
	sed 's/^  RULE_FORWARD: true;/  RULE_FORWARD: false;/' $< > $@

$(MODEL_OUT)/msg_no_behind.m: $(MODEL_SRC)/pbm_msg.m | $(MODEL_OUT)
	sed 's/^  RULE_BEHIND: true;/  RULE_BEHIND: false;/' $< > $@

$(MODEL_OUT)/pipe_no_pending.m: $(MODEL_SRC)/pbm_pipe.m | $(MODEL_OUT)
	sed 's/^  RULE_PENDING_DECISION: true;/  RULE_PENDING_DECISION: false;/' $< > $@

$(MODEL_OUT)/pipe_no_stall.m: $(MODEL_SRC)/pbm_pipe.m | $(MODEL_OUT)
	sed '$(PIPE_SHALLOW); s/^  RULE_STALL: true;/  RULE_STALL: false;/' $< > $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a pass needs the verifier's own verdict; a time-out or crash fails
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_OUT)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	tail -3 $(MODEL_OUT)/$*.log > $@

# a rule switched off must be caught by an assertion, not by a time-out
$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.verifier
	! timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_OUT)/$*.log 2>&1
	grep -q 'error(s) found' $(MODEL_OUT)/$*.log
	grep -m1 -E 'failed|Assertion' $(MODEL_OUT)/$*.log > $@
