eco-9: the underrun-flag change on route-14's layout
====================================================

``make eco-design eco-gds`` ran at commit 465253c in the clone of route-14, beside the release's
sign-off (signoff-17) at the lowest priority for the kernel's memory killer, from 04:51; the change's
own checks (``make eco-xor eco-xor-fault eco-report eco-gatesim eco-layout eco-scan``) followed it
the same way from 05:25. The change's sign-off (``make eco-signoff``) was not run in this session:
two sign-off runs side by side need more memory than the machine has, and the release's ran until
after the session's landing time.

.. list-table::
   :header-rows: 1

   * - Part
     - eco-9 (route-14's layout)
     - eco-8 (route-13's layout)
   * - Stage
     - 40 spare cells, 88 nets touched, 94 nets routed again, 6 of them released nets beside the
       change (among them station Y's modulator ``pixel_index[9]``)
     - 43 spare cells, 94 nets touched, 101 routed again, 7 released
   * - XOR below Metal1
     - 18 drawn layers, 0 differ; the planted Activ shape fails it
     - the same
   * - Changed paths (eco-report)
     - setup 1.675 ns at least (slow), hold 0.289 ns at least (fast), no slew, load or fanout miss
       on the change's cells
     - 2.030 ns, 0.311 ns
   * - Whole chip in the same report
     - **setup −0.023 ns (slow)**, at station Y's modulator ``g_beam[1].skip[4]``, on the path
       that route-14's clock ECO met at the nearby skip bits; hold +0.057 ns (fast)
     - +0.038 ns, +0.043 ns
   * - Chip testbench with the flag test on the change's netlist
     - 12 of 12 runs pass
     - the same
   * - Layout check, scan shift
     - layout check passes; scan shift running at the record's time
     - pass, pass

The report's whole-chip setup miss lies off the change's paths: its worst path runs from station Y's
``delay_count[0]`` through the decrement chain's zero test to ``g_beam[1].skip[4]``, whose clock the
clock ECO did not delay (it met setup in the flow). The report extracts the change's database
itself, as sign-off does; whether the release's own database meets this endpoint is read in
signoff-17's slack check. The change is not signed off on this layout.
