R1: flow bring-up
=================

The flow ran from synthesis to detailed placement while the units were still
being written, to prove the scripts, the floorplan queries and the scan steps
on real macros and clock cells. Synthesis gave 170,943 cells, 28,529 of them
registers, and 24,676 um2. The count is not the design's, because several units
were incomplete, and no decision rests on it.

What it showed: every flop maps to a scan-ready flop (DFFHQNx1 or DFFHQNx2),
the 16 clock cells of the clock wrappers survive synthesis, all 12 macros are
placed and oriented as planned, and 16 chains are stitched with one lockup
latch where clk_reg flops join a clk_root chain. The floorplan check rejected
each of its four bad layouts (macro rotated, pin moved, keep-outs removed, chain
broken).
