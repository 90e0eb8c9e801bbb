views-01: views of A0 and B0 for the top level
==============================================

The views were written from copies of the signed-off databases, A0's ``route-04`` and B0's ``b0-route-02``,
in a folder of their own (``build/views_dev``), with ``make views-bad`` and ``make b0-views-bad`` and the scripts of
commit ``2153d84``. The B0 run is ``b0-views-01``. Each set took under two minutes on four threads (108 s for A0 and
115 s for B0, the damaged copy's check included). Both pass the views check::

    views lef_sides              PASS  north 84, notch east 48 nm inside 39, notch south 48 nm inside 32, south 36, west 77
    views lef_access             PASS  71 pins inside the outline, each with a free approach in the abstract and in the DEF
    views netlist                PASS  268 ports as in the DEF; unread inputs: apb_paddr[0] apb_paddr[1] apb_penable ingress_keep[1]
    views corners func           PASS  clock-to-output ff 163.7 to 411.3 ps, tt 220.4 to 551.3 ps, ss 320.4 to 795.0 ps; minimum period ff clk 530 pclk 357 ps, tt clk 662 pclk 458 ps, ss clk 916 pclk 647 ps
    views PASS: 17 passed, 0 failed

and both damaged copies fail on the dropped pin and the swapped corner alone::

    views lef_pins               FAIL  missing egress_valid
    views corners func           FAIL  apb_irq early ff 389.7 ps not under tt 269.8 ps; ...
    views-bad: fails as it must

The first abstract obstructed the notch on every layer, since the writer blocks the whole bounding box, and
left the 71 pins on the notch edges, which stand 48 nm inside the outline, enclosed. The abstract is now cut
back to the L and a slot is opened in front of each such pin. The check found no metal of another net in
those slots in either DEF.

Two trials on A0 ran outside the make targets, from a scratch script. With SS and FF loaded in one session, the
FF model took the SS minimum period of ``clk`` (916.5 ps for 529.7) and the SS model's limit of 4,000 ps on the
transition of the unread inputs, while its clock-to-output arcs stayed right. The check fails that model on the
period. A model written with ``set_driving_cell`` kept was equal to the one without it. Two more trials left
out the derates and the clock uncertainty: without the derates, ``ingress_valid``'s FF setup arc went from
-40.4 to -57.9 ps and its hold arc from 165.4 to 150.1 ps, with clock-to-output unchanged. Without the
uncertainty, only the minimum period changed, by 27 ps.

.. list-table::
   :header-rows: 1

   * - Session (func)
     - A0 SS
     - A0 TT
     - A0 FF
     - B0 SS
     - B0 TT
     - B0 FF
   * - Setup WNS (ps), views
     - -7.5
     - +167.3
     - +236.7
     - +2.2
     - +182.7
     - +241.8
   * - Setup WNS (ps), sign-off
     - +11.9
     - +164.0
     - +236.4
     - +14.9
     - not recorded
     - not recorded
   * - Hold WNS (ps), views
     - +25.5
     - +24.2
     - +11.8
     - +33.2
     - +24.6
     - +12.3
   * - Hold WNS (ps), sign-off
     - +38.0
     - +24.9
     - +12.4
     - not recorded
     - not recorded
     - +12.2

The sessions time without input drivers, so their SS hold figure is lower than sign-off's +38.0 ps; with the
SDC as it stands, A0's SS session gave +38.7 ps. Its SS setup figure is 19 ps worse than sign-off's on the same
path (``u_regs.core_word[1]`` to ``u_regs.core_rdata[28]``), and the SS model's minimum period of 916 ps comes
from it. The extraction here uses the via resistances that the router guesses from the via sizes, and it was
not compared net by net with sign-off's. A0's abstract and its five models read without error into the open
place-and-route tool from a scratch script (270 pins, 151 obstructions). The port arcs have not been checked against sign-off's timing, and no
top level has read the views yet.
