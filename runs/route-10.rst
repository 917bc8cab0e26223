route-10: the mended RTL through spare groups, and repair_timing's buffer chains
================================================================================

``make final NUM_THREADS=8`` ran in a clone of the mended RTL at BEAM_FIFO_DEPTH 104 (commit
bd87b4a, then ac99605 for the flow), its build folder empty under /var/cache. It was a trial of the
flow on the new RTL and was stopped at global routing. The layout stages ran at their pinned thread
counts.

Synthesis gave 100,159 logic cells, against 89,191 for release 1.0's RTL (run synth-5). The wider
pixel-rate registers of the displacement engine account for most of the growth, and the deeper
beam FIFOs for the rest.

Buffer chains at placement
--------------------------

Placement first ended at −0.208 ns (TNS −0.416 ns). The worst path ran from station K's ``phase``
register through its buffer tree into the engine's ``delta2_low`` registers, and 3.0 ns of it were
25 cells named ``rebuffer*``, each a ``buf_1`` that drives the next alone::

   2    0.011    0.217    0.259    4.739 ^ _193421_/Y (sg13g2_o21ai_1)
   1    0.008    0.067    0.197    4.936 ^ rebuffer21978/X (sg13g2_buf_1)
   1    0.006    0.054    0.130    5.066 ^ rebuffer21977/X (sg13g2_buf_1)
   ...
   1    0.003    0.036    0.100    7.841 ^ rebuffer21953/X (sg13g2_buf_1)

Setup repair had strung them and then failed on the path. Release 1.0's layouts carry the same
pattern: route-9's worst path after routing ran through 16 repeaters behind the same register.
A session on the placed database removed every rebuffer cell whose output drives exactly one
other rebuffer cell (75 of 407), then sized without buffering:

.. list-table::
   :header-rows: 1

   * - Placed database
     - WNS (ns)
     - TNS (ns)
   * - as the stage wrote it
     - −0.208
     - −0.416
   * - chains removed
     - +0.077
     - 0
   * - then sized, without buffering
     - +0.201
     - 0

Fix, commit ac99605: after each round of setup repair, the placement and clock tree stages remove
such chains and size again without buffering. The rerun placed at +0.160 ns (TNS 0; 75 cells
removed), and the clock tree stage ended at +0.210 ns with hold −0.009 ns at the fast corner (83
cells removed), which scan hold repair then brought to +0.019 ns. Decap and spare groups met
their floors (least window 8.7%, 2.58% of 132,060 instances, every flip-flop within 114.1 um of a
group).

Crash at global routing
-----------------------

The same removal after the global routing stage's setup repair stopped the stage::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    ...
    6# rsz::Resizer::removeBuffers(...)

remove_buffers merges the nets around a buffer, and incremental global routing crashes when the
merged net is destroyed. Fix, commit 441ca4c: setup repair at global routing and in route repair
sizes and swaps pins only, as the route ECO stage already did, so no chain is made where none can
be removed. The run was not continued; route-11 takes the chain on from here.
