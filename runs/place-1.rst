place-1: first placement of the full chip
=========================================

The first placement of the full netlist missed the 8.695 ns period by 1.10 ns::

   placed: worst setup slack -1.104 ns, tns -982.260 ns
   u_core.u_station_k.u_front.u_cache.tag_pair[86]$_DFFE_PN0P_/D   8.06   9.16   -1.10 (VIOLATED)
   u_core.u_station_y.u_front.u_launch.credit[6]$_DFFE_PN1P_/D      8.07   9.15   -1.08 (VIOLATED)
   u_core.u_request_port.beat_data[10]$_DFFE_PN0P_/D                8.06   9.14   -1.08 (VIOLATED)

Endpoints all over the chip arrived within 50 ps of 9.15 ns, and the paths shared their start:
chains of minimum-size buffers that synthesis had left on high-fanout nets (the engine's beam
select drove about 900 operand muxes through a 26-buffer chain), with ripple adders in the
displacement engine behind them. Before any setup repair the worst slack was −3.37 ns.

Fixes for the next run, all in the flow: adders mapped as Kogge-Stone trees, buffer trees sized by
gain ahead of placement (repair_design -pre_placement), and two rounds of setup repair after
placement, since one round stops after about 1,200 moves on this design.
