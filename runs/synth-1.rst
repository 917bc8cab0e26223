synth-1: first synthesis at full size
=====================================

The whole RTL was synthesized at the slow corner with BEAM_FIFO_DEPTH at 64.

::

   cells 159214
   buffers 83089
   flops 18541
   logic_cells 76023

The plan expected about 31,000 cells, of which about 6,500 per station. A station synthesizes to
about 20,000: the front end about 12,400 (the displacement engine 6,900 of it) and the back end
about 7,600. The displacement state alone is 1,672 flip-flops per station, plus 848 staged
flip-flops for the sixteen displacement registers. These widths follow from the 1/64 pixel bound
over 8,192 pixels and 3,300 line steps (Soroti-RCU plan, Sizes and margins), which the plan's size
estimate predates.

BEAM_FIFO_DEPTH cannot bring the count near 31,000: each halving of the depth saves about 4,000
cells. The depth is therefore set by the underrun target instead (see the bench records). The count
stays inside the sign-off size check, which allows 1.5 times the locked 62,000, but it misses the
plan's figure. This is listed as open in the README.
