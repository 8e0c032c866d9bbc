#!/usr/bin/env python3
# ============================================================================
# mutant_copy.py        Copies of the RTL with one recorded mutant
# ============================================================================
#
# The survivors of the sign-off draws that runs/mutants.rst had recorded as
# equivalent are written here as text edits of the RTL. An edit that does
# not match exactly once stops the script, so a change of the RTL cannot
# leave a copy that is silently unmutated.

import argparse
import pathlib
import shutil
import sys

# Mutant name, then (file, text, replacement) for each edit
MUTANTS = {
    # The design itself, for a proof that compares two contexts
    "design": [],

    # Tile: cell 1's valid history resets to 0001
    "tile19": [
        ("djd_metric_history.sv",
         "  localparam int CELL_LANES = STATES / PHASES\n",
         "  parameter logic [PHASES-1:0] VALID_RESET = '0,\n"
         "  localparam int CELL_LANES = STATES / PHASES\n"),
        ("djd_metric_history.sv",
         "      valid_history <= '0;\n",
         "      valid_history <= VALID_RESET;\n"),
        ("djd_band_cell.sv",
         "  localparam int CELL_LANES = STATES / PHASES\n",
         "  parameter logic [PHASES-1:0] HISTORY_RESET = '0,\n"
         "  localparam int CELL_LANES = STATES / PHASES\n"),
        ("djd_band_cell.sv",
         "  djd_metric_history u_history (\n",
         "  djd_metric_history #(.VALID_RESET(HISTORY_RESET)) u_history (\n"),
        ("djd_tile.sv",
         "    djd_band_cell u_cell (\n",
         "    djd_band_cell #(.HISTORY_RESET(c == 1 ? 4'b0001 : 4'b0000)) u_cell (\n"),
    ],

    # Tile: the high neighbour's valid history keeps no reset. The module
    # loses the reset by default and the tile keeps it in every other
    # instance, so that a context holding u_hi_history alone takes the
    # mutant too.
    "tile96": [
        ("djd_metric_history.sv",
         "  localparam int CELL_LANES = STATES / PHASES\n",
         "  parameter bit VALID_RESET_ON = 1'b0,\n"
         "  localparam int CELL_LANES = STATES / PHASES\n"),
        ("djd_metric_history.sv",
         "    if (!rst_n) begin\n      valid_history <= '0;\n",
         "    if (!rst_n && VALID_RESET_ON) begin\n      valid_history <= '0;\n"),
        ("djd_band_cell.sv",
         "  djd_metric_history u_history (\n",
         "  djd_metric_history #(.VALID_RESET_ON(1'b1)) u_history (\n"),
        ("djd_tile.sv",
         "  djd_metric_history u_lo_history (\n",
         "  djd_metric_history #(.VALID_RESET_ON(1'b1)) u_lo_history (\n"),
    ],

    # Tile: cell 2's complement-stay select valid takes the cell above
    # whatever the shift
    "tile102": [
        ("djd_band_cell.sv",
         "  localparam int CELL_LANES = STATES / PHASES\n",
         "  parameter bit CPL_STUCK = 1'b0,\n"
         "  localparam int CELL_LANES = STATES / PHASES\n"),
        ("djd_band_cell.sv",
         "(hi_valid & shift_cpl[0][1]);",
         "(hi_valid & (shift_cpl[0][1] | CPL_STUCK));"),
        ("djd_tile.sv",
         "    djd_band_cell u_cell (\n",
         "    djd_band_cell #(.CPL_STUCK(c == 2)) u_cell (\n"),
    ],

    # Tile: the template frame gates lose their reset term
    "tile108": [
        ("djd_tile_control.sv",
         "assign tpl_enable = ~rst_n | (",
         "assign tpl_enable = 1'b0 | ("),
    ],

    # Top: tile 9's first leaf stuck at 0
    "top28": [
        ("djd_sequencer.sv",
         "    assign tile_first[tile]      = first_leaf;\n",
         "    assign tile_first[tile]      = (tile == 9) ? 1'b0 : first_leaf;\n"),
    ],

    # Top: the claim wait starts counted out
    "top100": [
        ("djd_table_commit.sv",
         "      if (state != CLAIM) begin\n        claim_wait <= '0;\n",
         "      if (state != CLAIM) begin\n        claim_wait <= 2'b10;\n"),
    ],

    # Top: the steering's diagonal count keeps no reset
    "top101": [
        ("djd_steering.sv",
         "      band_lo  <= LO_START;\n      diagonal <= '0;\n    end else if (slot_preload) begin\n"
         "      band_lo  <= LO_START;\n      diagonal <= '0;\n"
         "    end else if (slot_run && phase == 2'd3) begin\n"
         "      band_lo  <= band_lo + 18'(shift_local);\n      diagonal <= diagonal + 17'd1;\n"
         "    end\n  end\n",
         "      band_lo  <= LO_START;\n    end else if (slot_preload) begin\n"
         "      band_lo  <= LO_START;\n"
         "    end else if (slot_run && phase == 2'd3) begin\n"
         "      band_lo  <= band_lo + 18'(shift_local);\n"
         "    end\n  end\n\n"
         "  always_ff @(posedge loop_clk) begin\n"
         "    if (slot_preload) begin\n      diagonal <= '0;\n"
         "    end else if (slot_run && phase == 2'd3) begin\n"
         "      diagonal <= diagonal + 17'd1;\n    end\n  end\n"),
    ],

    # Top: the traceback's unit tag keeps no reset
    # Top: the feeder's injection reaches the final frame while the read's
    # end is still being taken, stuck at 0
    "top94": [
        ("djd_feeder.sv",
         "  assign inject_before_taken = (inject_index == taken_final);\n",
         "  assign inject_before_taken = 1'b0;\n"),
    ],

    "top111": [
        ("djd_sequencer.sv",
         "      for (int unit = 0; unit < UNITS; unit++) begin\n"
         "        unit_advance[unit] <= 1'b0;\n        unit_tag[unit]     <= '0;\n      end\n",
         "      for (int unit = 0; unit < UNITS; unit++) begin\n"
         "        unit_advance[unit] <= 1'b0;\n"
         "        if (unit != UNIT_TRACE) begin\n"
         "          unit_tag[unit] <= '0;\n        end\n      end\n"),
    ],
}


def write_copy(name, source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for file_name, text, replacement in MUTANTS[name]:
        path = target / file_name
        body = path.read_text()
        count = body.count(text)
        if count != 1:
            sys.exit(f"mutant_copy: {name}: {file_name}: edit matches {count} times")
        path.write_text(body.replace(text, replacement))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    write_copy(args.mutant, args.rtl, args.out)


if __name__ == "__main__":
    main()
