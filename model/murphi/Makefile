# Murphi models of the inter-thread handshake and the operand pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../../build/model

# Each run is a model with some constants changed, written NAME=VALUE.
RUNS := messages_exchange messages_exchange_one_entry messages_two_mailboxes \
        pipeline_one_bank pipeline_refused_writeback pipeline_two_banks

messages_exchange.model := itr_messages
messages_exchange_one_entry.model := itr_messages
messages_exchange_one_entry.set := ENTRIES=1
messages_two_mailboxes.model := itr_messages
messages_two_mailboxes.set := MAILBOXES=2

pipeline_one_bank.model := operand_pipeline
pipeline_refused_writeback.model := operand_pipeline
pipeline_refused_writeback.set := READS=1 WRITES=3
pipeline_two_banks.model := operand_pipeline
pipeline_two_banks.set := BANKS=2 BANK_WORDS=1

# Each of these turns one design rule off and must fail on the property named.
COUNTEREXAMPLES := messages_pointer_per_mailbox messages_reference_write_rule \
                   messages_no_entry_port_conflict pipeline_counts_as_written \
                   pipeline_no_forwarding pipeline_early_side_effects

messages_pointer_per_mailbox.model := itr_messages
messages_pointer_per_mailbox.set := MAILBOXES=2 SHARED_HEAD=false
messages_pointer_per_mailbox.expect := every thread can finish its work
messages_reference_write_rule.model := itr_messages
messages_reference_write_rule.set := REFERENCE_WRITE_RULE=true
messages_reference_write_rule.expect := every thread can finish its work
messages_no_entry_port_conflict.model := itr_messages
messages_no_entry_port_conflict.set := ENTRY_PORT_CONFLICT=false
messages_no_entry_port_conflict.expect := accepted write overwrites a value that was not consumed
pipeline_counts_as_written.model := operand_pipeline
pipeline_counts_as_written.set := READS=1 WRITES=3 REFIX_AFTER_REFUSAL=false
pipeline_counts_as_written.expect := every operand request completes or is refused within the bound
pipeline_no_forwarding.model := operand_pipeline
pipeline_no_forwarding.set := FORWARDING=false
pipeline_no_forwarding.expect := read returns a stale word
pipeline_early_side_effects.model := operand_pipeline
pipeline_early_side_effects.set := ALL_OR_NOTHING=false
pipeline_early_side_effects.expect := refused request had a side effect

.PHONY: all counterexamples clean
.SECONDEXPANSION:
.SECONDARY:

# One verifier at a time, so that no more than THREADS cores are busy.
.NOTPARALLEL:

all: $(RUNS:%=$(BUILD)/%.pass)

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.found)

$(BUILD):
	mkdir -p $@

# Fail if a constant to be changed is not in the model, so that no run
# silently checks the default size.
$(BUILD)/%.m: $$($$*.model).m Makefile | $(BUILD)
	@cp $< $@.tmp
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : [^;]*;" $@.tmp || { echo "$<: no constant $$name" >&2; exit 1; }; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

$(BUILD)/%.verifier: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $@ $(BUILD)/$*.c -lpthread

# A run that times out or ends without a verdict fails like an error does.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "checking $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no verdict within $(TIME_LIMIT) s" >&2; exit 1; fi; \
	grep -A1 "error trace for the error\|violated" $(BUILD)/$*.log >&2 || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then echo "$*: FAIL, see $(BUILD)/$*.log" >&2; exit 1; fi; \
	grep "states, .* rules fired" $(BUILD)/$*.log | tail -n 1
	@touch $@

$(BUILD)/%.found: $(BUILD)/%.verifier
	@rm -f $@
	@echo "reproducing $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no verdict within $(TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q "$($*.expect)" $(BUILD)/$*.log; then echo "$*: expected failure not found, see $(BUILD)/$*.log" >&2; exit 1; fi; \
	echo "$*: fails on \"$($*.expect)\" as expected"
	@touch $@

clean:
	rm -f $(foreach run,$(RUNS) $(COUNTEREXAMPLES),$(addprefix $(BUILD)/$(run),.m .c .verifier .log .pass .found))
