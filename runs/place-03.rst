place-03: outline from the first synthesis
==========================================

The outline is one parameter pair in ``flow/settings.tcl``. We sized it so that the placed cells
(12,000 um2) reach about 50% of the L-shaped core less the macros once the clock tree and hold repair
have added the 6 to 10% that the kit's notes lead us to expect. At 270 x 180 um the placed utilization
was 49.5%, which would end near 53% after the tree. At 276 x 184 um it is 45.8%, about 49% after the
tree, and every zone stays under the 55% limit::

    check utilization            pass  45.8% (12023 um2 of cells in 26269 um2), at most 50%
    check zone_density           pass  two_port_cluster 50.5%, key_tier 51.3%, payload_buffers 48.7%, framer 53.0%, at most 55%
    timing: setup WNS 29.3 ps, TNS 0.0 ps
    loop: decision loop (lz_advance carry), 3 registers, slack 315.5 ps
    loop: GHASH accumulator loop, 128 registers, slack 67.0 ps

The height also matters beyond area. The key tier (84 um) stands on the north edge above the notch,
whose top lies at 0.45 H, so 0.55 H must hold 84 um and the core margin and halos. At 165 um that left
no row between the notch and the key macros. At 184 um there are about 12 um of rows, where the
egress registers of the north notch edge sit.

The outline is to be fixed at RTL freeze from A0's routed area. This run decides only the size to
develop the later stages on. Routing, the clock tree and hold at FF were not run.

A later run (``place-05``) on RTL that was still being changed in the work tree gave 82,249 cells and
12,829 um2 placed. The floorplan check then failed on the two-port cluster's zone (56.3%), and repair's
threshold swaps brought SLVT to 23.9% of the cells::

    check utilization            pass  48.8% (12829 um2 of cells in 26269 um2), at most 50%
    check zone_density           FAIL  two_port_cluster 56.3%, key_tier 53.6%, payload_buffers 51.8%, framer 55.9%, at most 55%
    check slvt_share             pass  23.9% of 100985 cells, at most 25%

If that RTL stands, the outline needs about 3% more area (near 280 x 187 um), and repair's threshold
swaps need a bound of their own before the clock tree adds more.
