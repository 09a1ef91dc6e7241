#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutants.py: mutated copies of RTL units for the proofs
# -----------------------------------------------------------------------------
"""Write a renamed copy of one RTL unit with a sign-off mutant behind a define.

The copy of MODULE is named MODULE_mutant. It behaves as the RTL unless
MUTANT (the mutant of the draw) or MUTANT_VISIBLE (a nearby change that
the proof must catch) is defined.
"""

import argparse
import pathlib
import re
import sys

# Each edit replaces a passage of the RTL with the mutant's version and, where
# the failing run needs one, a visible version.
MUTANTS = {
    2: {
        "file": "rtl/btk_sample_in.sv",
        "module": "btk_sample_in",
        "edits": [
            ("""    if (reset) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= early_first | stray;
    end
""",
             # reset condition stuck at 0
             """    if (1'b0) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= early_first | stray;
    end
""",
             None),
        ],
    },
    91: {
        "file": "rtl/btk_engine.sv",
        "module": "btk_engine",
        "edits": [
            ("""    if (start_settle) begin
      half_sets     <= {1'b0, sets_current} + {1'b0, sets_previous};
      noise_r_floor <= (noise_r == 16'd0) ? 16'd1 : noise_r;
      noise_r_top   <= 17'd65535 + {1'b0, noise_r};
      noise_qr      <= {1'b0, noise_q_phase} + {1'b0, noise_r};
    end
""",
             # start_settle inverted for noise_qr alone
             """    if (start_settle) begin
      half_sets     <= {1'b0, sets_current} + {1'b0, sets_previous};
      noise_r_floor <= (noise_r == 16'd0) ? 16'd1 : noise_r;
      noise_r_top   <= 17'd65535 + {1'b0, noise_r};
    end
    if (!start_settle) begin
      noise_qr      <= {1'b0, noise_q_phase} + {1'b0, noise_r};
    end
""",
             # noise_qr loaded one cycle early, from the old pass constants
             """    if (start_settle) begin
      half_sets     <= {1'b0, sets_current} + {1'b0, sets_previous};
      noise_r_floor <= (noise_r == 16'd0) ? 16'd1 : noise_r;
      noise_r_top   <= 17'd65535 + {1'b0, noise_r};
    end
    if (start) begin
      noise_qr      <= {1'b0, noise_q_phase} + {1'b0, noise_r};
    end
"""),
        ],
    },
    93: {
        "file": "rtl/btk_engine.sv",
        "module": "btk_engine",
        "edits": [
            ("""    if (slot[7]) begin
      gain_shift      <= variance_msb;
      normalized      <= divisor;
      reciprocal_seed <= seed;
    end
""",
             # slot[7] stuck at 1 for gain_shift alone
             """    if (1'b1) begin
      gain_shift      <= variance_msb;
    end
    if (slot[7]) begin
      normalized      <= divisor;
      reciprocal_seed <= seed;
    end
""",
             # gain_shift loaded at slot 6, before the variance it belongs to
             """    if (slot[6]) begin
      gain_shift      <= variance_msb;
    end
    if (slot[7]) begin
      normalized      <= divisor;
      reciprocal_seed <= seed;
    end
"""),
        ],
    },
}


def alternatives(original, mutant, visible):
    text = "`ifdef MUTANT\n" + mutant
    if visible is not None:
        text = "`ifdef MUTANT_VISIBLE\n" + visible + "`elsif MUTANT\n" + mutant
    return text + "`else\n" + original + "`endif\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    args = parser.parse_args()

    mutant = MUTANTS[args.number]
    text = (args.root / mutant["file"]).read_text()

    # Every edit must match the RTL exactly once
    for original, changed, visible in mutant["edits"]:
        count = text.count(original)
        if count != 1:
            sys.exit(f"mutant {args.number}: {mutant['file']} holds the edited text {count} times")
        text = text.replace(original, alternatives(original, changed, visible))

    module = mutant["module"]
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        sys.exit(f"mutant {args.number}: module {module} not found")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
