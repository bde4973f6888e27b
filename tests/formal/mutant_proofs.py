#!/usr/bin/env python3
"""Prove that surviving mutants change no result, and see each proof fail on a broken design."""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FORMAL = os.path.join(ROOT, "tests", "formal")

# The .sby files read the edited sources from here
OUT = os.path.join(ROOT, "build", "formal")

# Each edit renames a module and changes one text that must occur exactly once. The mutated
# design is the sign-off mutant, and the broken one changes a result, so its proof must fail.
# A lemma that holds for the design itself takes an unchanged copy (no text) in place of the
# mutant.
PROOFS = [
    {
        "name": "round_carry",
        "mutant": "27, carried_exponent[6] stuck at 1 in u_output_path.u_corner_average.u_round_product",
        "mutated": [
            ("cg_fp32_round.sv", "cg_fp32_round_mutated",
             "assign carried_exponent = exponent + 10'd1;",
             "assign carried_exponent = (exponent + 10'd1) | 10'h040;"),
            ("cg_corner_average.sv", "cg_corner_average_mutated",
             "cg_fp32_round u_round_product (", "cg_fp32_round_mutated u_round_product ("),
        ],
        "broken": [
            ("cg_fp32_round.sv", "cg_fp32_round_mutated",
             "round_carry ? carried_exponent[7:0] : exponent[7:0]",
             "round_carry ? carried_exponent[7:0] : exponent[7:0] | 8'h40"),
            ("cg_corner_average.sv", "cg_corner_average_mutated",
             "cg_fp32_round u_round_product (", "cg_fp32_round_mutated u_round_product ("),
        ],
    },
    {
        "name": "miss_slot",
        "mutant": "92, texel_fetch[1] stuck at 1 in u_cache.u_miss_decision.in_slot",
        "mutated": [
            ("cg_miss_decision.sv", "cg_miss_decision_mutated",
             "in_slot[k] = texel_fetch[k] & (texel_second[k] == slot_second);",
             "in_slot[k] = (texel_fetch[k] | (k == 1)) & (texel_second[k] == slot_second);"),
        ],
        "broken": [
            ("cg_miss_decision.sv", "cg_miss_decision_mutated",
             "in_slot[k] = texel_fetch[k] & (texel_second[k] == slot_second);",
             "in_slot[k] = texel_fetch[k] & ((texel_second[k] == slot_second) | (k == 1));"),
        ],
    },
    {
        "name": "issue_slot",
        "mutant": "92, read slots at the miss decision",
        "mutated": [
            ("cg_issue.sv", "cg_issue_checked", None, None),
        ],
        "broken": [
            ("cg_issue.sv", "cg_issue_checked",
             "slot_second_q      <= phase;", "slot_second_q      <= 1'b0;"),
        ],
    },
    {
        "name": "quad_off",
        "mutant": "92, at most one unfetched texel",
        "mutated": [
            ("cg_quad_former.sv", "cg_quad_former_checked", None, None),
        ],
        "broken": [
            ("cg_quad_former.sv", "cg_quad_former_checked",
             "assign off_left   = (s_grid == 16'd0);", "assign off_left   = (s_grid <= 16'd3);"),
        ],
    },
    {
        "name": "parked_word",
        "mutant": "92, synthesized word in the parked queue",
        "mutated": [
            ("cg_parked_queue.sv", "cg_parked_queue_copy", None, None),
        ],
        "broken": [
            ("cg_parked_queue.sv", "cg_parked_queue_copy",
             "word_q[e]       <= write_word;", "word_q[e]       <= {write_word[2:0], write_word[3]};"),
        ],
    },
    {
        "name": "texel_word",
        "mutant": "92, synthesized word at the texel output",
        "mutated": [
            ("cg_texel_output.sv", "cg_texel_output_copy", None, None),
        ],
        "broken": [
            ("cg_texel_output.sv", "cg_texel_output_copy",
             "tx_operand[0] <= next_synth == 2'd0 ? next_word[1] : next_word[0];",
             "tx_operand[0] <= next_synth == 2'd1 ? next_word[1] : next_word[0];"),
        ],
    },
    {
        "name": "output_word",
        "mutant": "92, synthesized word in the output datapath",
        "mutated": [
            ("cg_output_path.sv", "cg_output_path_copy", None, None),
        ],
        "broken": [
            ("cg_output_path.sv", "cg_output_path_copy",
             "assign texel = second_synthesized[k] ? average_unorm : second_texel[k];",
             "assign texel = second_texel[k];"),
        ],
    },
    {
        "name": "average_gate",
        "mutant": "13, scan_en inverted at pin SE of u_output_path.u_gate_average_first.u_icg",
        "mutated": [
            ("cg_output_path.sv", "cg_output_path_mutated",
             "    .enable       (tx_valid & tx_corner),\n    .scan_en      (scan_en),",
             "    .enable       (tx_valid & tx_corner),\n    .scan_en      (~scan_en),"),
        ],
        "broken": [
            ("cg_output_path.sv", "cg_output_path_mutated",
             "    .enable       (tx_valid & tx_corner),\n    .scan_en      (scan_en),",
             "    .enable       (1'b0),\n    .scan_en      (scan_en),"),
        ],
    },
    {
        "name": "average_output",
        "mutant": "13, results of the output datapath",
        "mutated": [
            ("cg_output_path.sv", "cg_output_path_mutated",
             "    .enable       (tx_valid & tx_corner),\n    .scan_en      (scan_en),",
             "    .enable       (tx_valid & tx_corner),\n    .scan_en      (~scan_en),"),
        ],
        "broken": [
            ("cg_output_path.sv", "cg_output_path_mutated",
             "    .enable       (tx_valid & tx_corner),\n    .scan_en      (scan_en),",
             "    .enable       (1'b0),\n    .scan_en      (scan_en),"),
        ],
    },
    {
        "name": "face_key",
        "mutant": "14 of seed 3, 'dir_z[30:23] == 8'd0' stuck at 0 in u_front_end.u_face_select.key_z",
        "mutated": [
            ("cg_face_select.sv", "cg_face_select_mutated",
             "assign key_z = (dir_z[30:23] == 8'd0) ? 31'd0 : dir_z[30:0];",
             "assign key_z = 1'b0 ? 31'd0 : dir_z[30:0];"),
        ],
        "broken": [
            ("cg_face_select.sv", "cg_face_select_mutated",
             "assign key_y = (dir_y[30:23] == 8'd0) ? 31'd0 : dir_y[30:0];",
             "assign key_y = 1'b0 ? 31'd0 : dir_y[30:0];"),
        ],
    },
    {
        "name": "same_bank",
        "mutant": "106 of seed 3, banks of fetched texels in one block for u_cache.u_issue.same_block",
        "mutated": [
            ("cg_block_address.sv", "cg_block_address_checked", None, None),
        ],
        "broken": [
            ("cg_block_address.sv", "cg_block_address_checked",
             "((29'(texel_face[k]) << (2 * h)) | (29'(by) << h))", "(29'(by) << h)"),
        ],
    },
    {
        "name": "result_word",
        "mutant": "13 and 92, results offered by the result buffer",
        "mutated": [
            ("cg_result_buffer.sv", "cg_result_buffer_copy", None, None),
        ],
        "broken": [
            ("cg_result_buffer.sv", "cg_result_buffer_copy",
             "res_data <= head_data;", "res_data <= {out_tag, out_data};"),
        ],
    },
]

# sby's exit codes
STATUS = {0: "PASS", 1: "ERROR", 2: "FAIL", 4: "UNKNOWN", 8: "TIMEOUT", 16: "ERROR"}


def write_variant(out, variant, edits):
    folder = os.path.join(out, variant)
    os.makedirs(folder, exist_ok=True)
    for source, module, old, new in edits:
        with open(os.path.join(ROOT, "rtl", source)) as handle:
            text = handle.read()
        name = source[:-len(".sv")]
        header = "module %s " % name
        if text.count(header) != 1 or (old is not None and text.count(old) != 1):
            raise SystemExit("proofs: %s no longer holds the text that the edit expects" % source)
        text = text.replace(header, "module %s " % module)
        if old is not None:
            text = text.replace(old, new)
        with open(os.path.join(folder, module + ".sv"), "w") as handle:
            handle.write(text)


def run_task(proof, task, out, limit):
    started = time.time()
    command = ["sby", "-f", "--prefix", os.path.join(out, proof["name"]), proof["name"] + ".sby", task]
    try:
        result = subprocess.run(command, cwd=FORMAL, capture_output=True, text=True, timeout=limit)
        status = STATUS.get(result.returncode, "ERROR")
        lines = result.stdout.splitlines()
    except subprocess.TimeoutExpired:
        status = "TIMEOUT"
        lines = []
    log = os.path.join(out, "%s_%s.log" % (proof["name"], task))
    with open(log, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # Report a base case failure ahead of an induction one
    failed = [line.split("summary:")[1].strip() for line in lines if "failed assertion" in line]
    failed.sort(key=lambda line: " step " not in line)
    return status, time.time() - started, failed[:1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--only", nargs="*", help="names of the proofs to run")
    arguments = parser.parse_args()

    out = OUT
    os.makedirs(out, exist_ok=True)
    missed = []
    proofs = [proof for proof in PROOFS if not arguments.only or proof["name"] in arguments.only]
    for proof in proofs:
        write_variant(out, "mutated", proof["mutated"])
        write_variant(out, "broken", proof["broken"])
        for task, wanted in (("proof", "PASS"), ("check", "FAIL")):
            print("proofs: %s %s (mutant %s) running" % (proof["name"], task, proof["mutant"]), flush=True)
            status, seconds, failed = run_task(proof, task, out, arguments.limit)
            detail = (", " + failed[0]) if failed else ""
            print("proofs: %s %s %s in %.0f s, %s wanted%s" % (proof["name"], task, status, seconds,
                                                               wanted, detail), flush=True)
            if status != wanted:
                missed.append("%s %s" % (proof["name"], task))
    if missed:
        print("proofs: not as wanted: %s" % ", ".join(missed))
        print("proofs: %d passed, %d failed" % (2 * len(proofs) - len(missed), len(missed)))
        return 1
    print("proofs: %d passed, 0 failed" % (2 * len(proofs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
