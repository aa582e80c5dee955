#!/usr/bin/env python3
"""Write a mutant copy of RTL modules, renamed with the suffix _mutant, for the proofs."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

SLICE_PROCESS = """    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        slice_q <= RESET[HIGH:LOW];
      end else begin
        slice_q <= d[HIGH:LOW];
      end
    end
"""

SLICE_UNRESET = """    if (s == MUTANT_SLICE) begin : g_mutant
      always_ff @(posedge clk_gated) begin
        slice_q <= d[HIGH:LOW];
      end
    end else begin : g_kept
""" + SLICE_PROCESS.replace("\n    ", "\n      ").replace("    always_ff", "      always_ff", 1) + """    end
"""

WINDOW_SAMPLE = """    hre_gated_register #(
      .WIDTH (24)
    ) u_sample ("""

WINDOW_SAMPLE_MUTANT = """    hre_gated_register_mutant #(
      .WIDTH        (24),
      .MUTANT_SLICE ((k == 13) ? 0 : -1)
    ) u_sample ("""

GATED_PARAMETERS = """  parameter logic [WIDTH-1:0] RESET = '0
) ("""

GATED_PARAMETERS_MUTANT = """  parameter logic [WIDTH-1:0] RESET = '0,
  parameter int               MUTANT_SLICE = -1
) ("""


def fifo_unreset(register, next_value):
    """Edits that move one write-side pointer into a process of its own without the reset."""
    return [
        (f"      {register} <= '0;\n", "", 2),
        (f"        {register} <= {next_value};\n", "", 1),
        ("  always_ff @(posedge clk_adc) begin\n    if (write) begin\n",
         f"  always_ff @(posedge clk_adc) begin\n    if (!core_ready_sync) begin\n      {register} <= '0;\n"
         f"    end else if (write) begin\n      {register} <= {next_value};\n    end\n  end\n\n"
         "  always_ff @(posedge clk_adc) begin\n    if (write) begin\n", 1),
    ]


# Each mutant: the files and modules it copies, and the text edits, each of which must match exactly once
MUTANTS = {
    # Survivor 3: mac_valid[1] stuck at 1, whose only reader is acc_valid
    "fir_valid_stuck": [
        ("rtl/hre_fir.sv", ["hre_fir"], [("acc_valid <= mac_valid[1];", "acc_valid <= 1'b1;")]),
    ],
    # Bad inputs for survivor 3: mac_first[1] stuck at 1, mac_valid[1] stuck at 0
    "fir_first_stuck": [
        ("rtl/hre_fir.sv", ["hre_fir"], [("acc_first <= mac_first[1];", "acc_first <= 1'b1;")]),
    ],
    "fir_valid_stuck_low": [
        ("rtl/hre_fir.sv", ["hre_fir"], [("acc_valid <= mac_valid[1];", "acc_valid <= 1'b0;")]),
    ],
    # Survivor 10: slice 0 of window position 13 never reset
    "window_unreset": [
        ("rtl/hre_gated_register.sv", ["hre_gated_register"],
         [(GATED_PARAMETERS, GATED_PARAMETERS_MUTANT), (SLICE_PROCESS, SLICE_UNRESET)]),
        ("rtl/hre_tap_window.sv", ["hre_tap_window"], [(WINDOW_SAMPLE, WINDOW_SAMPLE_MUTANT)]),
    ],
    # Bad input for survivor 10: bit 0 of window position 13 stuck at 1
    "window_stuck": [
        ("rtl/hre_gated_register.sv", ["hre_gated_register"],
         [(GATED_PARAMETERS, GATED_PARAMETERS_MUTANT),
          ("    assign q[HIGH:LOW] = slice_q;\n",
           "    assign q[HIGH:LOW] = slice_q | (HIGH - LOW + 1)'(s == MUTANT_SLICE);\n")]),
        ("rtl/hre_tap_window.sv", ["hre_tap_window"], [(WINDOW_SAMPLE, WINDOW_SAMPLE_MUTANT)]),
    ],
    # Survivor 31: the binary write pointer never reset
    "fifo_wr_bin_unreset": [
        ("rtl/hre_async_fifo.sv", ["hre_async_fifo"], fifo_unreset("wr_bin_q", "wr_bin_next")),
    ],
    # Survivor 16: x_valid of the front end never reset
    "fe_valid_unreset": [
        ("rtl/hre_fe.sv", ["hre_fe"],
         [("      x_valid <= 1'b0;\n", ""), ("      x_valid <= sample;\n", ""),
          ("  assign sample = word_valid_q && word_q[72];\n",
           "  assign sample = word_valid_q && word_q[72];\n\n"
           "  always_ff @(posedge clk) begin\n    x_valid <= sample;\n  end\n")]),
    ],
    # Bad input for survivor 16: x_valid of the front end stuck at 1
    "fe_valid_stuck": [
        ("rtl/hre_fe.sv", ["hre_fe"], [("      x_valid <= sample;\n", "      x_valid <= 1'b1;\n")]),
    ],
    # Bad input for survivor 16: the DC update strobe stuck at 1, which moves the estimates
    "fe_update_stuck": [
        ("rtl/hre_fe.sv", ["hre_fe"], [("      .update  (x_valid),\n", "      .update  (1'b1),\n")]),
    ],
    # Bad input for survivor 31: the Gray write pointer never reset
    "fifo_wr_gray_unreset": [
        ("rtl/hre_async_fifo.sv", ["hre_async_fifo"],
         fifo_unreset("wr_gray_q", "wr_bin_next ^ (wr_bin_next >> 1)")),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    renames = [module for _, modules, _ in MUTANTS[args.mutant] for module in modules]
    parts = []
    for path, modules, edits in MUTANTS[args.mutant]:
        text = (ROOT / path).read_text()
        for edit in edits:
            old, new, expected = edit if len(edit) == 3 else (*edit, 1)
            count = text.count(old)
            if count != expected:
                sys.exit(f"mutate: {args.mutant}: {path}: expected {expected} matches, found {count}:\n{old}")
            text = text.replace(old, new)

        # Module names, in declarations and instances alike
        for module in renames:
            text = text.replace(f"module {module} ", f"module {module}_mutant ")
            text = text.replace(f"  {module} #(", f"  {module}_mutant #(")
            text = text.replace(f"  {module} u_", f"  {module}_mutant u_")
        for module in modules:
            if text.count(f"module {module}_mutant ") != 1:
                sys.exit(f"mutate: {args.mutant}: {path}: module {module} not found")
        parts.append(f"// {path}, mutant {args.mutant}\n{text}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(parts))


if __name__ == "__main__":
    main()
