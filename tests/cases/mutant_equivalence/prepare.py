#!/usr/bin/env python3
import argparse
import os
import shutil
from pathlib import Path

CASE = Path(__file__).resolve().parent
ROOT = CASE.parents[2]
KIT_SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
CLOCK_GATE = ROOT / "tb/scan/sg13g2_slgcp_1.v"


def mutate(text, *changes):
    for old, new in changes:
        if text.count(old) != 1:
            raise SystemExit(f"mutant-proofs: FAIL '{old}' is not found exactly once in '{text.strip()}'")
        text = text.replace(old, new)
    return text


# MUTANT 19
# bank_walker.sv:139, state[3] inverted in 'state == FINISH', so the set lock covers CLEAR instead of FINISH.
IN_SET = "  assign in_set = (state == READ) | (state == DECIDE) | (state == UPDATE) | (state == COPY) | (state == FINISH);\n"
IN_SET_MUTANT = mutate(IN_SET, ("in_set =", "in_set_mutant ="), ("(state == FINISH)", "({~state[3], state[2:0]} == FINISH)"))

# The tag clear is cut to 4 cycles in the planted faults of the whole bank, so that the bound reaches them.
CLEAR_END = ("          if (clear_set == 8'd255) begin\n", "          if (clear_set == 8'd3) begin\n")

MUTANT_19 = [
    ("rtl/bank/bank_walker.sv", IN_SET, IN_SET + "  logic in_set_mutant;\n" + IN_SET_MUTANT),
]
# COPY left out of the mutant's lock
FAULT_19 = [
    ("rtl/bank/bank_walker.sv", IN_SET_MUTANT, mutate(IN_SET_MUTANT, ("(state == COPY) | ", ""))),
    ("rtl/bank/bank_walker.sv", *CLEAR_END),
]

# MUTANT 20
# bank_wbuf.sv:109, entry_full is never reset. The mutant's flags are a copy of the flag process with its reset
# pin tied high. The copy's valid flags are read by nothing.
FLAGS = """    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_full[e] <= 1'b0;
      end else begin
        if (alloc & (tail_pointer == INDEX_W'(e))) begin
          entry_valid[e] <= 1'b1;
          entry_full[e] <= 1'b0;
        end else if (release_line & (head == INDEX_W'(e))) begin
          entry_valid[e] <= 1'b0;
        end
        if (row1_load[e]) begin
          entry_full[e] <= 1'b1;
        end
      end
    end
"""
FLAGS_MUTANT = mutate(
    FLAGS,
    ("@(posedge clk_core or negedge rst_n)", "@(posedge clk_core)"),
    ("if (!rst_n)", "if (!1'b1)"),
).replace("entry_valid[e]", "entry_valid_mutant[e]").replace("entry_full[e]", "entry_full_mutant[e]")
FLAGS_DECLARED = "  logic [WB_ENTRIES-1:0]    entry_full;\n"
LINE_READY = "  assign line_ready = (unsent != '0) & entry_full[send_pointer];\n"

MUTANT_20 = [
    ("rtl/bank/bank_wbuf.sv", FLAGS_DECLARED, FLAGS_DECLARED
        + "  logic [WB_ENTRIES-1:0]    entry_valid_mutant;\n"
        + "  logic [WB_ENTRIES-1:0]    entry_full_mutant;\n"
        + "  logic                     line_ready_mutant;\n"),
    ("rtl/bank/bank_wbuf.sv", FLAGS, FLAGS + "\n" + FLAGS_MUTANT),
    ("rtl/bank/bank_wbuf.sv", LINE_READY, LINE_READY
        + mutate(LINE_READY, ("line_ready =", "line_ready_mutant ="), ("entry_full[", "entry_full_mutant["))),
]
# Allocation no longer clears the mutant's flags
FAULT_20 = [
    ("rtl/bank/bank_wbuf.sv",
        "          entry_valid_mutant[e] <= 1'b1;\n          entry_full_mutant[e] <= 1'b0;\n",
        "          entry_valid_mutant[e] <= 1'b1;\n"),
]

# MUTANT 29
# bank_pipe.sv:174, '~miss_op_valid' stuck at 1 in select_walk.
SELECT_WALK = """  assign select_walk = slot_free
                     & ~miss_op_valid
                     & walk_valid
                     & ~outcome_block
                     & (walk_continue | ~(request_ok & next_replay));
"""
SCAN_VALID = "      SCAN: op_valid = wbuf_free_one & ~snoop_busy & ~miss_busy;\n"

MUTANT_29 = [
    ("rtl/bank/bank_pipe.sv", SELECT_WALK, SELECT_WALK + "  logic select_walk_mutant;\n"
        + mutate(SELECT_WALK, ("select_walk =", "select_walk_mutant ="), ("~miss_op_valid", "1'b1"))),
]
# Walker scan that does not wait for the miss engine
FAULT_29 = [
    ("rtl/bank/bank_walker.sv", SCAN_VALID, mutate(SCAN_VALID, (" & ~miss_busy", ""))),
    ("rtl/bank/bank_walker.sv", *CLEAR_END),
]

MUTANTS = {19: (MUTANT_19, FAULT_19), 20: (MUTANT_20, FAULT_20), 29: (MUTANT_29, FAULT_29)}


def apply(tree, edits):
    for name, old, new in edits:
        path = tree / name
        text = path.read_text()
        if text.count(old) != 1:
            raise SystemExit(f"mutant-proofs: FAIL {name} does not hold this text exactly once:\n{old}")
        path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", type=int, choices=sorted(MUTANTS), required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    mutation, fault = MUTANTS[args.mutant]
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # MUTANT COPY AND PLANTED FAULT
    shutil.copytree(ROOT / "rtl", work / "mutant/rtl")
    apply(work / "mutant", mutation)
    shutil.copytree(work / "mutant/rtl", work / "fault/rtl")
    apply(work / "fault", fault)

    # MODELS
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("mutant-proofs: FAIL PDK_ROOT is not set")
    models = work / "models"
    models.mkdir()
    for sram in KIT_SRAMS:
        shutil.copy(Path(pdk) / f"ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{sram}.v", models)
    shutil.copy(CLOCK_GATE, models)

    # HARNESS
    shutil.copy(CASE / "mutant_check.sv", work)
    shutil.copy(CASE / f"mutant{args.mutant}_check.sv", work)
    shutil.copy(CASE / f"mutant{args.mutant}.sby", work)


if __name__ == "__main__":
    main()
