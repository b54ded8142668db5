r01: first synthesis and placement
==================================

The first synthesis of the whole RTL at COLUMNS 6 gave 110,079 cells, 101,224 of them logic
cells without buffers and ties, and 22,027 flops; standard-cell area was 1.89 mm2, as planned.
The floorplan script solved the outline for 62% row utilization with every flop counted as
``sg13g2_sdfrbp_1``: core 2982.24 x 1969.38 um, die 3022.56 x 2014.74 um, 61.9% after the
scan swap and 64.7% placed.

Placed timing at the slow corner (ideal clocks, 5% derate, 3% uncertainty):

=====  =========  =========
mode   WNS (ns)   TNS (ns)
=====  =========  =========
func   -0.141     -0.456
bist   -0.141     -0.456
shift  +43.290    0
=====  =========  =========

All five failing endpoints were in the engine, for example
``u_engine.u_count_lines.word_q[0]`` to ``u_engine.u_c1_odd.second_q[17]``: the line-buffer
read select and an 18-bit add in one stage, about 40 levels. The fix was a register after the
line-buffer read and masks that start from flops (commit a4317ae), two cycles more of rebuild.

COLUMNS. At six columns the count was 101,745 logic cells (the run after r01); seven columns
gave 103,689 and was set, since it comes nearest the planned 105,000. COLUMNS sets only the
width of the marginal step in this engine, so the rebuild length is the same at every value.

A trial global route with settings outside the flow overflowed by 13,372 tracks on 6,295 gcell
edges, worst at the east end of the south table channel (design review R9).
