#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# engine_mutant.py    RTL copy with one surviving fit engine mutant
# ---------------------------------------------------------------------------

# The copy takes a parameter MUTANT into fit_engine and sets it in one
# instance only, so that the other engine stays as written, as in the
# sign-off's draw.

import pathlib
import sys

# Mutant number: instance, original text, mutated text
MUTANTS = {
    "24": (
        1,
        "    wire [11:0] base_w  = s5_first ? 12'd0 : acc_w;\n",
        "    wire [11:0] base_w  = s5_first ? 12'd0 : (MUTANT ? {1'b0, acc_w[10:0]} : acc_w);\n",
    ),
    "96": (
        1,
        "    always @(posedge gclk) begin\n"
        "        if (cand_finish) begin\n"
        "            fin_fitted <= cand_fitted;\n",
        "    always @(posedge gclk) begin\n"
        "        if (MUTANT ? !cand_finish : cand_finish)\n"
        "            fin_fitted <= cand_fitted;\n"
        "    end\n"
        "\n"
        "    always @(posedge gclk) begin\n"
        "        if (cand_finish) begin\n",
    ),
    "109": (
        0,
        "    wire        pick_out  = !cos_ready && !hit_valid && fin_pending && !res_valid;\n",
        "    wire        pick_out  = (MUTANT ? 1'b1 : (!cos_ready && !hit_valid)) && fin_pending && !res_valid;\n",
    ),
}


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"engine_mutant: the text to change is not found once in {name}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: engine_mutant.py {{{','.join(MUTANTS)}}} RTL_DIR OUT_DIR")
    number, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    engine, old, new = MUTANTS[number]
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("*.v")):
        text = path.read_text()
        if path.name == "fit_engine.v":
            text = replace_once(text, "module fit_engine (\n",
                                "module fit_engine #(\n    parameter MUTANT = 0\n) (\n", path.name)
            text = replace_once(text, old, new, path.name)
        elif path.name == "segment_fitter.v":
            text = replace_once(text, "            fit_engine u_engine (\n",
                                f"            fit_engine #(.MUTANT(e == {engine})) u_engine (\n", path.name)
        (target / path.name).write_text(text)


if __name__ == "__main__":
    main()
