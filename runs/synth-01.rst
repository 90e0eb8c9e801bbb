synth-01: cells of each unit
============================

The first synthesis of the whole RTL counted 74,155 cells (``place-01``). With register enables
turned into clock gates the flat netlist holds about 70,500 cells and 16,500 registers. To see where
they go, ``make unit-cells`` synthesizes the same RTL with the plan's units kept as modules (RTL at
commit f559770, SS libraries, 909 ps)::

    module                     cells registers  area um2
    aes_ring                   17513      2676    2266.4
    sa_context                 14859      6350    2737.6
    lz_compressor              12662      2575    1587.4
    ghash                       9245       356     947.5
    esp_framer                  6550      1705     936.2
    ingress_port                5227      1978     898.2
    apb_regs                    3451       812     431.6
    galaxite_ice                 619         0      44.2
    payload_buffer               554        40      61.5
    total                      70713     16506    9915.8

The areas are of standard cells before the scan swap, without the 20 macros (14,310 um2).

Against the plan's estimates, the SA table is the largest miss: 64 entries of SPI, salt and sequence
number are 6,144 registers, and the 64-to-1 read selects for the framer and for ``SA_SEQ`` add
another 8,000 cells. GHASH's 128 x 32 product needs about 4,000 AND gates and their XOR trees, about
9,200 cells where the plan had 6,000. The ingress port holds a four-entry descriptor queue of 24-byte
headers, about 1,000 registers.

The statement of work planned about 46,000 cells. Three hash lanes would save about 2,500 cells of
the compressor (one lane, its two window copies' logic and a quarter of the table arbitration) and
still leave about 68,000, while the rate would fall from 4.4 to 3.3 GB/s against 3.2 GB/s needed. We
keep four lanes and correct the planned size in ``plan.rst`` to this table. The count stays under
the limit of 92,000 cells.
