activity-01: SRAM duty and the block's own power at the link's rate and idle
=============================================================================

The SRAMs' Liberty charges every edge of each macro clock pin (1.345 pJ a rise and the same a fall on each
pin of ``fakeregfile_128x64``), whatever the enables, so on release 1.0 the macros take about 98 mW of the
block's 127.5 mW at TT on the workload. Gating each macro clock pin with its port's enable is planned. This
study gives how often each port is used, and what the block draws at a full 32GFC link and at idle, with a
flow that can be run again on builds with gated macro clocks (``checks/activity/README.rst``).

Loads
-----

The workload run feeds 24 frames of 2,048 bytes back to back and reaches 4,349 MB/s. A 32GFC link fills at
most 3,200 MB/s. The bench draws its ingress gap once for every cycle in which no word is offered, and the
block takes a word about every second cycle, so gaps that fall while it is busy are free. The rate at each
share tried, from the RTL with the locked bench's own rate check:

======  ==============  ===================
Gap %   MB/s            Bench
======  ==============  ===================
0       4,349           passes (workload)
52      3,355           passes
54      3,286           passes
55      3,238           passes (link)
56      3,197           fails its 3,200 check
62      2,887           fails
======  ==============  ===================

The link variant therefore uses 55%, which is 1.2% above the link's rate. The idle variant starts up and
arms the same three SAs as the workload, then sends nothing from 10 to 30 us.

SRAM duty
---------

``make macro-duty`` (build ``build/activity/duty``) counts, at every rising clock edge, the cycles in which
each port is read or written on the RTL. The workload run has 21,659 clk cycles (19,688 ns, as sign-off's run)
and the link run 25,983. The window is the bench's own rate window, from the 5th frame's first ingress word to
the 21st's: 8,288 cycles in the workload and 11,133 at the link's rate. SP is ``fakeram_256x128``, whose one
port is read or written, and 2P is ``fakeregfile_128x64``, whose read and write ports have clock pins of their
own.

=============================================  =====  =====  ========================  ==============  =================  ====================  ==========  =============
Instance                                       Macro  Port   Workload cycles accessed  Workload run %  Workload window %  Link cycles accessed  Link run %  Link window %
=============================================  =====  =====  ========================  ==============  =================  ====================  ==========  =============
u_buffer.u_cmp.g_macro[0].u_sram               SP     read   547                       2.5             4.4                547                   2.1         3.3
u_buffer.u_cmp.g_macro[0].u_sram               SP     write  1315                      6.1             10.6               1315                  5.1         7.9
u_buffer.u_cmp.g_macro[1].u_sram               SP     read   546                       2.5             4.4                546                   2.1         3.3
u_buffer.u_cmp.g_macro[1].u_sram               SP     write  1314                      6.1             10.6               1314                  5.1         7.9
u_buffer.u_raw.g_macro[0].u_sram               SP     read   768                       3.5             6.2                768                   3.0         4.6
u_buffer.u_raw.g_macro[0].u_sram               SP     write  1536                      7.1             12.4               1536                  5.9         9.2
u_buffer.u_raw.g_macro[1].u_sram               SP     read   768                       3.5             6.2                768                   3.0         4.6
u_buffer.u_raw.g_macro[1].u_sram               SP     write  1536                      7.1             12.4               1536                  5.9         9.2
u_compressor.g_lane[0].u_lane.u_window.u_even  2P     read   9095                      42.0            73.7               9095                  35.0        54.9
u_compressor.g_lane[0].u_lane.u_window.u_even  2P     write  3072                      14.2            24.7               3072                  11.8        18.4
u_compressor.g_lane[0].u_lane.u_window.u_odd   2P     read   9068                      41.9            73.4               9068                  34.9        54.6
u_compressor.g_lane[0].u_lane.u_window.u_odd   2P     write  3072                      14.2            24.7               3072                  11.8        18.4
u_compressor.g_lane[1].u_lane.u_window.u_even  2P     read   5396                      24.9            44.2               5396                  20.8        32.9
u_compressor.g_lane[1].u_lane.u_window.u_even  2P     write  3072                      14.2            24.7               3072                  11.8        18.4
u_compressor.g_lane[1].u_lane.u_window.u_odd   2P     read   5390                      24.9            44.1               5390                  20.7        32.8
u_compressor.g_lane[1].u_lane.u_window.u_odd   2P     write  3072                      14.2            24.7               3072                  11.8        18.4
u_compressor.g_lane[2].u_lane.u_window.u_even  2P     read   4194                      19.4            33.9               4194                  16.1        25.2
u_compressor.g_lane[2].u_lane.u_window.u_even  2P     write  3072                      14.2            24.7               3072                  11.8        18.4
u_compressor.g_lane[2].u_lane.u_window.u_odd   2P     read   4190                      19.3            33.9               4190                  16.1        25.2
u_compressor.g_lane[2].u_lane.u_window.u_odd   2P     write  3072                      14.2            24.7               3072                  11.8        18.4
u_compressor.g_lane[3].u_lane.u_window.u_even  2P     read   3367                      15.5            27.0               3367                  13.0        20.1
u_compressor.g_lane[3].u_lane.u_window.u_even  2P     write  3072                      14.2            24.7               3072                  11.8        18.4
u_compressor.g_lane[3].u_lane.u_window.u_odd   2P     read   3373                      15.6            27.1               3373                  13.0        20.2
u_compressor.g_lane[3].u_lane.u_window.u_odd   2P     write  3072                      14.2            24.7               3072                  11.8        18.4
u_compressor.u_table.g_bank[0].u_bank          2P     read   7490                      34.6            60.7               7490                  28.8        45.2
u_compressor.u_table.g_bank[0].u_bank          2P     write  8082                      37.3            64.1               8082                  31.1        47.7
u_compressor.u_table.g_bank[1].u_bank          2P     read   6736                      31.1            55.0               6736                  25.9        41.0
u_compressor.u_table.g_bank[1].u_bank          2P     write  7238                      33.4            57.7               7238                  27.9        42.9
u_compressor.u_table.g_bank[2].u_bank          2P     read   7183                      33.2            57.6               7183                  27.6        42.9
u_compressor.u_table.g_bank[2].u_bank          2P     write  7663                      35.4            60.1               7663                  29.5        44.7
u_compressor.u_table.g_bank[3].u_bank          2P     read   6838                      31.6            56.2               6838                  26.3        41.9
u_compressor.u_table.g_bank[3].u_bank          2P     write  7367                      34.0            59.6               7367                  28.4        44.3
u_ring.u_keys.g_macro[0].u_sram                SP     read   10676                     49.3            85.9               10676                 41.1        63.9
u_ring.u_keys.g_macro[0].u_sram                SP     write  12                        0.1             0.0                12                    0.0         0.0
u_ring.u_keys.g_macro[1].u_sram                SP     read   10676                     49.3            85.9               10676                 41.1        63.9
u_ring.u_keys.g_macro[1].u_sram                SP     write  12                        0.1             0.0                12                    0.0         0.0
u_ring.u_keys.g_macro[2].u_sram                SP     read   10676                     49.3            85.9               10676                 41.1        63.9
u_ring.u_keys.g_macro[2].u_sram                SP     write  12                        0.1             0.0                12                    0.0         0.0
u_ring.u_keys.g_macro[3].u_sram                SP     read   8031                      37.1            64.6               8031                  30.9        48.1
u_ring.u_keys.g_macro[3].u_sram                SP     write  12                        0.1             0.0                12                    0.0         0.0
=============================================  =====  =====  ========================  ==============  =================  ====================  ==========  =============

In the idle window no port is accessed in any cycle (22,002 cycles). Before it, the table scrub writes 128
rows of each table bank and the SA set-up writes 12 rows of each key macro, and nothing else is accessed.

Across all 40 ports the mean duty is 20.3% of the workload run and 35.4% of its window, 16.9% and 26.3% at
the link's rate. The busiest pins are the key macros' reads (85.9% of the workload window for three of the
four), lane 0's window reads (73.7%) and the table banks (55 to 64%). The payload buffers are read or written
in under 13% of the window, and the key macros are never written in it.

If each macro clock pin ran only in the cycles in which its port is accessed, the Liberty's 2.96 mW a pin at
full rate and the counts above give the following for the 20 macros. This is arithmetic on the counts, not a
timer run, and it leaves out the gates' own power and the data pins.

==================  =====================  =====================
Run                 Whole run (mW)         Steady window (mW)
==================  =====================  =====================
Workload            26.6                   44.5
Link                22.6                   33.8
Idle                2.6                    2.6
==================  =====================  =====================

The timer gives 97.4 mW for the same 20 macros today (below), of which 2.58 mW is leakage.

Own power
---------

``make own-power`` runs the routed netlist (``final.v``) with the platform's cell models in Verilator, dumps a
SAIF of the block, and has OpenROAD's timer read ``final.def``, sign-off's ``parasitics/TT.spef``, the TT
Liberty of RVT, SLVT and the macros, ``constraints/func.sdc`` with propagated clocks, and the SAIF. Release 1.0's
builds and sign-off folders were read as they stand: ``before/a0`` with ``before/signoff_a0``, and ``before/b0``
with ``before/signoff_b0``. Every pin of the block has activity: 324,525 from the SAIF, 547 inputs, and the 531
pins of the 260 cells whose names hold ``/`` from their own table.

Reproduction of sign-off's workload figure on A0 (``before/a0``), in mW at TT:

==============  ======  ======  =====  ==========  =============  =======  ========  =========
Run             Total   Macro   Clock  Sequential  Combinational  Leakage  Internal  Switching
==============  ======  ======  =====  ==========  =============  =======  ========  =========
Own, workload   128.81  97.38   11.92  9.89        9.61           2.71     111.57    14.53
Sign-off        127.51  97.61   11.92  9.58        8.40           2.72     111.03    13.76
Difference      +1.0%   -0.2%   +0.1%  +3.2%       +14.5%         -0.3%    +0.5%     +5.6%
==============  ======  ======  =====  ==========  =============  =======  ========  =========

The macro, clock and leakage groups agree within 0.3%, since they are set by the clock edges and the cells.
The groups that follow the data are higher. Part of that is the run's length: our netlist run ends at
19,078 ns, 610 ns (3.1%) before sign-off's and the RTL's 19,688 ns, with the same 24 frames, the same rate
figure (4,349 MB/s) and a passing bench, so about the same switching is spread over 3.1% less time. That
accounts for the sequential group's 3.2% but not for the combinational group's 14.5%. The energy of the run is
2,457 nJ against sign-off's 2,510 nJ. Why the netlist run with the platform's cell models is shorter was not
found, and it is listed below. The groups are OpenSTA's own (a cell whose outputs are all clocks is clock, a
cell with a register is sequential), and sign-off sums its instances into groups of its own, which was not
checked cell by cell.

The link and idle figures (``make own-power`` with ``POWER_OUT`` set to ``build/gate_a0`` and
``build/gate_b0``), in mW at TT. The idle window runs from 10,000 ns to the run's end at 30,348 ns,
which holds the closing register reads.

==============  ==============  ======  =====  =====  ==========  =============  =======
Run             Window (ns)     Total   Macro  Clock  Sequential  Combinational  Leakage
==============  ==============  ======  =====  =====  ==========  =============  =======
A0 workload     0 to 19,078     128.81  97.38  11.92  9.89        9.61           2.71
A0 link         0 to 23,018     127.59  97.37  11.75  9.35        9.12           2.71
A0 idle         10,000 to end   122.67  97.28  11.63  8.28        5.49           2.74
B0 idle         10,000 to end   121.81  97.28  11.48  8.33        4.72           2.74
B0 link         not run
==============  ==============  ======  =====  =====  ==========  =============  =======

At idle the block still draws 96% of its workload power, because every macro clock pin and the whole clock
tree run on. With the macro clocks gated as planned, the estimate above puts idle near 28 mW (the 25.4 mW of
the other groups and 2.6 mW of macro leakage).

What failed or was not checked
------------------------------

- B0's link run was made with A0's bench and reference model, whose greedy parse differs from B0's lazy one,
  so every compressed frame failed and the run stopped at 12.9 us. ``own-power`` now takes B0's patched bench
  and model (``POWER_TB``, ``POWER_MODEL``), but B0's netlist was not built and run again in the time given.
  B0's idle figure stands, since the idle run sends no frame and the two benches differ only in the model.
- Our netlist runs end 610 ns before the RTL's and sign-off's (workload 19,078 against 19,688 ns, link 23,018
  against 23,618 ns, with 3,235 against 3,238 MB/s). The bench passes and the frames are the same. The cause
  was not found. A zero-delay race in the platform's cell models, at the clock-domain crossings for example,
  would fit, and it was not looked for.
- The combinational group reads 14.5% above sign-off's on the workload, of which the shorter run explains
  only 3.1%. Sign-off's own grouping of cells was not compared with OpenSTA's cell by cell.
- The gating estimate is arithmetic on RTL counts and Liberty energies, not a timer run.
- The duty and the power tables stop on a missing or unparsed line. Each was given a bad input by hand once
  (a log without table bank 0's two probe lines, and a report with every pin unannotated) and stopped, and
  neither has a make target for it. ``make bench-variant-bad`` does.
- The project's simulator (``SIM``, see ``tools/README.rst``) was not tried for these runs.
