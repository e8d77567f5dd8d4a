# ===========================================================================
# model.mk : Murphi models of the frame buffer protocols
# ===========================================================================

MODEL_SOURCE := model/murphi
MODEL_BUILD  := build/model_check
MODEL_RUMUR  := rumur --threads 2 --pack-state off --deadlock-detection stuck
MODEL_CC     := cc -std=gnu11 -O2 -mcx16
MODEL_RUNS   := frame_buffer bank_slice_decode bank_slice_fill_parse

.PHONY: model model-faults

# ---------------------------------------------------------------------------
# Model copies
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/frame_buffer.m: $(MODEL_SOURCE)/frame_buffer.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/bank_slice_decode.m: $(MODEL_SOURCE)/bank_slice.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# The second phase is the same model with its phase constant set.
$(MODEL_BUILD)/bank_slice_fill_parse.m: $(MODEL_SOURCE)/bank_slice.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FILL_PARSE : false;$$/  FILL_PARSE : true;/' $< > $@
	! cmp -s $< $@

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Every run must end with no error and within its time limit.
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_RUNS)))
	@for run in $(MODEL_RUNS); do \
	  echo "model $$run"; \
	  timeout 600 $(MODEL_BUILD)/$$run.verifier > $(MODEL_BUILD)/$$run.log || { tail -n 40 $(MODEL_BUILD)/$$run.log; exit 1; }; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$run.log || exit 1; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$$run.log | grep states; \
	done

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# name, model, literal text, its replacement, expected message
MODEL_FAULT = \
	mkdir -p $(MODEL_BUILD)/faults && \
	perl -pe 's/\Q$(3)\E/$(4)/' $(2) > $(MODEL_BUILD)/faults/$(1).m && \
	! cmp -s $(2) $(MODEL_BUILD)/faults/$(1).m && \
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/faults/$(1).c $(MODEL_BUILD)/faults/$(1).m && \
	$(MODEL_CC) -o $(MODEL_BUILD)/faults/$(1).verifier $(MODEL_BUILD)/faults/$(1).c -lpthread && \
	{ ! timeout 600 $(MODEL_BUILD)/faults/$(1).verifier > $(MODEL_BUILD)/faults/$(1).log; } && \
	grep -E -q '$(5)' $(MODEL_BUILD)/faults/$(1).log && \
	echo "fault $(1): caught, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/faults/$(1).log | grep -o '[0-9]* states')"

FRAME_MODEL := $(MODEL_SOURCE)/frame_buffer.m
DECODE_MODEL := $(MODEL_BUILD)/bank_slice_decode.m
FILL_MODEL  := $(MODEL_BUILD)/bank_slice_fill_parse.m
STALL_MODEL := $(MODEL_BUILD)/faults/bank_slice_stalls.m

model-faults: $(DECODE_MODEL) $(FILL_MODEL)
	$(call MODEL_FAULT,decode_done_under_parse,$(FRAME_MODEL),scheduler.state = Finish & !parser.busy,scheduler.state = Finish,decode_done while the parser is busy)
	$(call MODEL_FAULT,fence_one_column_late,$(FRAME_MODEL),column < parse_column(),column <= parse_column(),parser read a byte of another frame)
	$(call MODEL_FAULT,decode_before_credits,$(FRAME_MODEL),(forall b : bank_t do writer.credits[b] = DEPTH endforall),true,lane read a byte that is not its frame as received)
	$(call MODEL_FAULT,row_done_before_grant,$(FRAME_MODEL),all_credits(2+2*l),true,parser read a byte before its correction)
	$(call MODEL_FAULT,frame_start_while_held,$(FRAME_MODEL),writer.state != Held & ,,writer held while the frame decodes|erasure flags read after|decode_done while the writer is not held)
	$(call MODEL_FAULT,full_word_write,$(FILL_MODEL),if x = head.lane then,if true then,byte writes leave the other byte lanes alone)
	$(call MODEL_FAULT,credit_at_enqueue,$(DECODE_MODEL),credit_pulse[b][id] := (granted = id);,credit_pulse[b][id] := (request[id].valid & request[id].bank = b);,request queue overflow|credits conserved|credit returned above the limit)
	$(call MODEL_FAULT,merge_skips_last_granted,$(FILL_MODEL),for step := 1 to 2*LANES do,for step := 1 to 2*LANES-1 do,request waited past the limit)
	$(call MODEL_FAULT,merge_turns_without_grant,$(FILL_MODEL),class_last[b] := class_of(granted);,class_last[b] := class_of(granted); if class_of(granted) != RsClass & rs_candidate(b) != 0 then merge_last[b] := rs_candidate(b); endif;,request waited past the limit)
	mkdir -p $(MODEL_BUILD)/faults
	sed 's/^const STALLS : false;$$/const STALLS : true;/' $(FILL_MODEL) > $(STALL_MODEL)
	! cmp -s $(FILL_MODEL) $(STALL_MODEL)
	$(call MODEL_FAULT,tag_reused_when_returned,$(STALL_MODEL),return reorder[id][issue_tag[id]] = Free;,return reorder[id][issue_tag[id]] != Issued & reorder[id][issue_tag[id]] != Granted;,tag reused before its data was consumed)
