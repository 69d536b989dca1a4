Trial synthesis and the history depth
=====================================

The first synthesis of the complete RTL (commit 44d79bb, slow corner, the
kit's technology LEF for wire loads, registers kept) gave 29,268 cells and
8,461 registers, with about 0.62 mm2 of standard cells and 1.656 mm2 of
macros. Synthesis met the 10 ns clock by its own layout estimate with 0.08 ns
to spare.

The history depth was left at its planned value of 8 lines. The depth sets
the number of words used in the two 1024x64 history macros of each pass and the
longest smear (7), but it moves almost no standard cells, so a smaller depth
would not bring the count nearer the planned 30,000. The count at depth 8 is
within 3% of the plan.

The register count is 2.4 times the plan's estimate of about 3,500 flops. Per
pass, the running-sum store holds 912 registers (770 of them in the line-end
buffers that keep the last seven sums of each line out of the macro), the
history and its bank scheduler 816, and the pixel fields carried through the
pipeline about 630. The standard-cell area is therefore 38% over the plan's
0.45 mm2, and the outline that the floorplan derives from it grows with it.

The synthesis of commit fb2d38b's RTL gave 29,330 cells (28,397 without
buffers and ties), 8,529 registers and 621,222 um2, which the flow uses.
