r19: the ECO's hold pass on the capture registers' scan inputs
==============================================================

Run r19 took r16's detailed route and r18's slew and setup pass (the ECO of 47ba6a1) through
a changed hold pass and its route, by hand at six threads (the stages' make keys carry the
thread count, so ``make`` would have routed again from the tree). The change is 0cb10d7.

Cause
-----

All 67 hold misses of r16's sign-off at FF (-49.3 ps worst) were scan inputs of read-data
capture registers, and the worst was ``half_line[0].u_sram.rdata[223]`` to ``rdata[216]``:
two registers 3 um apart, at x = 224 to 227 um, west of ``half_line[0]`` and outside every
macro channel, clocked by ``clk_icg_54_3`` under ``clk_tile_124_buffer`` (161 ps at FF, the
near branch ``clk_root_2``) and ``clk_icg_54_11`` under ``clk_tile_129_buffer`` (278 ps at FF,
behind the far spine stage ``clk_spine_4``). The tree repair had put three BUFx2 on that
connection; the ECO's hold pass added none, because it left out every input of the capture
registers (D, SI and SE), not only the read data that may take no cell (DR-12). The README
and the pending row had said these endpoints lie in the channels; they do not.

The pass also stopped at its buffer cap: 0.2% of the cells, 292 buffers, with RSZ-0060, in
r16 and r18.

Change
------

flow/eco.tcl, FF pass: the capture registers' D and SE pins stay out of the repair, their SI
pins are repaired like any scan connection (endpoints in the macro channels stay out, and the
channels stay blocked to new cells); the cap is 1% of the cells.

ECO
---

- FF pass: 566 endpoints found in the flow's view with its 5 ps margin (r18: 493); 346 hold
  buffers, the repair ended at +5.0 ps in its view without reaching the cap; 1,451 nets routed
  again (r18: 1,138), 729 new or resized cells, none in a channel; area +0.1%.
- Detailed route: the first attempt stopped with DRT-1231 at
  ``upscaler_half.column_ends[4][49]$_DFF_P_/SI`` as in r16 and r18 (25 minutes at six
  threads); the second routed to no marker in four passes (20 minutes), 1.403 m of wire.

Routed timing view
------------------

``make timing-view`` on r19's database and extraction, one session for each mode and corner
(slack in ps, failing endpoints in parentheses):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slew over 320 ps
   * - func SS
     - -6.3 (3)
     - +11.4
     - 0 (worst 319.6 ps)
   * - func TT
     - +129.8
     - +8.1
     - 0
   * - func FF
     - +187.8
     - -5.3 (10)
     - 0
   * - bist SS, TT, FF
     - as func
     - as func
     - 0
   * - shift SS, TT, FF
     - +519.0, +616.9, +667.5
     - +11.4, +8.1, -5.3 (12)
     - 0

Against r18 (the same route and slew pass): hold at FF -49.3 ps (67) to -5.3 ps (10), at TT
-31.4 ps (10) to +8.1 ps, at SS -0.2 ps (1) to +11.4 ps; setup and slew unchanged. The ten
left at FF lie between -5.3 and -0.8 ps: nine scan inputs and one data pin
(``u_blender.mixed_b[0][7]/D``, -1.5 ps). The worst, ``u_quarter_buffer.c_column_select[1][16]/SI``,
has one BUFx2 (``hold74549``) after ``g_macro[1].word_y[97]``, whose clock comes 59 ps
earlier; the pass repaired to a 5 ps margin on estimated wire for new connections, which the
routed wire did not keep. In shift at
FF the two output-hold misses of r16 remain (``s_axi_wready`` -4.6 ps, ``irq`` -2.0 ps), which
the ECO does not see because it repairs in the flow's mode. r19 had no sign-off run; the
release candidate, which runs the same ECO on the same route from a clean checkout, is judged
by ``signoff`` instead.
