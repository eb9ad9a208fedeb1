# ------------------------------------------------------------------------------
# bench.mk : Verilator build and runs of the testbench
# ------------------------------------------------------------------------------

# Sources and defines, from the design description (design_quad.json for the
# four-engine derivative)
DESIGN         ?= design.json
BENCH_TOP      := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
BENCH_DESIGN   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
BENCH_SOURCES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_DEFINES  := $(shell python3 -c 'import json; bench = json.load(open("$(DESIGN)"))["bench"]; \
                    print(" ".join("-D%s=%s" % item for item in bench.get("defines", {}).items()))')
BENCH_MODELS   := $(wildcard rtl/models/*.sv)

BENCH_BUILD    ?= build/tb$(patsubst design%.json,%,$(notdir $(DESIGN)))
BENCH_JOBS     ?= 3
BENCH_ONLY     ?=
BENCH_PROGRAM  := $(BENCH_BUILD)/verilator/bench

BENCH_ARGS     ?=

# Unknown registers start as random values, as in the sign-off build.
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique $(BENCH_DEFINES) \
                   -j $(BENCH_JOBS) --top-module cabac_tb --Mdir $(BENCH_BUILD)/verilator -o bench

.PHONY: bench bench-build bench-ports bench-range bench-fifo proof-table-word proof-reset-request proof-drain-select proof-view-sequencer proof-idle-lookup proof-older-buffer proof-below-view proof-decode-hold proof-gt3-offset proof-reset-rows proof-snapshot-store proof-restart-offset proof-ts-second proof-tag-ended proof-kept-edges

# Build
$(BENCH_PROGRAM): $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_SOURCES) $(DESIGN)
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_PROGRAM)

# Design under test and its port widths against the bench's engine count
bench-ports:
	@mkdir -p $(BENCH_BUILD)
	verilator --lint-only --timing -Wall -Wno-fatal --top-module cabac_tb $(BENCH_DEFINES) \
	  $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/ports.log 2>&1 || true
	@if grep -E '^%Warning-WIDTH.*tb/cabac_tb.sv.*port connection' $(BENCH_BUILD)/ports.log; then \
	  echo "$(BENCH_TOP) port widths differ from the bench's ENGINES"; exit 1; fi
	@if grep -q '^%Error' $(BENCH_BUILD)/ports.log; then grep -m 5 '^%Error' $(BENCH_BUILD)/ports.log; exit 1; fi
	@verilator -E -P $(BENCH_DEFINES) $(BENCH_SOURCES) | grep -q -E '^ *$(BENCH_TOP) +dut *\($$' \
	  || { echo "the bench does not instantiate $(BENCH_TOP) as dut with the defines of $(DESIGN)"; exit 1; }
	@echo "the bench instantiates $(BENCH_TOP), whose port widths match the bench's ENGINES"

# Runs
bench: bench-ports $(BENCH_PROGRAM)
	python3 tb/run_bench.py --design $(DESIGN) --command '$(BENCH_PROGRAM) {args} $(BENCH_ARGS)' --logs $(BENCH_BUILD)/runs \
	  --jobs $(BENCH_JOBS) --budget 40 $(if $(BENCH_ONLY),--only $(BENCH_ONLY))

# Reconstruction clock range, outside the sign-off runs
BENCH_RANGE_PERIODS ?= 1.1765 1.4286 1.85 1.9 2.35
BENCH_RANGE_ENDS    ?= 1.1765 2.35

bench-range: bench-ports $(BENCH_PROGRAM)
	python3 tb/run_bench.py --design $(DESIGN) --command '$(BENCH_PROGRAM) {args} $(BENCH_ARGS)' --logs $(BENCH_BUILD)/range \
	  --jobs $(BENCH_JOBS) \
	  $(foreach period,$(BENCH_RANGE_PERIODS),--run '+test=workload +recon_period_ns=$(period)') \
	  $(foreach period,$(BENCH_RANGE_ENDS),--run '+test=reset_core +rotations=3 +recon_period_ns=$(period)' \
	    --run '+test=reset_recon +rotations=3 +recon_period_ns=$(period)' --run '+test=stalls +seed=20 +recon_period_ns=$(period)')

# Coefficient FIFO alone
FIFO_SOURCES := rtl/cabac_pkg.sv rtl/cabac_clock_gate.sv rtl/cabac_sync.sv rtl/cabac_coef_out.sv \
                $(BENCH_MODELS) tb/cabac_tb_pkg.sv tb/coef_out_tb.sv
FIFO_PROGRAM := $(BENCH_BUILD)/fifo/bench
VERILATOR_FIFO := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --x-initial unique --x-assign unique \
                  -j $(BENCH_JOBS) --top-module coef_out_tb --Mdir $(BENCH_BUILD)/fifo -o bench

$(FIFO_PROGRAM): $(FIFO_SOURCES)
	@mkdir -p $(BENCH_BUILD)/fifo
	$(VERILATOR_FIFO) $(FIFO_SOURCES) > $(BENCH_BUILD)/fifo/build.log 2>&1 || { grep -m 5 '%Error' $(BENCH_BUILD)/fifo/build.log; exit 1; }

bench-fifo: $(FIFO_PROGRAM)
	python3 tb/run_bench.py --command '$(FIFO_PROGRAM) {args}' --logs $(BENCH_BUILD)/fifo/runs --jobs $(BENCH_JOBS) \
	  $(foreach period,$(BENCH_RANGE_ENDS) 1.4286,--run '+seed=1 +recon_period_ns=$(period)')

# Link 2's init-table word and field registers, proved to hold the link's
# packet whenever they are read
PROOF_BUILD ?= $(BENCH_BUILD)/proof

proof-table-word:
	@mkdir -p $(PROOF_BUILD)
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/table_word tb/formal/table_word.sby

# The FIFO's reset requests, each proved to be ready to fall at the first edge
# after every reset of its side of the specified width
proof-reset-request:
	@mkdir -p $(PROOF_BUILD)
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/reset_request tb/formal/reset_request.sby

# The level buffer's drain selection, proved to name the buffer being drained
# in every cycle of a drain
proof-drain-select:
	@mkdir -p $(PROOF_BUILD)
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/drain_select tb/formal/drain_select.sby

# Sequencer look-ahead: in a cycle mode no candidate reads entries 1 to 3 of
# the next transform-skip view or keeps a changed group offset, no regular
# candidate is a sign step, every regular template candidate at position 15
# or 14 outside the anchor's group lies in the group after it or is the first
# sig of group (0, 0), and a follow_two whose block-start value takes the
# diagonal step is equal wherever it is read
proof-view-sequencer:
	@mkdir -p $(PROOF_BUILD)
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/view_sequencer tb/formal/view_sequencer.sby

# Bit 4 of the next group's regular lower edge, column 1, reaches only sign
# steps of a regular block, which the sequencer never looks up
proof-below-view:
	python3 tb/formal/below_view_proof.py --out $(PROOF_BUILD)/below
	python3 tb/formal/below_view_proof.py --expect-fail --out $(PROOF_BUILD)/below-fail

# The gt3 kind term of the template flag stuck at 1 changes only group
# offsets of regular steps outside sig, gt1, par and gt3
proof-gt3-offset:
	python3 tb/formal/gt3_offset_proof.py --out $(PROOF_BUILD)/gt3
	python3 tb/formal/gt3_offset_proof.py --expect-fail --out $(PROOF_BUILD)/gt3-fail

# Every register behind the decode clock gate holds while its enable is low
proof-decode-hold:
	@mkdir -p $(PROOF_BUILD)
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/decode_hold tb/formal/decode_hold.sby

# The level buffer's older_buf, inverted at every drain start, selects the
# same buffer
proof-older-buffer:
	@mkdir -p $(PROOF_BUILD)
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/older_buffer tb/formal/older_buffer.sby

# Look-ahead results and base groups change nothing without a cycle mode
proof-idle-lookup:
	python3 tb/formal/idle_lookup.py --out $(PROOF_BUILD)/idle
	python3 tb/formal/idle_lookup.py --expect-fail --out $(PROOF_BUILD)/idle-fail

# Level assembly and the level buffer, proved to take no work in the first six
# cycles after every core reset. The mutant task reads a copy of level
# assembly whose reset sets rows_pending, which must fail.
RESET_ROWS_COPY := build/tb/proof/level_asm_rows.sv

proof-reset-rows:
	@mkdir -p $(PROOF_BUILD) $(dir $(RESET_ROWS_COPY))
	sed "s/rows_pending <= 1'b0;/rows_pending <= 1'b1;/" rtl/cabac_level_asm.sv > $(RESET_ROWS_COPY)
	@if cmp -s rtl/cabac_level_asm.sv $(RESET_ROWS_COPY); then echo "the reset of rows_pending was not found"; exit 1; fi
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/reset_rows tb/formal/reset_rows.sby

# No snapshot store is read in a cycle in which it is written
proof-snapshot-store:
	@mkdir -p $(PROOF_BUILD)
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/snapshot_store tb/formal/snapshot_store.sby

# The current step's offset after a restart with the sig term of its lookup
# stuck at 0, proved equal wherever the sequencer reads it
proof-restart-offset:
	python3 tb/formal/restart_offset_proof.py --out $(PROOF_BUILD)/restart
	python3 tb/formal/restart_offset_proof.py --expect-fail --out $(PROOF_BUILD)/restart-fail

# The second transform-skip remainder step, with b && p != 5'd17 inverted,
# proved to give the same end flag wherever it is read and the same state
# wherever it ends the remainder. The copy of the step is taken from the RTL.
TS_SECOND_STEP := build/tb/proof/rem_step_mutant.svh

proof-ts-second:
	@mkdir -p $(PROOF_BUILD) $(dir $(TS_SECOND_STEP))
	sed -n -e '/^  typedef struct packed {$$/,/^  } rem_t;$$/p' -e '/^  localparam int REM_BITS /p' \
	  -e '/^  function automatic logic \[REM_BITS:0\] rem_step(/,/^  endfunction$$/p' rtl/cabac_level_asm.sv \
	  | sed -e 's/ rem_step(/ rem_step_mutant(/' -e "s/if (\(b && p != 5'd17\))/if (!(\1))/" > $(TS_SECOND_STEP)
	@if ! grep -q "if (!(b && p != 5'd17))" $(TS_SECOND_STEP); then echo "the prefix condition of rem_step was not found"; exit 1; fi
	sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/ts_second tb/formal/ts_second.sby

# The restore term of the snapshot tag end, with restore_finish stuck at 0,
# proved to change no output of the sequencer. The mutant's copy is taken
# from the RTL, and so are two copies with the store choice of a save from
# before it replaced a kept snapshot of its own row.
TAG_ENDED_RTL   := $(PROOF_BUILD)/tag_ended_rtl
TAG_ENDED_OLDER := -e 's/^\(  assign save_store  *= \)holds_selected\[0\] ? 1.b0$$/\1tag_full[row_selected[0]] ? ~row_selected[0] : row_selected[0];/' \
                   -e '/^ *: holds_selected\[1\] ? 1.b1$$/d' \
                   -e '/^ *: (tag_full\[row_selected\[0\]\] ? ~row_selected\[0\] : row_selected\[0\]);$$/d'

proof-tag-ended:
	@mkdir -p $(TAG_ENDED_RTL)/older
	sed -e 's/^module cabac_snapshot #(/module cabac_snapshot_tag_ended #(/' \
	  -e "s/| (restore_finish && (tag_row\[bank\] == row_held - 8'd1))/| (1'b0 \&\& (tag_row[bank] == row_held - 8'd1))/" \
	  rtl/cabac_snapshot.sv > $(TAG_ENDED_RTL)/cabac_snapshot_tag_ended.sv
	@if ! grep -q "^module cabac_snapshot_tag_ended #(" $(TAG_ENDED_RTL)/cabac_snapshot_tag_ended.sv \
	  || ! grep -q "| (1'b0 && (tag_row\[bank\] == row_held - 8'd1))" $(TAG_ENDED_RTL)/cabac_snapshot_tag_ended.sv; then \
	  echo "the restore term of tag_ended was not found"; exit 1; fi
	sed $(TAG_ENDED_OLDER) rtl/cabac_snapshot.sv > $(TAG_ENDED_RTL)/older/cabac_snapshot.sv
	sed $(TAG_ENDED_OLDER) $(TAG_ENDED_RTL)/cabac_snapshot_tag_ended.sv > $(TAG_ENDED_RTL)/older/cabac_snapshot_tag_ended.sv
	@for copy in cabac_snapshot cabac_snapshot_tag_ended; do \
	  if grep -q ": holds_selected\[1\] ? 1'b1" $(TAG_ENDED_RTL)/older/$$copy.sv \
	    || ! grep -q "save_store  *= tag_full\[row_selected\[0\]\] ? ~row_selected\[0\] : row_selected\[0\];" \
	      $(TAG_ENDED_RTL)/older/$$copy.sv; then echo "the store choice of a save was not found"; exit 1; fi; \
	done
	TAG_ENDED_RTL=$(TAG_ENDED_RTL) sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/tag_ended tb/formal/tag_ended.sby

# The term of scan position 12 in file_coded stuck at 0, proved to change no
# result of the context selection wherever the kept edges of both copies
# agree with the level buffer. The mutant's copy is taken from the RTL.
KEPT_EDGES_RTL := $(PROOF_BUILD)/kept_edges_rtl

proof-kept-edges:
	@mkdir -p $(KEPT_EDGES_RTL)
	sed -e 's/^module cabac_ctx_select$$/module cabac_ctx_select_kept/' \
	  -e "s/file_coded = file_coded | (file_level\[i\] != 4'd0);/file_coded = file_coded | ((i == 12) ? 1'b0 : (file_level[i] != 4'd0));/" \
	  rtl/cabac_ctx_select.sv > $(KEPT_EDGES_RTL)/cabac_ctx_select_kept.sv
	@if ! grep -q "^module cabac_ctx_select_kept$$" $(KEPT_EDGES_RTL)/cabac_ctx_select_kept.sv \
	  || ! grep -q "file_coded | ((i == 12) ? 1'b0 : (file_level\[i\] != 4'd0));" $(KEPT_EDGES_RTL)/cabac_ctx_select_kept.sv; then \
	  echo "the term of file_coded was not found"; exit 1; fi
	KEPT_EDGES_RTL=$(KEPT_EDGES_RTL) sby -f -j $(BENCH_JOBS) --prefix $(PROOF_BUILD)/kept_edges tb/formal/kept_edges.sby

# ------------------------------------------------------------------------------
# Every proof, side by side
# ------------------------------------------------------------------------------

# The longest proofs start first. Each proof's log and verdict go to the
# verdict folder. The target prints every verdict with its time and fails
# if any proof fails or gives none.
.PHONY: proofs
PROOFS        ?= proof-view-sequencer proof-idle-lookup proof-tag-ended proof-decode-hold proof-drain-select \
                 proof-table-word proof-reset-rows proof-snapshot-store proof-restart-offset formal-view \
                 proof-kept-edges proof-reset-request proof-ts-second proof-below-view proof-gt3-offset \
                 proof-older-buffer
PROOF_JOBS    ?= 3
PROOF_VERDICT := $(PROOF_BUILD)/verdicts

$(PROOF_VERDICT)/%: FORCE
	@mkdir -p $(PROOF_VERDICT)
	@start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $* > $@.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "$*: $$result in $$(( $$(date +%s) - start )) s" > $@

proofs:
	@rm -rf $(PROOF_VERDICT)
	@$(MAKE) --no-print-directory -k -j $(PROOF_JOBS) $(addprefix $(PROOF_VERDICT)/,$(PROOFS)); \
	    status=0; \
	    for proof in $(PROOFS); do \
	        if [ -f $(PROOF_VERDICT)/$$proof ]; then cat $(PROOF_VERDICT)/$$proof; \
	        else echo "$$proof: no verdict"; status=1; fi; \
	        grep -q ': passed in' $(PROOF_VERDICT)/$$proof 2>/dev/null || status=1; \
	    done; \
	    if [ $$status -ne 0 ]; then echo "proofs: failed (logs in $(PROOF_VERDICT))"; exit 1; fi; \
	    echo "proofs: passed"
