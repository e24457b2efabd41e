#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

# Each variant: the files to copy, each with the text as written and the text
# of the variant. A mutant's copies take renamed modules so that they can
# stand next to the design as written. A fault replaces its file outright and
# must make the matching proof fail.
VARIANTS = {
    "mutant22": {
        "rtl/rdoq_traceback.sv": [(
            "words_left <= {start_groups, 1'b0};",
            "words_left <= {start_groups, 1'b0} | 8'h40;",
        )],
    },

    # Sign-off mutant 107 lands in lane 1, slot 0 only, so the copies take a
    # parameter that switches it on there.
    "mutant107": {
        "rtl/rdoq.sv": [(
            "    rdoq_lane #(\n      .SIDE_DEPTH (SIDE_DEPTH)\n    ) u_lane (",
            "    rdoq_lane #(\n      .SIDE_DEPTH (SIDE_DEPTH),\n      .MUTANT_LANE (lane == 1)\n    ) u_lane (",
        )],
        "rtl/rdoq_lane.sv": [
            ("  parameter int SIDE_DEPTH = 24\n",
             "  parameter int SIDE_DEPTH = 24,\n  parameter bit MUTANT_LANE = 0\n"),
            ("    rdoq_traceback u_traceback (",
             "    rdoq_traceback #(\n      .MUTANT (MUTANT_LANE && slot == 0)\n    ) u_traceback ("),
        ],
        "rtl/rdoq_traceback.sv": [
            ("module rdoq_traceback (",
             "module rdoq_traceback #(\n  parameter bit MUTANT = 0\n) ("),
            ("((position >= 3'd5) & ~(group_end & classes_valid))",
             "(~MUTANT & (position >= 3'd5) & ~(group_end & classes_valid))"),
        ],
    },

    # Sign-off mutant 12 inverts the clock at the kit gate of significance
    # word 2 of slot 0 in lane 1, so the parameter is passed down to that
    # gate.
    "mutant12": {
        "rtl/rdoq.sv": [(
            "    rdoq_lane #(\n      .SIDE_DEPTH (SIDE_DEPTH)\n    ) u_lane (",
            "    rdoq_lane #(\n      .SIDE_DEPTH (SIDE_DEPTH),\n      .MUTANT_LANE (lane == 1)\n    ) u_lane (",
        )],
        "rtl/rdoq_lane.sv": [
            ("  parameter int SIDE_DEPTH = 24\n",
             "  parameter int SIDE_DEPTH = 24,\n  parameter bit MUTANT_LANE = 0\n"),
            ("  rdoq_forward u_forward (",
             "  rdoq_forward #(\n    .MUTANT (MUTANT_LANE)\n  ) u_forward ("),
        ],
        "rtl/rdoq_forward.sv": [
            ("module rdoq_forward (",
             "module rdoq_forward #(\n  parameter bit MUTANT = 0\n) ("),
            ("  rdoq_rate u_rate (",
             "  rdoq_rate #(\n    .MUTANT (MUTANT)\n  ) u_rate ("),
        ],
        "rtl/rdoq_rate.sv": [
            ("module rdoq_rate (",
             "module rdoq_rate #(\n  parameter bit MUTANT = 0\n) ("),
            ("      rdoq_clock_gate u_sig_gate (",
             "      rdoq_clock_gate #(\n        .INVERT (MUTANT && s == 0 && w == 2)\n      ) u_sig_gate ("),
        ],
        "rtl/rdoq_clock_gate.sv": [
            ("module rdoq_clock_gate (",
             "module rdoq_clock_gate #(\n  parameter bit INVERT = 0\n) ("),
            ("    .CLK  (clk),",
             "    .CLK  (INVERT ? ~clk : clk),"),
        ],
    },

    # The completion of a final-level write inverted in the lane: each group's
    # levels are written twice, and where the second write ends once the
    # traceback offers the next group's classes, that group is never written.
    "level_done_inverted": {
        "rtl/rdoq_lane.sv": [(
            "      if (level_done) begin\n        level_service[level_done_slot] <= 1'b0;",
            "      if (!(level_done)) begin\n        level_service[level_done_slot] <= 1'b0;",
        )],
    },

    # faults for the proofs' own failing runs
    "fault10": {
        "rtl/rdoq_table_load.sv": [(
            "frame_bank <= ~bank_free[0];",
            "frame_bank <= bank_free[0];",
        )],
    },
    "fault5": {
        "rtl/rdoq_rate.sv": [(
            "step_unit_start <= tag_valid[8] & tag_unit_start[8];",
            "step_unit_start <= tag_valid[8] & tag_unit_start[7];",
        )],
        "rtl/rdoq_trellis.sv": [(
            "assign zero_pred = step_boundary ? 33'd0 : start_metric[4 * x];",
            "assign zero_pred = start_metric[4 * x];",
        )],
    },
    "fault12": {
        "rtl/rdoq_rate.sv": [(
            "        block_ready[s] <= 1'b0;\n      end else begin",
            "        block_ready[s] <= 1'b1;\n      end else begin",
        )],
    },
    "fault12feed": {
        "rtl/rdoq_forward.sv": [(
            "assign new_switch = group_unit_first | previous_first[group_slot]",
            "assign new_switch = previous_first[group_slot]",
        )],
    },
    # Mutant 12 with its word also loading in a copy cycle of its slot
    "fault12copy": {
        "rtl/rdoq_rate.sv": [
            ("module rdoq_rate (",
             "module rdoq_rate #(\n  parameter bit MUTANT = 0\n) ("),
            ("      rdoq_clock_gate u_sig_gate (\n"
             "        .clk         (free_clk),\n"
             "        .enable      (clock_enable & read_pending & (read_slot == s[0]) & (table_address[2:0] == 3'(w))),",
             "      rdoq_clock_gate #(\n"
             "        .INVERT (MUTANT && s == 0 && w == 2)\n"
             "      ) u_sig_gate (\n"
             "        .clk         (free_clk),\n"
             "        .enable      (clock_enable & ((read_pending & (read_slot == s[0]) & (table_address[2:0] == 3'(w)))\n"
             "                                      | (MUTANT && s == 0 && w == 2 && sig_copy[s]))),"),
        ],
        "rtl/rdoq_clock_gate.sv": [
            ("module rdoq_clock_gate (",
             "module rdoq_clock_gate #(\n  parameter bit INVERT = 0\n) ("),
            ("    .CLK  (clk),",
             "    .CLK  (INVERT ? ~clk : clk),"),
        ],
    },
    # A step output of the rate unit that also reaches logic outside the trellis
    "faultwiring": {
        "rtl/rdoq_forward.sv": [(
            "    .step_unit_end   (step_unit_end),",
            "    .step_unit_end   (step_unit_end | cost_zero[0]),",
        )],
    },
    "fault22": {
        "rtl/rdoq_traceback.sv": [(
            "words_left <= {start_groups, 1'b0};",
            "words_left <= {start_groups, 1'b0} - 8'd1;",
        )],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("folder")
    parser.add_argument("--rename", metavar="SUFFIX", help="rename the copied modules with this suffix")
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()

    files = VARIANTS[arguments.variant]
    copied = [pathlib.Path(path).stem for path in files]
    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    for path, changes in files.items():
        text = (pathlib.Path(arguments.root) / path).read_text()

        # Each change must land exactly once, or the proof would run on the wrong design.
        for original, changed in changes:
            found = text.count(original)
            if found != 1:
                sys.exit(f"{path}: expected the text once, found it {found} times:\n{original}")
            text = text.replace(original, changed)

        name = pathlib.Path(path).stem
        if arguments.rename:
            for module in copied:
                text = re.sub(rf"\b{module}\b", module + arguments.rename, text)
            name += arguments.rename
        (folder / (name + ".sv")).write_text(text)


if __name__ == "__main__":
    main()
