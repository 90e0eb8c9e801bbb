place-01: the planned outline and the CRC chains
================================================

The first synthesis of the real RTL gave 74,155 cells, 16,432 of them registers, and 9,900 um2 of
standard cells before the scan swap. The swap adds 0.073 um2 a flop, about 1,200 um2, so the placed
design holds about 12,100 um2 of cells against the 10,000 um2 that the plan sized the outline for.

On the planned bounding box (247.5 x 165 um) every zone came out near 79%::

    zone                 rows um2  cells um2  density
    two_port_cluster       4146.9     3288.5    79.3%
    key_tier               5374.7     4221.4    78.5%
    payload_buffers        3233.9     2552.0    78.9%
    framer                 2627.2     2052.5    78.1%
    timing: setup WNS -225.9 ps, TNS -19355.3 ps

The worst paths ran through the framer's and the ingress CRC-32 (``u_framer.chunk_data``,
``u_ingress.frame_crc``), about 25 XOR levels deep. The CRC step is written bit by bit, and synthesis
kept the chain as written. We had synthesis rebuild chains and parities as trees, which took its
estimated miss from 449 ps to 129 ps for 70 um2, and grew the outline (``place-02``, ``place-03``).

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - WNS (ps)
     - TNS (ps)
     - Worst zone
   * - place-01
     - 247.5 x 165
     - -225.9
     - -19,355
     - 79.3%
   * - place-02
     - 270 x 180
     - +24.9
     - 0
     - 56.4%

Timing here is at SS with ideal clocks, 27 ps uncertainty and 5% derates, before clock tree
synthesis. Hold was not reported in these two runs.
