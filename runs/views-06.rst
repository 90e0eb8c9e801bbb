views-06: the release-1.1 models against sign-off's timing
==========================================================

We wrote the views of both release-1.1 revisions again and compared every port arc of their SS and FF timing
models, in both modes, with sign-off's timing of the same routed block. The builds are copies of the release-1.1
databases of A0 and B0 (``final.odb`` and ``final.def``, from ``f60dd0a``), taken into the work tree and given to
make with ``-o`` on both files, so that no layout stage ran. The comparison read the sign-off runs of the same
builds. A0's run had passed (setup +14.7 ps at SS, hold +10.2 ps at FF), and B0's had finished its parasitics and
timing but not yet written its verdict. The B0 set is ``b0-views-06``.

``make views`` took 2 min 12 s and ``make b0-views`` 2 min 29 s on four threads. Both sets pass the views check's
18 items, and ``views-bad`` and ``b0-views-bad`` fail on their three damaged items alone::

    views lib func_ss            PASS  268 pins; 122 setup, 136 hold and 122 clock-to-output arcs
    views corners func           PASS  clock-to-output ff 157.5 to 417.0 ps, tt 212.7 to 558.7 ps, ss 308.4 to 808.0 ps; minimum period ff clk 521 pclk 314 ps, tt clk 643 pclk 409 ps, ss clk 894 pclk 586 ps
    views PASS: 18 passed, 0 failed
    views corners func           PASS  clock-to-output ff 158.5 to 400.2 ps, tt 213.1 to 542.7 ps, ss 308.6 to 797.2 ps; minimum period ff clk 518 pclk 319 ps, tt clk 629 pclk 415 ps, ss clk 902 pclk 590 ps
    b0-views-bad: fails as it must

The comparison
--------------

``make model-compare`` and ``make b0-model-compare`` run, for each of ``func`` and ``shift`` at SS and FF, two
sessions and then ``flow/model_compare.py``. The first times the block flat on the routed DEF with sign-off's SPEF
of the corner, sign-off's libraries and the constraints as sign-off's timer held them (``effective.sdc`` of the
mode and corner), and reports the worst path of every port and check. The second times the model in a wrapper
netlist with the block's ports, the constraints' clocks, uncertainty, derates, drivers and loads, and each port
budget counted from the reference register's arrival in the first session. The script checks that both sides see
the same external arrival and required time at every port, that the flat session gives sign-off's own slack at
every output, and that no check of sign-off lacks a model arc::

    model_compare: func ss: 228 output checks equal sign-off's own slacks; libraries from sign-off's run: asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
    model_compare: shift ss: 244 output checks equal sign-off's own slacks; libraries from sign-off's run: ...
    model_compare: 2052 rows, 1780 equal, 231 tighter, 9 looser, 32 one-sided; table in build/galaxite_ice/model_compare/table.tsv
    model_compare PASS
    model_compare: 2052 rows, 1586 equal, 407 tighter, 27 looser, 32 one-sided; table in build/galaxite_ice_b0/model_compare/table.tsv
    model_compare PASS

``make model-compare-bad`` gives the script a copy of A0's FF functional model without ``egress_valid``'s arcs, and
copies of the flat report with an unknown line and with a path's slack taken out. Each fails on its own fault::

    model_compare fault: func ff: sign-off times egress_valid setup, the model has no arc for it
    model_compare fault: func ff: sign-off times egress_valid hold, the model has no arc for it
    model_compare fault: func ff: build/galaxite_ice/model_compare_bad/unread.rpt: ingress_valid setup:    1.000    2.000   step that no reader knows
    model_compare fault: func ff: build/galaxite_ice/model_compare_bad/no_slack.rpt: egress_ready hold: path from egress_ready lacks slack
    model-compare-bad: fails as it must

With ``make -j4`` the comparison took 11 min 56 s on A0 and 10 min 58 s on B0, most of it in the four flat sessions
of one thread each, which spend about eight minutes on their 532 port reports. The bad inputs take 3 s.

Results
-------

Differences are model minus block, in ps. The block's figure is the arc that would give the model sign-off's
slack. A positive difference makes the model tighter on setup, hold, clock-to-output maximum and minimum period,
and looser on clock-to-output minimum. A sample of each interface in functional mode:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - A0 SS
     - A0 FF
     - B0 SS
     - B0 FF
   * - ``ingress_valid``
     - setup, hold
     - 0.2, -0.1
     - -0.1, 0.2
     - 0.2, 0.1
     - 0.1, 0.2
   * - ``ingress_data[0]``
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.1
     - 0.0, -0.1
     - -0.1, 0.1
   * - ``ingress_ready``
     - clock-to-output max, min
     - 0.1, -0.7
     - 0.3, 0.0
     - 0.6, -0.6
     - 0.3, -0.3
   * - ``egress_ready``
     - setup, hold
     - 0.2, 0.0
     - -0.1, 0.2
     - 0.0, 6.6
     - -0.1, 3.9
   * - ``egress_valid``
     - clock-to-output max, min
     - 0.6, -0.7
     - 0.7, -0.2
     - 0.3, -0.6
     - 0.4, -0.2
   * - ``egress_data[63]``
     - clock-to-output max, min
     - 0.7, -0.7
     - 0.3, -0.3
     - 0.5, -0.6
     - 0.6, -0.2
   * - ``apb_psel``
     - setup, hold
     - 0.0, 0.2
     - 0.0, 0.1
     - -0.2, 0.1
     - -0.1, 0.1
   * - ``apb_paddr[2]``
     - setup, hold
     - -0.1, 1.4
     - 0.0, 0.6
     - 1.9, -1.5
     - 2.0, -1.9
   * - ``apb_prdata[0]``
     - clock-to-output max, min
     - 0.4, 0.2
     - 0.2, 0.2
     - 0.3, 0.2
     - 0.2, 0.1
   * - ``clk``, ``pclk``
     - minimum period
     - 0.0, 0.1
     - 0.2, 0.0
     - 0.1, -0.1
     - 0.0, -0.1

Over all ports of both modes, 2,016 arcs on each revision are timed by both sides without an exception:

.. list-table::
   :header-rows: 1

   * - Revision
     - Within 0.5 ps
     - Model tighter
     - Model looser
     - Largest tighter
     - Largest looser
   * - A0
     - 1,780
     - 229
     - 7
     - 1.5 (``apb_paddr[8]`` hold, SS)
     - 2.3 (``rst_n`` setup, shift, SS)
   * - B0
     - 1,586
     - 405
     - 25
     - 6.6 (``egress_ready`` hold, functional, SS)
     - 4.0 (``apb_paddr[9]`` hold, FF)

The largest input differences sit on pins whose net runs a long way to its first cell. B0's ``apb_paddr[9]``,
``[6]`` and ``[2]`` have no buffer at the pin, and the models give them pin capacitances of 10.4, 7.2 and 6.8 fF,
against 0.75 fF on the same A0 pins. The top's driver then sees a lumped load where sign-off sees the wire. These
three carry B0's input differences of 1.5 to 5.0 ps, and ``scan_in[0]`` (5.2 fF on A0) its 1.1 to 1.3 ps looser
hold on both revisions. B0's ``egress_ready`` hold is 6.6 ps tighter at SS in functional mode alone. On its worst
path the last gate, ``_110035_`` (``O2A1O1Ixp33``), takes 16.4 ps in sign-off's session and 10.7 ps in the model's,
and we did not find why. The rest, under 1.5 ps, was not traced.

Exceptions
----------

``model_compare/exceptions.tsv`` lists each exception with what it touches. At SS, A0 first and B0 in brackets:

.. list-table::
   :header-rows: 1

   * - Exception
     - Model
     - Touched arcs
   * - ``set_false_path -setup -to scan_out[*]`` (func)
     - Left out
     - Max clock-to-output arcs on all 16 scan outputs, untimed by sign-off. With the 2,500 ps budget,
       ``scan_out[0]`` to ``[14]`` miss by up to 2,117 ps (2,096 ps). Tighter
   * - ``set_max_delay 909 -ignore_clock_latency -from {rst_n presetn}`` (func)
     - Read, as setup arcs
     - Sign-off: ``rst_n`` +302.8 ps (+202.8), ``presetn`` +564.0 ps (+530.8). Model: ``presetn`` against ``pclk``
       +9,817.9 ps (+9,788.7), looser. ``rst_n`` against ``clk`` and ``pclk``, -461.9 ps (-495.7) on ``pclk``,
       which shares no period with ``rst_n``'s ``clk`` budget, tighter
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` between ``clk`` and ``pclk``
     - Left out
     - Only ``rst_n`` into the ``pclk`` copy of the core reset synchronizer. In shift, sign-off +6,913.2 ps
       (+6,891.4) and no hold check. Model +7,037.1 ps (+7,003.3) and a hold arc at +257.3 ps (+301.0)
   * - ``set_false_path -setup -from scan_in[*]``, ``set_false_path -hold -from {rst_n presetn}`` (func)
     - Read
     - No arc on either side
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - Read
     - No arc on either side. Each model holds for its mode's values only

Cause and fix
-------------

The flat session first ran in the layout tool on the committed SDC. Its reference registers were not sign-off's,
and even with sign-off's ``effective.sdc`` every output slack was 57.5 to 57.7 ps off, since that tool counts an
output's budget from the reference register's other arrival (``tools/README.rst``). The session now runs in the
timer that sign-off runs and reads ``effective.sdc``.

In shift, the flat session then found no path at 370 of its 532 port reports, against 46 in functional mode. The kit's clock gates pass no
rising edge in the timer with their test enable held at 1, so the gated reference register had no clock. Sign-off
times with its own copies of the sequential libraries, in which the gates' clock arc has no condition, and the
session now takes those copies from the sign-off run.

The first wrapper also took the derates off the model instance, on a trial model of an unrouted build whose
clock-to-output arcs looked derated. The release models' arcs are not. A session set up as A0's functional SS
model session reads 735.9 ps from ``clk`` to ``egress_data[31]`` with the derates and 700.8 ps without, and the
model's table gives 701 ps. The wrapper now keeps the constraints' derates, as a top would.

.. list-table::
   :header-rows: 1

   * - Flat session (A0, SS)
     - Functional outputs equal to sign-off
     - Shift
   * - Layout tool, committed SDC
     - Other reference registers
     - Not compared
   * - Layout tool, ``effective.sdc``
     - None, 57.5 to 57.7 ps off
     - Not compared
   * - Sign-off's timer, committed SDC
     - 228 of 228
     - Other reference registers
   * - Sign-off's timer, ``effective.sdc``, kit libraries
     - Not compared
     - No path at 370 of 532 port reports
   * - Sign-off's timer, ``effective.sdc``, sign-off's libraries
     - 228 of 228
     - 244 of 244

Noticed
-------

Sign-off counts a port budget from the reference register's late arrival on max paths and its early arrival on
min paths, for inputs and outputs alike (415.1 and 342.8 ps for ``clk`` on A0 at SS, 430.0 and 357.7 ps on B0).
Against the mean, an input's budgets are about 36 ps stricter at SS and an output's about 36 ps more lenient. The
hand-off SDC names other reference registers than sign-off's sessions (``u_context.g_entry[5].seq[15]`` and
``u_regs.spi_stage[18]`` on A0, where sign-off chose ``u_context.g_entry[46].spi[15]`` and
``u_regs.spi_stage[13]`` at SS). Neither was changed.

The model sessions read 4 to 11 ps more setup slack than sign-off at TT and FF and in shift, where sign-off's
worst path starts at an input port, and A0's shift SS session 1.2 ps less hold slack (+30.2 against +31.4 ps). The
first follows from the sessions' inputs without drivers and their own reference registers. The second was not
traced.

Not done
--------

``make handoff`` was not run, so the hand-off folders of this work tree were not rebuilt. The TT models were not
compared. No top level has read the models. The tables of every port are in ``model_compare/table.tsv`` of each
build folder and are not committed.
